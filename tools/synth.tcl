# Synthesis of the retimer

# Cell libraries: the slow corner first, since it sets the units, and the SRAM last
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
set_thread_count $::env(NUM_CORES)

# Bar the scan flops that layout swaps in, latches, three-state and hold
# cells, and the cells the kit keeps for layout. Free the clock gate cell,
# which the library bars, because the RTL places it through its wrapper
set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
}
unset_dont_use sg13g2_slgcp_1

# Keep every register under its source name and polarity, so that the
# equivalence check and the sign-off checks pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the FEC domain as one block with its own names, so that no logic moves
# across the supply boundary and every cell of the domain is named u_fec/...
set_flatten_separator /
set_keep_hierarchy -in_place rtmr_fec

# Keep every module for a count of cells by unit when SYNTH_COUNT_UNITS is
# 1. That run only counts: no logic is shared across a unit's border, so it
# comes out larger than the flat netlist that the layout takes
set count_units [expr {[info exists ::env(SYNTH_COUNT_UNITS)] && $::env(SYNTH_COUNT_UNITS) eq "1"}]
if {$count_units} {
  set_keep_hierarchy -all
}

# Read the sources
read_rtl -top rtmr -parameter P=$::env(DECODE_PARALLELISM) {*}$::env(RTL_FILES)

# Read the constraints of the layout flow
set MODE flow
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# Keep the instantiated clock gates and clamps, also those that stay enabled
set_dont_touch [get_cells -hierarchical *u_cell -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical u_clamp_*]

# Hold the instances that SYNTH_KEEP_INSTANCES names as their source gives
# them. An ECO reads an unchanged block as the release's netlist of it, so
# that the ECO's netlist keeps the release's structure there
if {[info exists ::env(SYNTH_KEEP_INSTANCES)] && $::env(SYNTH_KEEP_INSTANCES) ne ""} {
  set_dont_touch [get_cells $::env(SYNTH_KEEP_INSTANCES)]
}

synthesize -effort max -stages $::env(SYNTH_DIR)/stages

# Write the netlist and the reports
write_netlist -flat -paths $::env(SYNTH_NETLIST)
write_netlist $::env(SYNTH_DIR)/blocks.v
write_register_record -flat $::env(SYNTH_DIR)/registers.tsv
report_results > $::env(SYNTH_DIR)/results.txt
report_cell_usage -flat > $::env(SYNTH_DIR)/cells.txt
report_estimate > $::env(SYNTH_DIR)/estimate.txt
report_checks -path_count 20 > $::env(SYNTH_DIR)/paths.txt
if {$count_units} {
  report_cell_usage > $::env(SYNTH_DIR)/cells_by_module.txt
}
