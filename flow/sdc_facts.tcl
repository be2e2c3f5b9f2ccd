# Constraint facts of one reading of an SDC

# Every timing constraint command that a mode's constraints may use is
# recorded as it runs, with its objects resolved to full names and its
# defaults filled in, so that two readings can be compared line by line.
# A command without a rule here is recorded as not compared, which fails
# the comparison
namespace eval ::sdc_facts {
  variable facts [dict create]
  variable exceptions {}
  variable loose {}
  variable sourced {}
}

# Split the arguments into keys with values, flags and the rest
proc ::sdc_facts::parse {arguments keys flags} {
  set found [dict create]
  set rest {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in $keys} {
      incr i
      dict lappend found $word [lindex $arguments $i]
    } elseif {$word in $flags} {
      dict set found $word 1
    } else {
      lappend rest $word
    }
  }
  return [list $found $rest]
}

proc ::sdc_facts::number {value} {
  return [format %.6f $value]
}

# Name every object of a list, looking plain names up as the command would
proc ::sdc_facts::names {list {kinds {clocks ports pins cells}}} {
  set found {}
  foreach element [flatten $list] {
    if {![catch {sta::object_type $element} type] && $type ne ""} {
      switch $type {
        Clock { lappend found "clock:[get_name $element]" }
        Port { lappend found "port:[get_full_name $element]" }
        Pin { lappend found "pin:[get_full_name $element]" }
        Instance { lappend found "cell:[get_full_name $element]" }
        Net { lappend found "net:[get_full_name $element]" }
        default { lappend found "[string tolower $type]:[get_name $element]" }
      }
      continue
    }
    set matched 0
    foreach kind $kinds {
      set objects [get_$kind -quiet $element]
      if {[llength $objects]} {
        lappend found {*}[names $objects]
        set matched 1
        break
      }
    }
    if {!$matched} {
      lappend found "unmatched:$element"
    }
  }
  return [lsort -unique $found]
}

proc ::sdc_facts::flatten {list} {
  set found {}
  foreach element $list {
    if {[llength $element] > 1} {
      lappend found {*}[flatten $element]
    } else {
      lappend found {*}$element
    }
  }
  return $found
}

proc ::sdc_facts::sides {options pairs} {
  set chosen {}
  foreach {flag side} $pairs {
    if {[dict exists $options $flag]} {
      lappend chosen $side
    }
  }
  if {![llength $chosen]} {
    set chosen [dict values $pairs]
  }
  return $chosen
}

proc ::sdc_facts::option {options key {default none}} {
  if {[dict exists $options $key]} {
    return [lindex [dict get $options $key] end]
  }
  return $default
}

proc ::sdc_facts::fact {key value} {
  variable facts
  dict set facts $key $value
}

# Clocks
proc ::sdc_facts::create_clock {arguments} {
  lassign [parse $arguments {-name -period -waveform -comment} {-add}] options rest
  set sources [names $rest {ports pins}]
  set period [option $options -period]
  set name [option $options -name [lindex [split [lindex $sources 0] :] end]]
  set waveform [option $options -waveform [list 0 [expr {$period / 2.0}]]]
  set edges [lmap edge $waveform { number $edge }]
  fact "clock $name" "period [number $period] waveform {$edges} sources {$sources} add [dict exists $options -add]"
}

proc ::sdc_facts::set_clock_uncertainty {arguments} {
  lassign [parse $arguments {-from -rise_from -fall_from -to -rise_to -fall_to} {-rise -fall -setup -hold}] options rest
  set value [number [lindex $rest 0]]
  set setups [sides $options {-setup setup -hold hold}]
  set ends {}
  foreach key {-from -rise_from -fall_from -to -rise_to -fall_to} {
    if {[dict exists $options $key]} {
      lappend ends "$key [names [dict get $options $key] {clocks}]"
    }
  }
  if {[llength $ends]} {
    foreach side $setups {
      foreach rise [sides $options {-rise rise -fall fall}] {
        fact "uncertainty [join $ends] $side $rise" $value
      }
    }
    return
  }
  foreach object [names [lrange $rest 1 end] {clocks pins ports}] {
    foreach side $setups {
      fact "uncertainty $object $side" $value
    }
  }
}

proc ::sdc_facts::set_propagated_clock {arguments} {
  foreach object [names $arguments {clocks pins ports}] {
    fact "propagated $object" 1
  }
}

