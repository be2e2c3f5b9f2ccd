# Setup repair on the routed layout, timed on sign-off's wires

# The flow's own extraction reads the receive unit's shifter up to 0.3 ns
# earlier than sign-off, whose wires come from OpenROAD's extraction of the
# final DEF. Those wires are read here, the paths under the margin are sized
# and buffered in place, and only the nets that changed are routed again
set started [clock seconds]
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set margin $::env(ECO_SETUP_MARGIN)

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

set before [worst_setup]
puts "timing eco: worst setup [format %.3f $before] ns on sign-off's wires, margin $margin ns"
if {$before >= $margin} {
  puts "timing eco: nothing to repair"
  write_db $::env(ECO_OUT_DB)
  exit
}

# Record every cell's master and place, to find what the repair changes
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Size and buffer with every placed cell held where it stands
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# Close the FEC fence and a margin round it to the global router, as the
# flow does for the always-on nets, since every net that the repair touches
# belongs to the receive unit
source $::env(ECO_FASTROUTE)
set dbu [$block getDbUnitsPerMicron]
set fence [lindex [[$block findRegion fec] getBoundaries] 0]
set fence_margin 15.0
set closed [list [expr {[$fence xMin] / $dbu - $fence_margin}] [expr {[$fence yMin] / $dbu - $fence_margin}] \
              [expr {[$fence xMax] / $dbu + $fence_margin}] [expr {[$fence yMax] / $dbu + $fence_margin}]]
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set_global_routing_region_adjustment $closed -layer $layer -adjustment 1.0
}
global_route -start_incremental
repair_timing -setup -setup_margin $margin -skip_gate_cloning
detailed_placement
puts "timing eco: worst setup [format %.3f [worst_setup]] ns after the repair, on estimates for the changed nets"
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net of a new, resized or moved cell
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $name
  }
}
set rerouted 0
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "timing eco: [llength $changed] cells new, resized or moved, wires taken off $rerouted more nets"

# Route the changed nets, keep always-on wires off the fence, fill the rows
# and give the new cells their supply
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set ::all_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
source $::env(ECO_FENCE_WIRES)
filler_placement $::env(FILL_CELLS)
source $::env(ECO_PHYSICAL_CELLS)
global_connect
write_db $::env(ECO_OUT_DB)
puts "timing eco: [llength $changed] cells changed, wrote $::env(ECO_OUT_DB) in [expr {[clock seconds] - $started}] s"
