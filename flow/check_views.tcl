# Hand-off views read back

set failures 0
proc fault {text} {
  incr ::failures
  puts "FAULT $text"
}
set corners {slow typ fast}
set views $::env(VIEW_DIR)

# Read the abstract, and count its pins and the supply pins' layers
read_lef $::env(TECH_LEF)
read_lef $views/rtmr.lef
set master [[ord::get_db] findMaster rtmr]
set signal_pins 0
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signal_pins
    continue
  }
  set layers {}
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  puts "LEF supply pin $name [$term getSigType] on $layers"
  if {$layers ne "TopMetal2"} {
    fault "supply pin $name is on $layers, not TopMetal2 alone"
  }
  lappend supplies $name
}
puts "LEF rtmr: [expr {[$master getWidth] / 1000.0}] by [expr {[$master getHeight] / 1000.0}] um,\
 $signal_pins signal pins, supplies [lsort $supplies]"
if {[lsort $supplies] ne {VDD VDD_FEC VSS}} {
  fault "the abstract's supply pins are [lsort $supplies], not VDD VDD_FEC VSS"
}
set obstructions [llength [$master getObstructions]]
if {$obstructions == 0} {
  fault "the abstract has no obstructions"
}

# Read each timing model as a corner of its own
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/rtmr_$corner.lib
}
foreach corner $corners {
  set cell [get_lib_cells rtmr_$corner/rtmr]
  set pins [llength [get_lib_pins -of_objects $cell]]
  set arcs 0
  set shown "none"
  foreach arc [$cell timing_arc_sets] {
    incr arcs
    if {[[$arc to] name] eq "tx_data\[0\]"} {
      set shown "[[$arc from] name] to [[$arc to] name] ([$arc role])"
    }
  }
  puts "Liberty rtmr_$corner: $pins pins, $arcs arc sets, arc $shown"
  if {$shown eq "none"} {
    fault "rtmr_$corner has no arc to tx_data\[0\]"
  }
  if {$pins != $signal_pins} {
    fault "rtmr_$corner has $pins pins where the abstract has $signal_pins"
  }
}

# Time the transmit clock-to-output through an instance of the model
set width [llength [get_lib_pins rtmr_slow/rtmr/tx_data*]]
set top $::env(VIEW_WORK)/views_top.v
set file [open $top w]
puts $file "module views_top (input clk, output \[[expr {$width - 1}]:0\] data);"
puts $file "  rtmr block (.tx_clk(clk), .tx_data(data));"
puts $file "endmodule"
close $file
read_verilog $top
link_design views_top
create_clock -name tx_clk -period 10 [get_ports clk]
set_output_delay 0 -clock tx_clk [get_ports data*]
set_load 0.020 [get_ports data*]
foreach corner $corners {
  set path [lindex [find_timing_paths -corner $corner -path_delay max -to [get_ports {data[0]}]] 0]
  if {$path eq ""} {
    fault "rtmr_$corner has no arc from tx_clk to tx_data\[0\]"
    continue
  }
  set delay($corner) [expr {10.0 - [get_property $path slack]}]
  puts [format "Clock-to-output tx_clk to tx_data\[0\] at %s: %.3f ns" $corner $delay($corner)]
}

# The faster corners must give a shorter clock-to-output, which a model
# written with the slow corner loaded does not
foreach corner {typ fast} {
  if {[info exists delay($corner)] && [info exists delay(slow)] && $delay($corner) >= $delay(slow) - 0.001} {
    fault [format "rtmr_%s clock-to-output %.3f ns is not below the slow corner's %.3f ns" $corner $delay($corner) $delay(slow)]
  }
}

if {$failures} {
  puts "FAIL views: $failures faults"
  exit 1
}
puts "PASS views"
