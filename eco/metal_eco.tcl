# Metal-only ECO stage of release 2.1

set eco_scripts [file dirname [info script]]
source [file join $eco_scripts route_held.tcl]
set started [clock milliseconds]
set_thread_count $::env(ECO2_THREADS)
set stage_dir $::env(ECO2_DIR)
file mkdir $stage_dir
set connect_db [file join $stage_dir 1_connect.odb]
set connect_facts [file join $stage_dir 1_connect.tcl]
set route_db [file join $stage_dir 2_route.odb]

# Connect the spares and save them, or route from the saved connections
if {$::env(ECO2_STEP) eq "connect"} {
  source [file join $eco_scripts spare_connect.tcl]
  exit
}
read_db $connect_db
source $connect_facts
report "read [file tail $connect_db]: [llength $made] lines made"
set block [ord::get_db_block]
set fence [lindex [[$block findRegion fec] getBoundaries] 0]
set fence [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
set top_level [layer_number $::env(MAX_ROUTING_LAYER)]
set round_wires [signal_wires]
set round_cells [cell_places]
set used_spares [lmap name $used_names {$block findInst $name}]

# Route nets with every other wire held. The nets in full lose their wires
# first, and the neighbours that cover a pin of the given cells join them.
# The others keep their wires and are joined to their new pins. The router
# routes anew every net with wire above its top layer, so the nets that keep
# wire above the ECO's layers are joined in a pass of their own up to the
# flow's top layer, with every other net held and the upper layers around
# them closed but for their own wire
proc route_round {full kept cells} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach name [concat $full $kept] {
    dict set routed $name 1
  }

  # Release the neighbours over the cells' pins that stay within the ECO's
  # layers. Hold the others, and the clock nets, whose arrivals the clock
  # report and sign-off judge as laid; the router reaches the pins beside
  # their wires, and the checks below fail a pin that it does not reach
  set covering [covering_nets $cells $routed]
  set neighbours {}
  dict for {name pins} $covering {
    set net [$block findNet $name]
    set top [highest_layer [wire_items $net]]
    if {$top > $::top_level} {
      report "held $name over [join [dict keys $pins]], since it has wire up to level $top"
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      report "held the clock net $name over [join [dict keys $pins]]"
      continue
    }
    report "released $name over [join [dict keys $pins]]"
    lappend neighbours $name
    lappend full $name
  }
  incr ::neighbour_count [llength $neighbours]

  # Take the wires off
  foreach name $full {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set top [highest_layer [wire_items $net]]
    if {$top > $::top_level} {
      fail "$name must be routed anew and has wire up to level $top, above $::env(MAX_ROUTING_LAYER)"
    }
    odb::dbWire_destroy [$net getWire]
  }
  set low $full
  set high {}
  foreach name $kept {
    if {[highest_layer [wire_items [$block findNet $name]]] > $::top_level} {
      lappend high $name
    } else {
      lappend low $name
    }
  }

  # Join the nets with higher wire to their new pins first, while the
  # wires taken off leave room at the pins
  if {[llength $high] > 0} {
    set held [hold_all_but $high]
    set blockages [close_upper_layers $high [expr {round($::env(ECO2_CLOSE_MARGIN) * [$block getDbUnitsPerMicron])}]]
    report "joining [join $high] to their new pins with their wires kept, [llength $held] held,\
 [llength $blockages] blockages above $::env(MAX_ROUTING_LAYER)"
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(ECO2_FLOW_TOP_LAYER) \
      {*}$::env(ECO2_ROUTE_ARGS) -verbose 1
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    release $held
  }

  # Route the nets within the ECO's layers
  set held [hold_all_but $low]
  report "routing [llength $low] nets up to $::env(MAX_ROUTING_LAYER), [llength $held] held"
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    {*}$::env(ECO2_ROUTE_ARGS) -verbose 1
  release $held
  return [concat $full $kept]
}
set neighbour_count 0

# Route the changed nets: those that lost a pin and the new ones anew, and
# those that only gained pins from their old wires
set full [dict keys $new_nets]
set kept {}
foreach name [dict keys $lost] {
  if {[lsearch -exact $dead_nets $name] < 0 && [lsearch -exact $full $name] < 0} {
    lappend full $name
  }
}
foreach name [dict keys $gained] {
  if {[lsearch -exact $full $name] < 0} {
    lappend kept $name
  }
}
report "[llength $full] nets to route anew, [llength $kept] to join to new pins"
set routed [route_round $full $kept $used_spares]

