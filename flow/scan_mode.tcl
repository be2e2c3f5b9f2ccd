# Scan shift as a second timing mode

# The flow's own constraints keep the functional modes' crossing exceptions.
# In scan shift every clock runs at 40 ns with none, so the crossings and the
# chains' ends at the ports need hold there too. Time shift beside the flow's
# mode at every corner, so that each repair sees both, and leave the flow's
# mode current, since the step writes that mode's constraints
set ::clock_tree_built 1
set ::env(MODE) shift
read_sdc -mode shift $::env(LAYOUT_SDC_FILE)
unset ::env(MODE)
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set_mode shift
set_propagated_clock [all_clocks]

# Stop if the shift mode did not take the 40 ns shift clocks
set shift_period [sta::time_sta_ui [[get_clocks core_clk] period]]
if {abs($shift_period - 40.0) > 0.01} {
  utl::error FLW 951 "The shift mode reads core_clk at $shift_period ns, not the shift clock's 40 ns."
}
set_mode flow
puts "Timing modes: [llength [get_modes]], scenes: [join [lmap scene [sta::scenes] {$scene name}] {, }]"