proc ::sdc_facts::set_clock_latency {arguments} {
  lassign [parse $arguments {-clock} {-source -rise -fall -min -max -early -late}] options rest
  set value [number [lindex $rest 0]]
  set source [expr {[dict exists $options -source] ? "source" : "network"}]
  set clock [names [option $options -clock {}] {clocks}]
  foreach object [names [lrange $rest 1 end] {clocks pins ports}] {
    foreach side [sides $options {-min min -max max}] {
      foreach rise [sides $options {-rise rise -fall fall}] {
        foreach early [sides $options {-early early -late late}] {
          fact "latency $object $clock $source $side $rise $early" $value
        }
      }
    }
  }
}

# Port delays, each port, side and edge on its own line
proc ::sdc_facts::port_delay {kind arguments} {
  lassign [parse $arguments {-clock -reference_pin} {-rise -fall -max -min -clock_fall -source_latency_included -network_latency_included -add_delay -level_sensitive}] options rest
  set value [number [lindex $rest 0]]
  set clock [names [option $options -clock {}] {clocks}]
  set edge [expr {[dict exists $options -clock_fall] ? "fall" : "rise"}]
  set reference [names [option $options -reference_pin {}] {pins ports}]
  set included [list [dict exists $options -source_latency_included] [dict exists $options -network_latency_included]]
  foreach object [names [lrange $rest 1 end] {ports pins}] {
    foreach side [sides $options {-min min -max max}] {
      foreach rise [sides $options {-rise rise -fall fall}] {
        fact "$kind $object $clock $edge $side $rise" "$value reference {$reference} included {$included}"
      }
    }
  }
}

proc ::sdc_facts::set_input_delay {arguments} {
  port_delay input_delay $arguments
}

proc ::sdc_facts::set_output_delay {arguments} {
  port_delay output_delay $arguments
}

# Case analysis
proc ::sdc_facts::set_case_analysis {arguments} {
  set value [dict get {0 0 zero 0 1 1 one 1 rise rise rising rise fall fall falling fall} [lindex $arguments 0]]
  foreach object [names [lrange $arguments 1 end] {ports pins}] {
    fact "case $object" $value
  }
}

# Path exceptions, one line for each start and end
proc ::sdc_facts::exception {kind arguments} {
  variable exceptions
  set keys {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to -comment}
  set flags {-setup -hold -rise -fall -start -end -ignore_clock_latency -reset_path -probe}
  lassign [parse $arguments $keys $flags] options rest
  set starts {}
  set throughs {}
  set ends {}
  set index 0
  foreach word $arguments {
    if {$word in {-from -rise_from -fall_from}} {
      set edge [dict get {-from any -rise_from rise -fall_from fall} $word]
      foreach object [names [list [lindex $arguments $index+1]]] {
        lappend starts "$edge:$object"
      }
    } elseif {$word in {-through -rise_through -fall_through}} {
      set edge [dict get {-through any -rise_through rise -fall_through fall} $word]
      lappend throughs "$edge:{[names [list [lindex $arguments $index+1]] {pins ports cells nets}]}"
    } elseif {$word in {-to -rise_to -fall_to}} {
      set edge [dict get {-to any -rise_to rise -fall_to fall} $word]
      foreach object [names [list [lindex $arguments $index+1]]] {
        lappend ends "$edge:$object"
      }
    }
    incr index
  }
  if {![llength $starts]} {
    set starts {any}
  }
  if {![llength $ends]} {
    set ends {any}
  }
  set value none
  if {[llength $rest]} {
    set value [number [lindex $rest 0]]
  }
  set setups [expr {$kind in {false_path multicycle_path} ? [sides $options {-setup setup -hold hold}] : "-"}]
  set rises [sides $options {-rise rise -fall fall}]
  set multicycle [expr {$kind eq "multicycle_path" ? [sides $options {-start start -end end}] : "-"}]
  set latency [dict exists $options -ignore_clock_latency]
  foreach start $starts {
    foreach end $ends {
      lappend exceptions "exception $kind from $start through {$throughs} to $end sides {$setups} edges {$rises} reference {$multicycle} ignore_latency $latency value $value"
    }
  }
}

proc ::sdc_facts::set_false_path {arguments} {
  exception false_path $arguments
}

proc ::sdc_facts::set_max_delay {arguments} {
  exception max_delay $arguments
}

proc ::sdc_facts::set_min_delay {arguments} {
  exception min_delay $arguments
}

proc ::sdc_facts::set_multicycle_path {arguments} {
  exception multicycle_path $arguments
}

