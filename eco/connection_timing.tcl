# New connections of the ECO timed

proc report {text} {
  puts "eco2: $text"
}

read_db $::env(ECO2_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the layout at the slow corner
foreach lib $::env(ECO2_SLOW_LIBS) {
  read_liberty $lib
}
read_sdc [file join $::env(ECO2_FINAL_DIR) rtmr.sdc]
set_propagated_clock [all_clocks]
read_spef [file join $::env(ECO2_FINAL_DIR) rtmr_slow.spef]

# Each pin that the record moved, from the driver of its new net
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  return [list $rise $fall]
}

set table [open [file join $::env(ECO2_FINAL_DIR) connections.txt] w]
puts $table "New connections of the ECO at the slow corner, from its routed and extracted layout"
puts $table ""
puts $table [format "%-40s %-54s %9s %9s %9s %8s" driver load "distance" "net wire" "wire" "slew"]
puts $table [format "%-40s %-54s %9s %9s %9s %8s" "" "" "um" "um" "ps" "ps"]
set record [open $::env(ECO2_RECORD)]
set count 0
set worst 0.0
while {[gets $record line] >= 0} {
  set words [split $line]
  switch [lindex $words 0] {
    connect {
      lassign $words - cell pin name
    }
    rewire {
      lassign $words - cell pin - name
    }
    default {
      continue
    }
  }
  set iterm [[$block findInst $cell] findITerm $pin]
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL"} {
    puts "FAIL: eco2: $name has no driver"
    exit 1
  }
  set from "[string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
  set to "$cell/$pin"
  lassign [pin_centre $driver] x0 y0
  lassign [pin_centre $iterm] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set length [expr {[$net getWire] eq "NULL" ? 0.0 : [[$net getWire] getLength] / double($dbu)}]
  lassign [arrival [get_pins $from]] driver_rise driver_fall
  lassign [arrival [get_pins $to]] load_rise load_fall
  set delay [expr {1000 * max($load_rise - $driver_rise, $load_fall - $driver_fall)}]
  set slew [expr {1000 * max([get_property [get_pins $to] slew_max_rise], [get_property [get_pins $to] slew_max_fall])}]
  set worst [expr {max($worst, $delay)}]
  puts $table [format "%-40s %-54s %9.1f %9.1f %9.1f %8.1f" $from $to $distance $length $delay $slew]
  incr count
}
close $record
close $table
report "timed $count new connections at the slow corner, wire delay at most [format %.1f $worst] ps,\
 written to connections.txt"

# Report the loads that the new connections put beyond the libraries'
# limits, which the map, not the stage, decides
sta::redirect_string_begin
report_check_types -max_fanout -max_slew -max_capacitance -violators
set violators [string trim [sta::redirect_string_end]]
if {$violators eq ""} {
  report "no fanout, slew or capacitance beyond its limit at the slow corner"
} else {
  puts $violators
  report "fanout, slew or capacitance beyond a limit at the slow corner, listed above"
}
