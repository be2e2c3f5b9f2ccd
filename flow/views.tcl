# Hand-off wires and timing models of the final layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Extract the routed wires once, with the platform's rules and no library
# read. This step runs in OpenROAD, because sign-off extracts there and the
# router's own extraction gives other wires. The rules hold one process
# model, so every corner gets the same wires
if {$::env(VIEW_STEP) eq "wires"} {
  puts "Extracting the wires of [file tail $::env(VIEW_DEF)]"
  define_process_corner -ext_model_index 0 extracted
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set extracted $::env(VIEW_WORK)/rtmr_extracted.spef
  write_spef $extracted
  set file [open $extracted]
  set spef [read $file]
  close $file

  # Scale each corner's wire capacitance in the file's unit, as sign-off
  # does: the most at slow, the least at fast, resistance unchanged
  foreach corner $::env(VIEW_CORNERS) {
    set capacitance $::env(VIEW_CAPACITANCE_$corner)
    if {![regsub {\n\*C_UNIT 1 PF\n} $spef "\n*C_UNIT $capacitance PF\n" scaled]} {
      puts "Error: no capacitance unit of 1 PF in $extracted"
      exit 1
    }
    set path $::env(VIEW_DIR)/rtmr_$corner.spef
    set file [open $path w]
    puts -nonewline $file $scaled
    close $file
    puts "Wrote $path with a capacitance unit of $capacitance PF"
  }
  exit
}

# Time the corner with its own libraries and wires
set corner $::env(VIEW_CORNER)
set stem $::env(VIEW_DIR)/rtmr_$corner
puts "Writing the $corner timing model of [file tail $::env(VIEW_DEF)]"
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

# Name the worst setup path, for comparison with sign-off's
set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
puts "Worst setup path at $corner: [get_full_name [get_property $path startpoint]] to\
 [get_full_name [get_property $path endpoint]], [format %.3f [get_property $path slack]] ns"

# Write the timing model
write_timing_model -library_name rtmr_$corner $stem.lib
puts "Wrote $stem.lib"
