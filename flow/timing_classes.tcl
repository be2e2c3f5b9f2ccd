# Timing by class of path, at the slow corner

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

# Estimate wires from the placement, or read the extracted ones
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

set MODE $::env(MODE)
source $::env(REPORT_SDC)
set period [get_property [get_clocks core_clk] period]

# Time a placed design on ideal clocks, on which the SRAM clock offset that
# the clock script will lay can be modelled, and a design with its trees on
# propagated clocks
if {([info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne "") ||
    ([info exists ::env(REPORT_PROPAGATED)] && $::env(REPORT_PROPAGATED))} {
  set_propagated_clock [all_clocks]
} elseif {[info exists ::env(REPORT_IDEAL_OFFSET)] && $::env(REPORT_IDEAL_OFFSET) > 0} {
  set offset $::env(REPORT_IDEAL_OFFSET)
  set macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [string match {u_bc\\/*} [$inst getName]]} {
      continue
    }
    foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
      lappend macro_clock_pins [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == $pin"]
    }
  }
  set_clock_latency -[format %.3f $offset] $macro_clock_pins
  puts "SRAM clock pins modelled [format %.3f $offset] ns early: [llength $macro_clock_pins]"
}

# Sort a path into its class by its ends
proc path_class {start end group} {
  if {$group eq "asynchronous"} {
    return recovery
  }
  if {$group eq "path delay"} {
    return crossings
  }
  if {[string match */u_macro/* $start]} {
    return "SRAM read"
  }
  if {[string match */u_macro/* $end]} {
    return "SRAM input"
  }
  if {![string match */* $start] || ![string match */* $end]} {
    return "I/O"
  }
  if {[string match u_fec/u_kes/* $end]} {
    return "solver iteration"
  }
  if {[regexp {^u_fec/u_lane[0-9]/u_(syndrome|chien)/} $end]} {
    return "syndrome and Chien"
  }
  if {[regexp {^(u_core_stat|u_tx_stat|u_regs|u_core_cfg|u_tx_cfg)/} $end] || [string match */stat_* $end]} {
    return "counters and status"
  }
  if {[string match u_power_ctrl/* $end] || [string match u_fec_clk* $end]} {
    return "power control"
  }
  return other
}

# Take the worst path of every endpoint within a period of failing
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $period]
set classes {recovery crossings "SRAM read" "SRAM input" "I/O" "solver iteration" "syndrome and Chien" \
               "counters and status" "power control" other}
foreach class $classes {
  set count($class) 0
  set failing($class) 0
  set near($class) 0
  set worst($class) ""
}
set margin [expr {0.05 * $period}]
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set group [$path_end path_group]
  set class [path_class $start $end $group]
  incr count($class)
  if {$slack < 0} {
    incr failing($class)
  }
  if {$slack < $margin} {
    incr near($class)
  }
  if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack $end $start]
  }
}

# Write the table
set report [open $::env(REPORT_FILE) w]
puts $report "Timing by class, mode $MODE, slow corner, period [format %.4f $period] ns, endpoints within one period of failing"
puts $report [format "%-20s %8s %8s %10s %9s  %s" class endpoints failing "below 5%" "worst ns" "worst endpoint from its startpoint"]
foreach class $classes {
  if {$worst($class) eq ""} {
    puts $report [format "%-20s %8d %8d %10d %9s" $class 0 0 0 -]
    continue
  }
  lassign $worst($class) slack end start
  puts $report [format "%-20s %8d %8d %10d %9.3f  %s from %s" $class $count($class) $failing($class) $near($class) $slack $end $start]
}
close $report
puts "Timing by class written to $::env(REPORT_FILE)"
