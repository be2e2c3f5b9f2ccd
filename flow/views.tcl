# Hand-off views of the final layout at one corner

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
set corner $::env(VIEW_CORNER)
set stem $::env(VIEW_DIR)/rtmr_$corner
puts "Writing the $corner views of [file tail $::env(VIEW_DEF)]"

# Extract the routed wires with the platform's rules before any library is
# read, since the libraries move the extraction's node splits slightly. The
# rules hold one process model, so every corner gets the same wires
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef

# Scale the corner's wire capacitance in the file's unit, as sign-off does:
# the most at slow, the least at fast, resistance unchanged
set file [open $stem.spef]
set spef [read $file]
close $file
if {![regsub {\n\*C_UNIT 1 PF\n} $spef "\n*C_UNIT $::env(VIEW_CAPACITANCE) PF\n" spef]} {
  puts "Error: no capacitance unit of 1 PF in $stem.spef"
  exit 1
}
set file [open $stem.spef w]
puts -nonewline $file $spef
close $file
unset spef
puts "Wrote $stem.spef with a capacitance unit of $::env(VIEW_CAPACITANCE) PF"

# Time the corner with its own libraries and wires
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $stem.spef

# Read the constraints with the clocks through their trees. The copy has
# no driving cell, because the model would add the clock port's driver to
# every arc
set MODE $::env(VIEW_MODE)
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts "Timing at $corner in $MODE mode: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

# Write the timing model
write_timing_model -library_name rtmr_$corner $stem.lib
puts "Wrote $stem.lib"
