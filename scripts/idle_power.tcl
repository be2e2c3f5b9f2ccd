# Power of the retimer's layout from a simulation's activity

# Run the script again inside a guard, so that a step that stops still ends
# in a verdict
if {![info exists ::guarded]} {
  set ::guarded 1
  if {[catch {source [info script]} message]} {
    puts "FAIL power: cannot run, $message"
    exit 1
  }
  exit 0
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYP_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

# Constraints of the functional FEC mode, clocks through their trees
set MODE fec
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
puts "Constraints at a core_clk period of [get_property [get_clocks core_clk] period] ns"

# Parasitics by the router's own extraction
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "Parasitics extracted with [file tail $::env(RCX_RULES)]"

# Activity of the measured window, from the nets of the netlist
read_vcd -scope $::env(POWER_SCOPE) -nets -begin_time $::env(POWER_BEGIN) -end_time $::env(POWER_END) $::env(POWER_VCD)
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  puts "FAIL power: no activity annotation read from $::env(POWER_VCD)"
  exit 1
}
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "Activity from the dump on %.1f%% of the pins" $share]
if {$share < 95.0} {
  puts "FAIL power: the dump gives the activity of only [format %.1f $share]% of the pins"
  exit 1
}

# Power by group and by instance
report_power -digits 4
report_power -digits 6 -format json > $::env(POWER_REPORT).groups.json
report_power -instances [get_cells *] -digits 6 -format json > $::env(POWER_REPORT).instances.json
puts "Power written to $::env(POWER_REPORT).*.json"
