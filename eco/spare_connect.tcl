# Spare connections of the metal fix

read_db $::env(ECO2_START_DB)
set block [ord::get_db_block]
set start_wires [signal_wires]
set start_cells [cell_places]
report "read [file tail $::env(ECO2_START_DB)]: [dict size $start_cells] cells, [dict size $start_wires] signal nets"

start_global_route

# Read the map
set lines {}
set map [open $::env(ECO2_MAP)]
while {[gets $map line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  switch [lindex $words 0] {
    connect {
      set count 4
    }
    rewire {
      set count 5
    }
    default {
      fail "unknown line in the map: $line"
    }
  }
  if {[llength $words] != $count} {
    fail "line of [llength $words] words in the map: $line"
  }
  lappend lines $words
}
close $map
report "[llength $lines] lines in [file tail $::env(ECO2_MAP)]"

proc find_pin {inst_name pin_name line} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name ($line)"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    fail "no signal pin $pin_name on $inst_name ([[$inst getMaster] getName]) ($line)"
  }
  return $iterm
}

# Find the named net, or make a new eco2_ net
proc net_named {name line} {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    if {[$net getSigType] in {POWER GROUND}} {
      fail "$name is a supply net ($line)"
    }
    return $net
  }
  if {![string match eco2_* $name]} {
    fail "no net $name ($line)"
  }
  dict set ::new_nets $name 1
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Make the connections and rewires, each checked against the database first
set new_nets [dict create]
set gained [dict create]
set lost [dict create]
set marked_nets [dict create]
set used_spares {}
set made {}
set fec_group [$block findGroup fec]
foreach words $lines {
  set line [join $words]
  if {[lindex $words 0] eq "connect"} {
    lassign $words - spare pin name
    set iterm [find_pin $spare $pin $line]
    set inst [$iterm getInst]
    if {![string match */spare_* $spare]} {
      fail "$spare is not a spare cell ($line)"
    }
    set old [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$old eq "NULL" || ![tie_driven $old]} {
        fail "$spare/$pin is not on a tie cell ($line)"
      }
    } elseif {$old ne "NULL"} {
      fail "$spare/$pin is on [plain [$old getName]], not open ($line)"
    } elseif {![string match eco2_* $name]} {
      fail "$spare/$pin would drive $name, which is no new net ($line)"
    }
    if {[lsearch -exact $used_spares $inst] < 0} {
      $inst setDoNotTouch 0
      lappend used_spares $inst
    }
  } else {
    lassign $words - cell pin old_name name
    set iterm [find_pin $cell $pin $line]
    set inst [$iterm getInst]
    set old [$iterm getNet]
    if {$old eq "NULL" || [plain [$old getName]] ne $old_name} {
      fail "$cell/$pin is on [expr {$old eq "NULL" ? "no net" : [plain [$old getName]]}], not $old_name ($line)"
    }
    if {[$inst isDoNotTouch]} {
      fail "$cell is dont_touch and no spare ($line)"
    }
  }
  if {[$inst getGroup] eq $fec_group} {
    fail "[plain [$inst getName]] stands in the FEC fence, and the fix is always-on ($line)"
  }
  move_pin $iterm [net_named $name $line]
  lappend made $line
}
report "made [llength $made] lines on [llength $used_spares] spares: [dict size $new_nets] new nets,\
 [dict size $gained] nets gained pins and [dict size $lost] lost pins"
# Every new net must have one driver and a load
dict for {name -} $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    fail "$name has $drivers drivers and $loads loads"
  }
}

# Leave open the outputs of the old logic whose nets lost their last load.
# A tie net that loses its last load keeps its tie cell, placed, and loses
# its dont_touch
set dead_nets {}
dict for {name -} $lost {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  dict unset marked_nets $name
  $net setDoNotTouch 0
  if {[tie_driven $net]} {
    report "$name lost its last load and keeps its tie cell, without dont_touch"
    continue
  }
  set drivers [lmap iterm [$net getITerms] {string cat [plain [[$iterm getInst] getName]] / [[$iterm getMTerm] getName]}]
  report "$name lost its last load, and [expr {[llength $drivers] ? [join $drivers] : "no pin"}] is left open"
  odb::dbNet_destroy $net
  lappend dead_nets $name
}
foreach name [dict keys $marked_nets] {
  report "kept dont_touch on $name over its edit"
}

# Take the wires off the nets that only gained pins before the global
# route, which removes the wires of every net whose pins changed, and put
# them back after it, so that these nets are only joined to their new pins
set kept_wires [dict create]
dict for {name -} $gained {
  set net [$block findNet $name]
  if {![dict exists $lost $name] && [$net getWire] ne "NULL"} {
    dict set kept_wires $name [$net getWire]
    [$net getWire] detach
  }
}
global_route -end_incremental -allow_congestion
dict for {name wire} $kept_wires {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
}

# The edits and the global route must have left every cell, and every wire
# but those of the changed nets, as they were
set faults [compare_cells $start_cells [cell_places]]
if {[llength $faults] > 0} {
  fail "[llength $faults] cells changed by the edits, such as [lrange $faults 0 3]"
}
set changed [dict create]
foreach name [concat [dict keys $gained] [dict keys $lost]] {
  dict set changed $name 1
}
set connect_wires [signal_wires]
foreach name [changed_wires $start_wires $connect_wires] {
  if {![dict exists $changed $name]} {
    fail "the global route changed the wires of $name, which the fix does not touch"
  }
}

write_db $connect_db
set used_names [lmap inst $used_spares {$inst getName}]
set facts [open $connect_facts w]
foreach name {made used_names new_nets gained lost dead_nets} {
  puts $facts [list set $name [set $name]]
}
set before_wires [dict create]
foreach name [dict keys $changed] {
  if {[dict exists $start_wires $name]} {
    dict set before_wires $name [dict get $start_wires $name]
  }
}
puts $facts [list set before_wires $before_wires]
puts $facts [list set via_cuts $::via_cuts]
close $facts
report "wrote [file tail $connect_db], [expr {([clock milliseconds] - $started) / 1000.0}] s"