# Cure antenna violations on the routed nets with the spare diode of the
# group whose spare the net reaches, and route again
set diodes {}
for {set round 0} {$round < 2} {incr round} {
  set violating {}
  foreach name $routed {
    if {[$block findNet $name] ne "NULL" && [check_antennas -net $name] > 0} {
      lappend violating $name
    }
  }
  if {[llength $violating] == 0} {
    break
  }
  start_global_route
  set cells {}
  set tie_nets {}
  foreach name $violating {
    set net [$block findNet $name]
    foreach diode $diodes {
      if {[lindex $diode 1] eq [plain $name]} {
        fail "$name still breaks the antenna rule with [lindex $diode 0] on it"
      }
    }
    set spare {}
    foreach iterm [$net getITerms] {
      if {[regexp {^(.*/spare_g[0-9]+_)} [plain [[$iterm getInst] getName]] -> group]} {
        set spare $group
      }
    }
    if {$spare eq {}} {
      fail "$name breaks the antenna rule and reaches no spare group"
    }
    set diode [$block findInst ${spare}diode_0]
    if {$diode eq "NULL" || [lsearch -exact $cells $diode] >= 0 || [lsearch -exact $used_spares $diode] >= 0} {
      fail "$name breaks the antenna rule and the diode ${spare}diode_0 is not free"
    }
    foreach pin [$diode getITerms] {
      if {[[$pin getMTerm] getSigType] eq "SIGNAL"} {
        break
      }
    }
    set tie_net [$pin getNet]
    lappend tie_nets [$tie_net getName]
    $diode setDoNotTouch 0
    move_pin $pin $net
    if {[llength [$tie_net getITerms]] == 1} {
      $tie_net setDoNotTouch 0
      report "[$tie_net getName] lost its last load and keeps its tie cell, without dont_touch"
    }
    lappend cells $diode
    lappend used_spares $diode
    lappend diodes [list ${spare}diode_0 [plain $name]]
    report "connected ${spare}diode_0 to $name"
  }
  global_route -end_incremental -allow_congestion
  set routed [lsort -unique [concat $routed [route_round $tie_nets $violating $cells]]]
}
set antenna_faults [check_antennas]
if {$antenna_faults > 0} {
  fail "$antenna_faults antenna violations after [llength $diodes] spare diodes"
}
report "antenna violations: 0, spare diodes connected: [expr {[llength $diodes] ? [join $diodes] : "none"}]"

# Leave the routing layers as the flow set them
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO2_FLOW_TOP_LAYER)

# No cell may have changed, and no wire but those of the routed nets
set faults [compare_cells $round_cells [cell_places]]
if {[llength $faults] > 0} {
  fail "[llength $faults] cells changed by routing, such as [lrange $faults 0 3]"
}
report "no cell added, removed, moved or resized: [dict size $round_cells] cells as in release 2.0"

set final_wires [signal_wires]
set routed_set [dict create]
foreach name $routed {
  dict set routed_set $name 1
}
foreach name [changed_wires $round_wires $final_wires] {
  if {![dict exists $routed_set $name]} {
    fail "the wires of $name changed, though it was held"
  }
}
report "every net but the [llength $routed] routed ones has its wires as before"

# Check each routed net: joined to every pin, new wire within the ECO's
# layers and outside the fence
set rerouted {}
foreach name [lsort $routed] {
  set net [$block findNet $name]
  set after [dict get $final_wires $name]
  if {[dict exists $before_wires $name]} {
    set before [dict get $before_wires $name]
  } else {
    set before [dict get $round_wires $name]
  }
  if {$before eq $after} {
    report "$name came out as before"
    continue
  }
  set open [open_pins $net]
  if {[llength $open] > 0} {
    fail "$name does not reach [join $open]"
  }
  lassign [wire_changes $before $after] added taken
  report "$name: [llength $added] shapes added and [llength $taken] taken off, new on [join [item_layers $added]]"
  if {[highest_layer $taken] > $top_level} {
    fail "$name lost wire above $::env(MAX_ROUTING_LAYER): [item_layers $taken]"
  }
  if {[highest_layer $added] > $top_level} {
    fail "$name has new wire above $::env(MAX_ROUTING_LAYER): [item_layers $added]"
  }
  set inside [segments_in_fence $added $fence]
  if {[llength $inside] > 0 && [always_on $net]} {
    fail "$name is always-on and has [llength $inside] new shapes over the FEC fence, such as [lindex $inside 0]"
  }
  lappend rerouted [list [plain $name] [item_layers $added]]
}
report "every routed net reaches its pins, with new wire on $::env(MAX_ROUTING_LAYER) and below and none\
 over the FEC fence"
foreach name $dead_nets {
  lappend rerouted [list [plain $name] {}]
}
set rerouted [lsort -index 0 $rerouted]

# Check the design rules on the whole layout
set drc_report [file join $stage_dir drc.rpt]
drt::check_drc -output_file $drc_report
set drc_count [llength [[$block findMarkerCategory DRC] getMarkers]]
if {$drc_count > 0} {
  fail "$drc_count design rule violations, listed in $drc_report"
}
report "design rule violations: 0"
write_db $route_db

# Write the record
set record [open $::env(ECO2_RECORD) w]
puts $record "# record of the ECO stage, written by eco/metal_eco.tcl"
foreach line $made {
  puts $record $line
}
foreach diode $diodes {
  puts $record "diode [join $diode]"
}
foreach net $rerouted {
  puts $record [string trim "rerouted [lindex $net 0] [join [lindex $net 1]]"]
}
close $record
report "[llength $rerouted] nets rerouted, $neighbour_count of them neighbours, written to [file tail $::env(ECO2_RECORD)]"

write_db $::env(ECO2_OUT_DB)
report "wrote $::env(ECO2_OUT_DB) in [expr {([clock milliseconds] - $started) / 1000.0}] s"
