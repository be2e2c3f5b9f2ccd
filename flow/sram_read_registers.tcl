# SRAM read registers in the pin channels

# The SRAM's read takes 5.14 ns of the 6.4 ns period at the slow corner, so
# every register that a data output drives is placed in the channel in front
# of its pin, in rows from the halo's edge outward, and held there to the
# end of the flow. A data output that reaches anything but a register's D
# pin stops the run, because no logic may stand ahead of it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {20 * $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set spread_limit [expr {8 * $dbu}]
set row_limit 6

# Take the buffers and inverter pairs that placement's timing repair put on
# the data outputs off again, since each register will stand at its pin
proc layout_cell {inst kind} {
  return [expr {[regexp "^sg13g2_${kind}_" [[$inst getMaster] getName]] && ![regexp {^(u_|_[0-9]+_$)} [$inst getName]]}]
}

proc output_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm [expr {[layout_cell $inst inv] ? "Y" : "X"}]] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc remove_stage {inst} {
  set output [$inst findITerm [expr {[layout_cell $inst inv] ? "Y" : "X"}]]
  set net [$output getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc strip_read_buffers {net} {
  set removed 0
  set stages {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend stages [$iterm getInst]
    }
  }
  foreach inst $stages {
    if {[layout_cell $inst buf]} {
      set ends [list $inst]
      set removed_here 1
    } elseif {[layout_cell $inst inv]} {
      set ends {}
      foreach load [output_loads $inst] {
        lappend ends [$load getInst]
      }
      set pairs 1
      foreach second $ends {
        if {![layout_cell $second inv]} {
          set pairs 0
        }
      }
      if {!$pairs || [llength $ends] == 0} {
        continue
      }
      set removed_here [expr {1 + [llength $ends]}]
    } else {
      continue
    }
    set loads {}
    foreach last $ends {
      incr removed [strip_read_buffers [[$last findITerm [expr {[layout_cell $last inv] ? "Y" : "X"}]] getNet]]
      lappend loads {*}[output_loads $last]
    }
    foreach last $ends {
      if {$last ne $inst} {
        remove_stage $last
      }
    }
    remove_stage $inst
    foreach load $loads {
      $load connect $net
    }
    incr removed $removed_here
  }
  return $removed
}

set placed 0
set farthest 0
set faults {}
set stripped 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  array unset row_free
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr stripped [strip_read_buffers [$iterm getNet]]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set side [expr {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax] ? "bottom" : "top"}]
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set load_inst [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_*df* [[$load_inst getMaster] getName]]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$load_inst getName]/[[$load getMTerm] getName]"
        continue
      }
      lappend flops [list $pin_x $side $load_inst]
    }
  }

  if {[llength $flops] == 0} {
    continue
  }

  # Pack the registers in pin order in rows, those of the west half of the
  # pins from the west and those of the east half from the east, so that
  # the last pins at the core's or the fence's edge keep their registers.
  # Each register keeps to its own fence, since the transmit buffer's read
  # registers and its BIST comparators have different ones
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set west_half {}
  set east_half {}
  foreach item $flops {
    if {[lindex $item 0] < $middle} {
      lappend west_half $item
    } else {
      lappend east_half $item
    }
  }
  set core [$block getCoreArea]
  foreach {half items} [list west [lsort -integer -index 0 $west_half] east [lsort -integer -decreasing -index 0 $east_half]] {
    foreach item $items {
      lassign $item pin_x side flop
      set width [[$flop getMaster] getWidth]
      set want [expr {$pin_x - $width / 2}]
      set west_limit [$core xMin]
      set east_limit [$core xMax]
      set group [$flop getGroup]
      if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
        set region_box [lindex [[$group getRegion] getBoundaries] 0]
        set west_limit [expr {max($west_limit, [$region_box xMin])}]
        set east_limit [expr {min($east_limit, [$region_box xMax])}]
      }
      set best ""
      for {set row 0} {$row < $row_limit} {incr row} {
        if {$half eq "west"} {
          set free [expr {[info exists row_free($side,$row,west)] ? $row_free($side,$row,west) : $west_limit}]
          set x [expr {max($want, $free, $west_limit)}]
        } else {
          set free [expr {[info exists row_free($side,$row,east)] ? $row_free($side,$row,east) : $east_limit}]
          set x [expr {min($want, min($free, $east_limit) - $width)}]
        }
        if {$best eq "" || abs($x - $want) < abs([lindex $best 1] - $want)} {
          set best [list $row $x]
        }
        if {abs($x - $want) <= $spread_limit} {
          break
        }
      }
      lassign $best row x
      set core_x0 [$core xMin]
      set core_y0 [$core yMin]
      if {$half eq "west"} {
        set x [expr {$core_x0 + int(ceil(($x - $core_x0) / double($site_width))) * $site_width}]
        set row_free($side,$row,west) [expr {$x + $width}]
      } else {
        set x [expr {$core_x0 + int(floor(($x - $core_x0) / double($site_width))) * $site_width}]
        set row_free($side,$row,east) $x
      }
      if {$side eq "bottom"} {
        set first [expr {int(floor(([$box yMin] - $halo - $row_height - $core_y0) / double($row_height)))}]
        set y [expr {$core_y0 + ($first - $row) * $row_height}]
      } else {
        set first [expr {int(ceil(([$box yMax] + $halo - $core_y0) / double($row_height)))}]
        set y [expr {$core_y0 + ($first + $row) * $row_height}]
      }
      if {![dict exists $row_orient $y]} {
        utl::error FLW 961 "No row at y [expr {$y / double($dbu)}] for read register [$flop getName]."
      }

      # Fix each register on its site and row. The detail pass swapped
      # rd_word[39] with a neighbour and left it 50.2 um from its pin at the
      # tx_clk fence's east edge, and the clock tree step's legalization
      # moved a released BIST register 22.6 um from its place
      $flop setOrient [dict get $row_orient $y]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      if {[odb::dbStringProperty_find $flop held] eq "NULL"} {
        odb::dbStringProperty_create $flop held read_register
      }
      set farthest [expr {max($farthest, abs($x - $want))}]
      incr placed
    }
  }
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "Logic ahead of a read register: $fault"
  }
  utl::error FLW 960 "[llength $faults] SRAM data outputs reach logic ahead of their registers."
}
puts [format "SRAM read registers: %d placed in the pin channels, at most %.1f um aside from their pins, %d buffers taken off" \
        $placed [expr {$farthest / double($dbu)}] $stripped]
