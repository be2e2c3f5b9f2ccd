# FEC clock balanced against the always-on side

# Delay the FEC root clock gate's clock by buffers until the mean arrival
# at the FEC registers comes within 50 ps of that at the always-on core_clk
# registers. The tree builder balances each side of a clock gate alone, and
# the trunk to the east and south channel left the always-on side up to
# 0.26 ns later than the FEC side
set balance_cell sg13g2_buf_4
set balance_limit 0.05
set root_pin [get_pins u_fec_root_gate/u_cell/CLK]
set root_inst [sta::sta_to_db_inst [get_cells u_fec_root_gate/u_cell]]

proc core_clk_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 5 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $line -> late]} {
      return $late
    }
  }
  return ""
}

proc domain_means {} {
  set fec {}
  set always_on {}
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $::macro_cells [get_full_name $cell]]} {
      continue
    }
    set value [core_clk_arrival $pin]
    if {$value eq ""} {
      continue
    }
    if {[string match u_fec/* [get_full_name $cell]]} {
      lappend fec $value
    } else {
      lappend always_on $value
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$fec] / [llength $fec]}] [expr {[tcl::mathop::+ {*}$always_on] / [llength $always_on]}]]
}

set ::macro_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set ::macro_cells [$inst getName] 1
  }
}
lassign [$root_inst getLocation] root_x root_y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set added 0
for {set round 0} {$round < 12} {incr round} {
  lassign [domain_means] fec_mean always_on_mean
  set gap [expr {$always_on_mean - $fec_mean}]
  puts [format "FEC clock balance: FEC mean %.3f ns, always-on mean %.3f ns, %d buffers" $fec_mean $always_on_mean $added]
  if {$gap < $balance_limit} {
    break
  }
  set buffer [insert_buffer -buffer_cell $balance_cell -load_pins $root_pin \
                -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
                -buffer_name fec_clock_delay -net_name fec_clock_delay]
  set_dont_touch $buffer
  incr added
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