# Derates; one without a type applies to cell and net delays
proc ::sdc_facts::set_timing_derate {arguments} {
  lassign [parse $arguments {} {-early -late -rise -fall -clock -data -net_delay -cell_delay -cell_check}] options rest
  set value [number [lindex $rest 0]]
  set objects [names [lrange $rest 1 end] {cells pins nets}]
  if {![llength $objects]} {
    set objects {design}
  }
  set types [sides $options {-cell_delay cell_delay -cell_check cell_check -net_delay net_delay}]
  if {[llength $types] == 3 && ![dict exists $options -cell_check]} {
    set types {cell_delay net_delay}
  }
  foreach object $objects {
    foreach early [sides $options {-early early -late late}] {
      foreach type $types {
        foreach path [sides $options {-clock clock -data data}] {
          foreach rise [sides $options {-rise rise -fall fall}] {
            fact "derate $object $early $type $path $rise" $value
          }
        }
      }
    }
  }
}

# Loads and drivers at the ports
proc ::sdc_facts::set_load {arguments} {
  lassign [parse $arguments {} {-rise -fall -max -min -subtract_pin_load -pin_load -wire_load}] options rest
  set value [number [lindex $rest 0]]
  set kind [expr {[dict exists $options -wire_load] ? "wire" : "pin"}]
  foreach object [names [lrange $rest 1 end] {ports nets}] {
    foreach side [sides $options {-min min -max max}] {
      foreach rise [sides $options {-rise rise -fall fall}] {
        fact "load $object $kind $side $rise" "$value subtract [dict exists $options -subtract_pin_load]"
      }
    }
  }
}

proc ::sdc_facts::set_driving_cell {arguments} {
  set keys {-lib_cell -library -pin -from_pin -input_transition_rise -input_transition_fall -multiply_by}
  lassign [parse $arguments $keys {-rise -fall -min -max -dont_scale -no_design_rule}] options rest
  set cell [option $options -lib_cell]
  set pin [option $options -pin]
  set from [option $options -from_pin]
  set slews [list [number [option $options -input_transition_rise 0]] [number [option $options -input_transition_fall 0]]]
  foreach object [names $rest {ports}] {
    foreach side [sides $options {-min min -max max}] {
      foreach rise [sides $options {-rise rise -fall fall}] {
        fact "driving_cell $object $side $rise" "$cell $pin $from slews {$slews}"
      }
    }
  }
}

proc ::sdc_facts::current_design {arguments} {
}

# Wrap each command so that it is recorded before it runs
set ::sdc_facts::compared {create_clock set_clock_uncertainty set_propagated_clock set_clock_latency
  set_input_delay set_output_delay set_case_analysis set_false_path set_max_delay set_min_delay
  set_multicycle_path set_timing_derate set_load set_driving_cell current_design}
set ::sdc_facts::uncompared {create_generated_clock set_clock_groups set_clock_transition set_clock_sense
  set_sense set_disable_timing set_data_check set_input_transition set_max_transition set_max_capacitance
  set_min_capacitance set_max_fanout set_fanout_load set_port_fanout_number set_drive set_ideal_network
  set_ideal_net set_ideal_latency set_ideal_transition set_clock_gating_check set_min_pulse_width
  set_max_time_borrow set_logic_zero set_logic_one set_logic_dc set_operating_conditions
  set_wire_load_model set_wire_load_mode set_resistance group_path set_max_area
  set_disable_inferred_clock_gating unset_case_analysis unset_path_exceptions unset_input_delay
  unset_output_delay unset_clock_latency unset_clock_uncertainty unset_propagated_clock
  unset_timing_derate delete_clock}
foreach command [concat $::sdc_facts::compared $::sdc_facts::uncompared] {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::sdc_facts::real_$command
  if {$command in $::sdc_facts::compared} {
    set record [list ::sdc_facts::$command]
  } else {
    set record [list lappend ::sdc_facts::loose $command]
  }
  proc ::$command {args} [format {
    %s $args
    uplevel 1 [list %s {*}$args]
  } $record ::sdc_facts::real_$command]
}

# Note every file that the constraints source
rename ::source ::sdc_facts::real_source
proc ::source {args} {
  lappend ::sdc_facts::sourced [lindex $args end]
  uplevel 1 [list ::sdc_facts::real_source {*}$args]
}

# The facts as sorted lines
proc ::sdc_facts::lines {} {
  variable facts
  variable exceptions
  variable loose
  set lines {}
  dict for {key value} $facts {
    lappend lines "$key = $value"
  }
  lappend lines {*}$exceptions
  foreach command [lsort -unique $loose] {
    lappend lines "not compared: $command"
  }
  return [lsort -unique $lines]
}

# Worst setup and hold slack at every endpoint and register input, over
# all corners
proc ::sdc_facts::slacks {} {
  set lines {}
  foreach pin [concat [sta::endpoints] [all_registers -data_pins] [all_outputs]] {
    lappend lines "slack [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
  }
  return [lsort -unique $lines]
}
