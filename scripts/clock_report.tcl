# Utilization and clock trees of the retimer's layout

# Run the script again inside a guard, so that a step that stops still ends
# in a verdict
if {![info exists ::guarded]} {
  set ::guarded 1
  if {[catch {source [info script]} message]} {
    puts "FAIL clock report: cannot run, $message"
    exit 1
  }
  exit 0
}

set started [clock seconds]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fault {text} {
  lappend ::failures $text
  puts "FAULT $text"
}

# Limits: the specification's utilization, and the project's own 300 ps
# about the mean arrival for every register of every clock and domain,
# tighter than sign-off's rule for the port registers
set utilization_limit 47.0
set skew_limit 0.3

# Judge skew at the slow and fast corners, which bound the typical one
set skew_corners {slow fast}

puts "Reporting [file tail $::env(LAYOUT_DEF)]"

# Utilization: standard cells without fill, decap and tap cells, and the
# macros, over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set counted 0
set left_out [dict create]
set macro_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macro_masters $name 1
  } elseif {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [regexp {decap|fill|tap} $name]} {
    dict incr left_out [$master getType]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr counted
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization: %.0f um2 in %d cells and %.0f um2 of macros over a core of %.0f um2 is %.2f%% (left out: %s)" \
        $cell_area $counted $macro_area $core_area $utilization $left_out]
if {$utilization > $utilization_limit} {
  fault [format "utilization %.2f%% is above %.0f%%" $utilization $utilization_limit]
}

# Constraints of the functional FEC mode with the clocks through their
# trees. The derates are taken off, so that a clock pin has one arrival
set MODE fec
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
}

# Wires of every corner from sign-off's extraction
source [file join [file dirname [info script]] read_wires.tcl]
set missing [read_wires $::env(WIRES_DIR) $corners]
if {[llength $missing] > 0} {
  fault "[llength $missing] routed nets have no wires in the extraction, such as [lrange $missing 0 3]"
}

# Trace a clock pin back through buffers, inverters and clock gates to its
# source, listing the gates it passes
proc clock_path {pin} {
  set gates {}
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list undriven $gates]
    }
    set net_name [get_full_name $net]
    if {[info exists ::path_of($net_name)]} {
      lassign $::path_of($net_name) source upstream
      return [list $source [concat $gates $upstream]]
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      set ports [get_ports -quiet -of_objects $net]
      if {$ports ne ""} {
        return [list [get_full_name [lindex $ports 0]] $gates]
      }
      return [list undriven $gates]
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property [get_property $cell liberty_cell] name]
    if {[string match sg13g2_slgcp* $master]} {
      lappend gates [get_full_name $cell]
      set pin [get_pins -of_objects $cell -filter "name == CLK"]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set pin [get_pins -of_objects $cell -filter "name == A"]
    } else {
      return [list "[get_full_name $cell] ($master)" $gates]
    }
  }
  return [list loop $gates]
}

proc remember_path {pin result} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    set ::path_of([get_full_name $net]) $result
  }
}

# Arrival of the active clock edge at a clock pin, from that edge at the
# source. A register on the falling edge may see it inverted, as a rise
proc arrival {pin corner clock edge} {
  with_output_to_variable text {report_arrival -scene $corner -digits 5 $pin}
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set edge_time [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]
  set number {-?[0-9]+\.[0-9]+}
  foreach line [split $text \n] {
    if {[string first "([get_name $clock] $mark)" $line] != 0} {
      continue
    }
    if {[regexp "r ($number):($number)" $line -> early late] || [regexp "f ($number):($number)" $line -> early late]} {
      return [expr {$late - [sta::time_sta_ui $edge_time]}]
    }
  }
  return ""
}

