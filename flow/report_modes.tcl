# Timing of a placed or routed design in one mode, at the slow corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_def $::env(REPORT_DEF)

# Estimate wires from the placement with the platform's layer values
source $platform/setRC.tcl
estimate_parasitics -placement

# Read the mode's constraints and report
set MODE $::env(MODE)
source $::env(REPORT_SDC)
set wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts "timing $MODE wns $wns ns tns $tns ns"
set summary [open $::env(REPORT_FILE) a]
puts $summary "$MODE $wns $tns"
close $summary
report_checks -path_delay max -group_path_count 5 -format end > [file rootname $::env(REPORT_FILE)]_$MODE.txt
report_checks -path_delay max -group_path_count 1 >> [file rootname $::env(REPORT_FILE)]_$MODE.txt
