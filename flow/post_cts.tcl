# Timing repair behind the clock tree

source [file join [file dirname [info script]] clock_drive.tcl]
source [file join [file dirname [info script]] clock_fence.tcl]
source [file join [file dirname [info script]] fence_corners.tcl]

# Read the constraints again with the tree built, so that every port budget
# counts from its clock's mean arrival at the registers, as the flow's own
# mode beside scan shift
set_mode flow
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] scan_mode.tcl]
source [file join [file dirname [info script]] sram_hold.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] sram_clock_offset.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
puts "Before repair: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

# Hold the spare flops at their size: they sit on no timed path, yet the
# repair once upsized two of them, which the spare plan's count refuses
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {spare_g[0-9]+_flop_[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Repair setup and hold in both modes at both corners, then sort and
# legalize the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report where the tree and the repair leave timing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_design_area
