# Shared tie cells

# The flow's tie repair gives each tied pin a cell of its own, and the
# repair after placement joins ties on cells that stand close up to the
# library's fanout of 8, but never ties on SRAM pins: 840 of the 1,691 tie
# cells held one SRAM pin each. Share them by SRAM, up to eight pins each
# by place along its edge, and join the ties of cells that the repair left
# with fewer than eight pins. Ties on spare cells and on cells in the read
# registers' own fences stay as they are. Later repairs split ties on SRAM
# pins to one pin each again, so the repair hook holds those once their
# domain is sorted
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout 8
set group_reach [expr {60 * $dbu}]
set ::held_ties {}

proc z_code {x y} {
  set code 0
  set x [expr {$x / 2000}]
  set y [expr {$y / 2000}]
  for {set bit 0} {$bit < 14} {incr bit} {
    set code [expr {$code | ((($x >> $bit) & 1) << (2 * $bit)) | ((($y >> $bit) & 1) << (2 * $bit + 1))}]
  }
  return $code
}

# Find the tie cells that may be regrouped and their loads, by fence
set open_groups {fec north east}
set before 0
set after 0
foreach {master_name pin_name} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [[ord::get_db] findMaster $master_name]
  set old_ties {}
  set loads [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set pins {}
    set movable 1
    set macro ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set load [$iterm getInst]
      set group [$load getGroup]
      set group_name [expr {$group eq "NULL" ? "" : [$group getName]}]
      if {[[$load getMaster] isBlock]} {
        set macro [$load getName]
        set group_name "macro [$load getName]"
      } elseif {[$load isDoNotTouch] || ($group_name ne "" && $group_name ni $open_groups)} {
        set movable 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$load getLocation] x y
      }
      lappend pins [list $iterm $group_name $x $y]
    }
    if {$macro eq "" && [llength $pins] >= $tie_fanout} {
      set movable 0
    }
    if {[llength [lsort -unique [lmap pin $pins {lindex $pin 1}]]] > 1} {
      set movable 0
    }
    if {!$movable} {
      continue
    }
    lappend old_ties $inst
    foreach pin $pins {
      dict lappend loads [lindex $pin 1] [lindex $pin 0] [lindex $pin 2] [lindex $pin 3]
    }
  }

  # Free the loads and remove the old tie cells
  foreach inst $old_ties {
    set net [[$inst findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }
  incr before [llength $old_ties]

  # Walk the loads of each fence in Z order, opening a new group at the
  # fanout or where the next pin lies beyond the reach of the group's first
  set count 0
  dict for {group_name entries} $loads {
    set ordered {}
    foreach {iterm x y} $entries {
      lappend ordered [list [z_code $x $y] $iterm $x $y]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set groups {}
    set current {}
    foreach entry $ordered {
      lassign $entry code iterm x y
      if {[llength $current] > 0} {
        lassign [lindex $current 0] first_iterm first_x first_y
        if {[llength $current] >= $tie_fanout || abs($x - $first_x) + abs($y - $first_y) > $group_reach} {
          lappend groups $current
          set current {}
        }
      }
      lappend current [list $iterm $x $y]
    }
    if {[llength $current] > 0} {
      lappend groups $current
    }
    set group [expr {$group_name eq "" || [string match "macro *" $group_name] ? "NULL" : [$block findGroup $group_name]}]
    foreach members $groups {
      set name "tie_[string range $pin_name 2 end]_$count"
      set tie [odb::dbInst_create $block $master [string tolower $name]]
      set net [odb::dbNet_create $block "[string tolower $name]_net"]
      [$tie findITerm $pin_name] connect $net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm x y
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $members] - [$master getWidth] / 2}]
      set y [expr {$sum_y / [llength $members] - [$master getHeight] / 2}]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $tie
      }
      if {[string match "macro *" $group_name]} {
        lappend ::held_ties $tie $net
      }
      incr count
    }
  }
  incr after $count
}
puts "Tie cells: $before regrouped into $after, up to $tie_fanout pins each"