# Sinks of each clock: registers by their domain, and macros apart
set root_gate u_fec_root_gate/u_cell
set rows {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set limit $skew_limit
  set sinks [dict create]
  set macros [dict create]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      # A two-port macro lists the clock pins of both its ports
      if {$clock ni [get_property $pin clocks]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set result [clock_path $pin]
      remember_path $pin $result
      lassign $result source gates
      if {$source ne $clock_name} {
        fault "$clock_name reaches [get_full_name $pin] from $source"
      }
      set domain [expr {$clock_name ne "core_clk" ? "all" : ($root_gate in $gates ? "FEC" : "always-on")}]
      set in_fec [string match u_fec/* $cell_name]
      if {$clock_name eq "core_clk" && $in_fec != ($domain eq "FEC")} {
        fault "[get_full_name $pin] of [expr {$in_fec ? {u_fec} : {the always-on side}}] is clocked [expr {$domain eq {FEC} ? {behind} : {around}}] the root gate"
      }
      if {[dict exists $::macro_masters [get_property $cell ref_name]]} {
        dict lappend macros $domain [list $pin $edge]
      } else {
        dict lappend sinks $domain [list $pin $edge]
      }
    }
  }
  set domains [dict keys $sinks]
  if {[llength $domains] > 1} {
    set domains [concat [list all] [lsort $domains]]
    dict set sinks all [concat {*}[dict values $sinks]]
    dict set macros all [concat {*}[dict values $macros]]
  }
  puts "$clock_name: [llength [dict get $sinks [lindex $domains 0]]] registers, limit [format %.3f $limit] ns about the mean"
  foreach corner $skew_corners {
    foreach domain $domains {
      set latencies {}
      foreach item [dict get $sinks $domain] {
        lassign $item pin edge
        set value [arrival $pin $corner $clock $edge]
        if {$value eq ""} {
          fault "no arrival of $clock_name at [get_full_name $pin] at the $corner corner"
          continue
        }
        lappend latencies [list $value [get_full_name $pin]]
      }
      if {[llength $latencies] == 0} {
        fault "$clock_name $domain: no register has an arrival at the $corner corner"
        continue
      }
      set values [lmap item $latencies {lindex $item 0}]
      set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set offset [expr {max($high - $mean, $mean - $low)}]
      set worst [lindex [lsort -real -index 0 $latencies] [expr {$high - $mean >= $mean - $low ? "end" : 0}] 1]
      set macro_range "-"
      if {[dict exists $macros $domain] && [llength [dict get $macros $domain]] > 0} {
        set macro_values {}
        foreach item [dict get $macros $domain] {
          lassign $item pin edge
          set value [arrival $pin $corner $clock $edge]
          if {$value ne ""} {
            lappend macro_values $value
          }
        }
        if {[llength $macro_values] > 0} {
          set macro_range [format "%.3f-%.3f" [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
        }
      }
      set verdict [expr {$offset <= $limit ? "pass" : "FAIL"}]
      lappend rows [list $clock_name $domain $corner [llength $values] $low $mean $high [expr {$high - $low}] $offset $limit $verdict $macro_range $worst]
      if {$verdict eq "FAIL"} {
        fault [format "%s %s at %s: %s is %.3f ns from the mean of %.3f ns, limit %.3f ns" \
                 $clock_name $domain $corner $worst $offset $mean $limit]
      }
    }
  }
}

# Table of insertion delay and skew
puts ""
puts [format "%-9s %-10s %-5s %6s %8s %8s %8s %8s %8s %7s %-7s %s" clock domain corner sinks \
        "min ns" "mean ns" "max ns" "spread" "offset" "limit" verdict "macros ns"]
foreach row $rows {
  lassign $row clock_name domain corner count low mean high spread offset limit verdict macro_range
  puts [format "%-9s %-10s %-5s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %7.3f %-7s %s" \
          $clock_name $domain $corner $count $low $mean $high $spread $offset $limit $verdict $macro_range]
}
puts ""

# SRAM clock offsets. The clock pins of each port of the SRAMs on core_clk
# and tx_clk are laid ahead of the registers that the port's data outputs
# drive, so that the read gains the offset. The bounds are the project's
# own, to be replaced by the offset's range once the specification states it
set offset_low 0.2
set offset_high 0.7
set sram_count 8
set sram_rows {}
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [sta::db_inst_to_sta $inst]
  set sram [get_full_name $cell]
  set counted 0
  foreach port {A B} {
    # Take the port's clock from its clock pins, and leave the back-channel
    # queues on bc_clk out, which keep their tree's arrival
    set clock_pins {}
    set clock_names {}
    foreach name [list ${port}_CLK ${port}_BIST_CLK] {
      set pin [get_pins -of_objects $cell -filter "name == $name"]
      lappend clock_pins $pin
      foreach clock [get_property $pin clocks] {
        lappend clock_names [get_name $clock]
      }
    }
    set clock_names [lsort -unique $clock_names]
    if {$clock_names eq "bc_clk"} {
      continue
    }
    if {[llength $clock_names] != 1 || $clock_names ni {core_clk tx_clk}} {
      fault "$sram port $port is clocked by [expr {[llength $clock_names] ? [join $clock_names { and }] : {no clock}}]"
      continue
    }
    set counted 1
    set clock [get_clocks $clock_names]

    # Collect the registers behind the data outputs
    set registers {}
    set others {}
    foreach iterm [$inst getITerms] {
      if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[$load_inst findITerm CLK] eq "NULL" || [[$load getMTerm] getName] ne "D"} {
          lappend others "[string map {\\ ""} [$load_inst getName]]/[[$load getMTerm] getName]"
          continue
        }
        set register_pin [get_pins -of_objects [sta::db_inst_to_sta $load_inst] -filter "name == CLK"]
        if {$clock ni [get_property $register_pin clocks]} {
          lappend others "[get_full_name $register_pin] on another clock"
          continue
        }
        lappend registers $register_pin
      }
    }
    if {[llength $others] > 0} {
      fault "$sram port $port data outputs drive [llength $others] pins other than read registers of $clock_names, such as [lrange $others 0 2]"
    }
    if {[llength $registers] == 0} {
      fault "$sram port $port drives no read register"
      continue
    }

    # Take the offset at each corner as the mean register arrival less the
    # latest clock pin, and less the earliest one for the upper bound
    foreach corner $corners {
      set pin_values {}
      foreach pin $clock_pins {
        lappend pin_values [arrival $pin $corner $clock rise]
      }
      set register_values {}
      foreach pin $registers {
        lappend register_values [arrival $pin $corner $clock rise]
      }
      if {"" in $pin_values || "" in $register_values} {
        fault "$sram port $port has no arrival of $clock_names at its clock pins or read registers at the $corner corner"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$register_values] / double([llength $register_values])}]
      set late [tcl::mathfunc::max {*}$pin_values]
      set offset [expr {$mean - $late}]
      set widest [expr {$mean - [tcl::mathfunc::min {*}$pin_values]}]
      if {$corner eq "slow"} {
        set low $offset_low
        set high $offset_high
        set bounds [format "%.3f-%.3f" $low $high]
      } else {
        set low 0.0
        set high ""
        set bounds [format "%.3f-" $low]
      }
      set verdict pass
      if {$offset < $low} {
        set verdict FAIL
        fault [format "%s port %s at %s: clock pins at %.3f ns against read registers at %.3f ns, offset %.3f ns below %.3f ns" \
                 $sram $port $corner $late $mean $offset $low]
      }
      if {$high ne "" && $widest > $high} {
        set verdict FAIL
        fault [format "%s port %s at %s: clock pins from %.3f ns against read registers at %.3f ns, offset %.3f ns above %.3f ns" \
                 $sram $port $corner [expr {$mean - $widest}] $mean $widest $high]
      }
      lappend sram_rows [list $sram $port $clock_names $corner [llength $registers] $mean $late $offset $bounds $verdict]
    }
  }
  incr srams $counted
}
if {$srams != $sram_count} {
  fault "$srams SRAMs on core_clk and tx_clk, where the layout holds $sram_count"
}

# Table of SRAM clock offsets
puts [format "SRAM clock offsets, bounded by %.3f to %.3f ns at the slow corner and by 0 ns at every corner. These bounds\
 are the project's own until the specification states the offset's range" $offset_low $offset_high]
puts [format "%-36s %-4s %-8s %-6s %9s %8s %8s %9s %-12s %s" SRAM port clock corner registers "mean ns" "pins ns" \
        "offset ns" "bounds ns" verdict]
foreach row $sram_rows {
  puts [format "%-36s %-4s %-8s %-6s %9d %8.3f %8.3f %9.3f %-12s %s" {*}$row]
}
puts ""

# Verdict
set worst_row [lindex $rows 0]
foreach row $rows {
  if {[lindex $row 8] / [lindex $row 9] > [lindex $worst_row 8] / [lindex $worst_row 9]} {
    set worst_row $row
  }
}
set seconds [expr {[clock seconds] - $started}]
set figure [format "utilization %.2f%% (limit %.0f%%); largest offset from the mean arrival %.3f ns at %s %s %s (limit %.3f ns)" \
              $utilization $utilization_limit [lindex $worst_row 8] [lindex $worst_row 0] [lindex $worst_row 1] \
              [lindex $worst_row 2] [lindex $worst_row 9]]
set ranges {}
foreach corner $corners {
  set values [lmap row $sram_rows {expr {[lindex $row 3] eq $corner ? [lindex $row 7] : [continue]}}]
  if {[llength $values] > 0} {
    lappend ranges [format "%.3f to %.3f ns at %s" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $corner]
  }
}
append figure "; SRAM clock offsets [join $ranges {, }]"
if {[llength $failures] == 0} {
  puts "PASS clock report: $figure, $seconds s"
  exit 0
}
puts "FAIL clock report: $figure, [llength $failures] faults, $seconds s"
exit 1
