# Slew and capacitance repair after the timing repair

# Repair slew and capacitance once more on the global routes, after the
# stock step's timing repair, whose hold buffers drive wires that its own
# design repair never saw. Keep the scan enable tree as it was built
set block [ord::get_db_block]
set kept_nets {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match scan_en_tree* [[$iterm getInst] getName]]} {
      lappend kept_nets [sta::db_net_to_sta $net]
    }
  }
}
set_dont_touch $kept_nets
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
unset_dont_touch $kept_nets

# Buffer each SRAM output whose net runs far from the macro, at the pin.
# The read registers of a transmit-buffer SRAM can stand below it while its
# pins face the gap above, and the wire round the macro held 66 fF against
# the output's 64 fF
set dbu [$block getDbUnitsPerMicron]
set sram_reach [expr {200 * $dbu}]
set buffered 0
global_route -start_incremental
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $sram_reach} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set buffer [insert_buffer -net [sta::db_net_to_sta $net] -buffer_cell sg13g2_buf_4 \
                  -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
                  -buffer_name sram_output -net_name sram_output]
    incr buffered
  }
}
detailed_placement
global_route -end_incremental
puts "SRAM outputs buffered at the pin: $buffered"
