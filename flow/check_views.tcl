# Hand-off views read back

set failures 0
proc fault {text} {
  incr ::failures
  puts "FAULT $text"
}
proc read_file {path} {
  set file [open $path]
  fconfigure $file -translation binary
  set text [read $file]
  close $file
  return $text
}
set views $::env(VIEW_DIR)
set corners {slow typ fast}
set modes $::env(VIEW_MODES)
set clocks {bc_clk core_clk tck tx_clk}

# Read the final layout beside the abstract
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_lef $views/rtmr.lef
read_def $::env(VIEW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
proc um {value} {
  expr {$value / double($::dbu)}
}
proc rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc inside {rect outer} {
  lassign $rect x0 y0 x1 y1
  lassign $outer a0 b0 a1 b1
  expr {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1}
}
proc overlap {rect other} {
  lassign $rect x0 y0 x1 y1
  lassign $other a0 b0 a1 b1
  expr {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1}
}
proc edge {rect} {
  lassign $rect x0 y0 x1 y1
  set edges {}
  if {$x0 == 0} { lappend edges west }
  if {$x1 == $::width} { lappend edges east }
  if {$y1 == $::height} { lappend edges north }
  if {$y0 == 0} { lappend edges south }
  return [join $edges +]
}

# GDS: the final layout's own, with the SRAM merged in
set gds [read_file $views/rtmr.gds]
set sram RM_IHPSG13_2P_256x16_c2_bm_bist
set top_found [expr {[string first "\x06\x06rtmr" $gds] >= 0}]
set sram_found [expr {[string first "\x06\x06$sram" $gds] >= 0}]
set same_size [expr {[string length $gds] == [file size [file join [file dirname $::env(VIEW_DEF)] rtmr.gds]]}]
unset gds
puts "GDS rtmr.gds: [format %.1f [expr {[file size $views/rtmr.gds] / 1e6}]] MB, top cell rtmr [expr {$top_found ? "found" : "missing"}],\
 $sram [expr {$sram_found ? "merged" : "not merged"}], [expr {$same_size ? "same size as" : "differs from"}] the final layout's"
if {!$top_found || !$sram_found || !$same_size} {
  fault "the GDS is not the final layout merged with the SRAM"
}

# LEF: size, every pin as placed, and the edge that it stands on
set master [[ord::get_db] findMaster rtmr]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fault "the abstract is [um [$master getWidth]] by [um [$master getHeight]] um, the die [um $width] by [um $height] um"
}
set placed [dict create]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend placed [$term getName] "[[$box getTechLayer] getName] [rect $box]"
    }
  }
}
set lef_signals [dict create]
set lef_supplies [dict create]
set taps [dict create]
set edges [dict create]
foreach term [$master getMTerms] {
  set name [$term getName]
  set shapes {}
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes "[[$box getTechLayer] getName] [rect $box]"
    }
  }
  if {![dict exists $placed $name] || [lsort $shapes] ne [lsort [dict get $placed $name]]} {
    fault "pin $name of the abstract is not as placed in the layout"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    dict set lef_supplies $name [$term getSigType]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ne "TopMetal2" || $y1 != $height} {
        fault "supply pin $name has a shape on $layer at y [um $y0] to [um $y1], not a TopMetal2 tap at the north edge"
      }
      dict lappend taps $name [lrange $shape 1 end]
    }
  } else {
    dict set lef_signals $name [string tolower [$term getIoType]]
    dict incr edges [lsort -unique [lmap shape $shapes { edge [lrange $shape 1 end] }]]
  }
}
foreach name [dict keys $placed] {
  if {![dict exists $lef_signals $name] && ![dict exists $lef_supplies $name]} {
    fault "pin $name of the layout is missing from the abstract"
  }
}
set tap_counts [lmap rail {VDD VDD_FEC VSS} { expr {[dict exists $taps $rail] ? [llength [dict get $taps $rail]] : 0} }]
if {$tap_counts ne {4 4 6}} {
  fault "the abstract has $tap_counts taps of VDD, VDD_FEC and VSS, where 4, 4 and 6 are planned"
}

# LEF obstructions: Metal1 to TopMetal1 over the whole block, and TopMetal2
# over every shape of the block but its taps
set blocked [dict create]
foreach box [$master getObstructions] {
  dict lappend blocked [[$box getTechLayer] getName] [rect $box]
}
set whole [list 0 0 $width $height]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach layer $layers {
  set covered 0
  if {[dict exists $blocked $layer]} {
    foreach obstruction [dict get $blocked $layer] {
      if {[inside $whole $obstruction]} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    fault "$layer is not obstructed over the whole block"
  }
}
set tap_shapes [concat {*}[dict values $taps]]
set top_shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
            lassign [rect $shape] x0 y0 x1 y1
            lappend top_shapes [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend top_shapes [rect $box]
      }
    }
  }
}
set top_obstructions [expr {[dict exists $blocked TopMetal2] ? [dict get $blocked TopMetal2] : {}}]
set open_shapes 0
set strap_count 0
foreach shape [lsort -unique $top_shapes] {
  set on_tap 0
  foreach tap $tap_shapes {
    if {[inside $shape $tap]} {
      set on_tap 1
    }
  }
  if {$on_tap} {
    continue
  }
  incr strap_count
  set covered 0
  foreach obstruction $top_obstructions {
    if {[inside $shape $obstruction]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    incr open_shapes
    if {$open_shapes <= 5} {
      fault "TopMetal2 shape [lmap value $shape { um $value }] of the block is not obstructed"
    }
  }
}
foreach obstruction $top_obstructions {
  foreach tap $tap_shapes {
    if {[overlap $obstruction $tap]} {
      fault "a TopMetal2 obstruction at [lmap value $obstruction { um $value }] covers a tap"
    }
  }
  set holds 0
  foreach shape $top_shapes {
    if {[inside $shape $obstruction]} {
      set holds 1
      break
    }
  }
  if {!$holds} {
    fault "a TopMetal2 obstruction at [lmap value $obstruction { um $value }] covers no shape of the block"
  }
}
set signal_top [exec awk {/^NETS /,/^END NETS/ { if (/TopMetal2/) count++ } END { print count + 0 }} $::env(VIEW_DEF)]
if {$signal_top} {
  fault "$signal_top signal wires of the layout run on TopMetal2, which the abstract leaves open"
}
set edge_text [join [lmap {side count} $edges { list $side $count }] {, }]
puts "LEF rtmr.lef: [um $width] by [um $height] um, [dict size $lef_signals] signal pins as placed\
 ($edge_text), taps VDD [lindex $tap_counts 0], VDD_FEC [lindex $tap_counts 1], VSS [lindex $tap_counts 2] on TopMetal2,\
 [join $layers {, }] obstructed over the block, TopMetal2 over $strap_count grid shapes in [llength $top_obstructions] rectangles"

# Pin table: the abstract's size, and every pin and tap with its shapes,
# equal to the table from which the floorplan and the grid placed them
set table_size {}
set table_shapes {}
set table [open $::env(VIEW_PIN_TABLE)]
while {[gets $table line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string match #* [lindex $fields 0]]} {
    continue
  }
  if {[lindex $fields 0] eq "SIZE" && [llength $fields] == 4} {
    set table_size [list [expr {round([lindex $fields 1] * $dbu)}] [expr {round([lindex $fields 3] * $dbu)}]]
  } elseif {[llength $fields] == 7 && [lindex $fields 2] eq "RECT"} {
    lassign $fields name layer rect x0 y0 x1 y1
    lappend table_shapes "$name $layer [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]"
  } elseif {[llength $fields] != 3 || [lindex $fields 1] ni {DIRECTION USE}} {
    fault "unparsed line in [file tail $::env(VIEW_PIN_TABLE)]: $line"
  }
}
close $table
set lef_shapes {}
foreach term [$master getMTerms] {
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      lappend lef_shapes "[$term getName] [[$box getTechLayer] getName] [rect $box]"
    }
  }
}
set lef_size [list [$master getWidth] [$master getHeight]]
if {$table_size ne $lef_size} {
  fault "the abstract is [join [lmap value $lef_size { um $value }] { by }] um, the pin table [join [lmap value $table_size { um $value }] { by }] um"
}
set table_shapes [lsort -unique $table_shapes]
set lef_shapes [lsort -unique $lef_shapes]
set missing [lmap shape $table_shapes { expr {$shape in $lef_shapes ? [continue] : $shape} }]
set extra [lmap shape $lef_shapes { expr {$shape in $table_shapes ? [continue] : $shape} }]
foreach shape [lrange $missing 0 4] {
  fault "pin shape of the table missing from the abstract: $shape"
}
foreach shape [lrange $extra 0 4] {
  fault "pin shape of the abstract not in the table: $shape"
}
if {[llength $table_shapes] == 0 || [llength $missing] || [llength $extra]} {
  fault "the abstract's pins differ from [file tail $::env(VIEW_PIN_TABLE)]: [llength $missing] shapes missing, [llength $extra] new"
}
puts "Pin table [file tail $::env(VIEW_PIN_TABLE)]: [llength $table_shapes] shapes of pins and taps and the size\
 [join [lmap value $table_size { um $value }] { by }] um against the abstract's [llength $lef_shapes] and\
 [join [lmap value $lef_size { um $value }] { by }] um"

# Count the layout's routed signal nets now, because linking the model's
# wrapper below replaces them. The extraction writes no net without a wire,
# such as an unread input that only its pin holds
set net_count 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr net_count
  }
}

# Liberty: the same pins as the abstract, and an arc at every pin but those
# that the fec mode holds or the design leaves unread: scan_en and
# test_mode under case analysis, scan_out gated by test_mode, and the
# register port's write data above bit 15
set no_arcs_expected {^(scan_en|test_mode|scan_out\[\d+\]|reg_wdata\[(1[6-9]|2\d|3[01])\])$}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/rtmr_$corner.lib
}
foreach corner $corners {
  set cell [get_lib_cells rtmr_$corner/rtmr]
  set pins [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[llength [get_lib_pins -quiet rtmr_$corner/rtmr/$name\[*\]]]} {
      continue
    }
    dict set pins $name [get_property $pin direction]
  }
  set with_arcs [dict create]
  set arcs 0
  foreach arc [$cell timing_arc_sets] {
    incr arcs
    dict set with_arcs [[$arc from] name] 1
    dict set with_arcs [[$arc to] name] 1
  }
  set without {}
  dict for {name direction} $pins {
    if {![dict exists $lef_signals $name]} {
      fault "rtmr_$corner has pin $name, which the abstract lacks"
    } elseif {[dict get $lef_signals $name] ne $direction} {
      fault "rtmr_$corner has $name as $direction, the abstract as [dict get $lef_signals $name]"
    }
    if {![dict exists $with_arcs $name]} {
      lappend without $name
      if {![regexp $no_arcs_expected $name]} {
        fault "rtmr_$corner has no arc at $name"
      }
    }
  }
  foreach name [dict keys $lef_signals] {
    if {![dict exists $pins $name]} {
      fault "rtmr_$corner lacks pin $name of the abstract"
    }
  }
  puts "Liberty rtmr_$corner.lib: [dict size $pins] pins against [dict size $lef_signals] in the abstract, $arcs arc sets,\
 [llength $without] pins without an arc (scan_out, scan_en, test_mode, reg_wdata\[31:16\])"
}

# Time the transmit clock-to-output through an instance of the model
set data_width [llength [get_lib_pins rtmr_slow/rtmr/tx_data*]]
set top $::env(VIEW_WORK)/views_top.v
set file [open $top w]
puts $file "module views_top (input clk, output \[[expr {$data_width - 1}]:0\] data);"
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
}

# The faster corners must give a shorter clock-to-output, which a model
# written with the slow corner loaded does not
foreach corner {typ fast} {
  if {[info exists delay($corner)] && [info exists delay(slow)] && $delay($corner) >= $delay(slow) - 0.001} {
    fault [format "rtmr_%s clock-to-output %.3f ns is not below the slow corner's %.3f ns" $corner $delay($corner) $delay(slow)]
  }
}
if {[array size delay] == 3} {
  puts [format "Liberty clock-to-output tx_clk to tx_data\[0\] with 20 fF: %.3f ns slow, %.3f ns typical, %.3f ns fast" \
    $delay(slow) $delay(typ) $delay(fast)]
}

# Netlist: the same ports as the abstract, and scan chains stitched from
# scan_in to scan_out
set ports [dict create]
set cells [dict create]
set pin_nets [dict create]
set loads [dict create]
set outputs {X Y Q Q_N GCLK L_HI L_LO}
set file [open $views/rtmr.v]
set statement ""
while {[gets $file line] >= 0} {
  append statement $line " "
  if {[string first ";" $line] < 0} {
    continue
  }
  set words [regexp -all -inline {\S+} $statement]
  set kind [lindex $words 0]
  if {$kind in {input output inout}} {
    if {[regexp {^\[(\d+):(\d+)\]$} [lindex $words 1] -> high low]} {
      set name [string trimright [lindex $words 2] {;}]
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" $kind
      }
    } else {
      dict set ports [string trimright [lindex $words 1] {;}] $kind
    }
  } elseif {[regexp {^(sg13g2_\w+|RM_\w+)$} $kind]} {
    set instance [lindex $words 1]
    dict set cells $instance $kind
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $statement] {
      dict set pin_nets $instance $pin $net
      if {$pin ni $outputs && ![string match {[AB]_DOUT*} $pin]} {
        dict lappend loads $net [list $instance $pin]
      }
    }
  }
  set statement ""
}
close $file
foreach name [dict keys $ports] {
  if {![dict exists $lef_signals $name]} {
    fault "the netlist has port $name, which the abstract lacks"
  } elseif {[dict get $lef_signals $name] ne [dict get $ports $name]} {
    fault "the netlist has $name as [dict get $ports $name], the abstract as [dict get $lef_signals $name]"
  }
}
foreach name [dict keys $lef_signals] {
  if {![dict exists $ports $name]} {
    fault "the netlist lacks port $name of the abstract"
  }
}

# Follow a net through buffers and inverters to the scan inputs and the
# scan_out ports that it reaches. An AND gate passes only toward a port,
# since test_mode gates each chain's end
proc reach {start} {
  set found {}
  set queue [list [list $start 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gated
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[regexp {^scan_out\[\d+\]$} $net]} {
      lappend found [list port $net]
    }
    if {![dict exists $::loads $net]} {
      continue
    }
    foreach load [dict get $::loads $net] {
      lassign $load instance pin
      set cell [dict get $::cells $instance]
      # Skip a gate whose output is open, as those that a metal fix bypasses
      set output [expr {[string match sg13g2_inv* $cell] ? "Y" : "X"}]
      if {[regexp {^sg13g2_(buf|dlygate|dlyhold|inv|and2)} $cell] && ![dict exists $::pin_nets $instance $output]} {
        continue
      }
      if {!$gated && [string match sg13g2_sdf* $cell] && $pin eq "SCD"} {
        lappend found [list flop $instance]
      } elseif {[regexp {^sg13g2_(buf|dlygate|dlyhold)} $cell] && $pin eq "A"} {
        lappend queue [list [dict get $::pin_nets $instance X] $gated]
      } elseif {[string match sg13g2_inv* $cell] && $pin eq "A"} {
        lappend queue [list [dict get $::pin_nets $instance Y] $gated]
      } elseif {[string match sg13g2_and2* $cell] && $pin in {A B}} {
        lappend queue [list [dict get $::pin_nets $instance X] 1]
      }
    }
  }
  return $found
}

# Walk every chain from its scan input
set scan_flops [llength [lsearch -all -glob [dict values $cells] sg13g2_sdf*]]
set chained [dict create]
set chain_count 0
set longest 0
foreach name [lsort -dictionary [dict keys $ports]] {
  if {![regexp {^scan_in\[(\d+)\]$} $name -> index]} {
    continue
  }
  incr chain_count
  set length 0
  set found [reach $name]
  while 1 {
    set flops [lsearch -all -inline -index 0 $found flop]
    set ends [lsearch -all -inline -index 0 $found port]
    if {[llength $flops] == 1 && ![llength $ends]} {
      set flop [lindex $flops 0 1]
      if {[dict exists $chained $flop]} {
        fault "scan flop $flop is reached twice, from chain $index"
        break
      }
      dict set chained $flop 1
      incr length
      set found [reach [dict get $pin_nets $flop Q]]
    } elseif {![llength $flops] && $ends eq [list [list port "scan_out\[$index\]"]]} {
      break
    } else {
      fault "chain $index ends after $length flops at [lmap item $found { join $item { } }]"
      break
    }
  }
  set longest [expr {max($longest, $length)}]
}
if {$chain_count != 32} {
  fault "the netlist has $chain_count scan inputs, where 32 chains are planned"
}
if {[dict size $chained] != $scan_flops} {
  fault "[expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flops are in no chain"
}
puts "Netlist rtmr.v: [dict size $ports] ports against [dict size $lef_signals] in the abstract, $chain_count chains from scan_in to scan_out\
 through [dict size $chained] of $scan_flops scan flops, longest $longest"

# UPF: the abstract's supply pins, each with the function that the UPF gives it
set upf [read_file $views/rtmr.upf]
set upf_ports [lmap {- name} [regexp -all -inline -line {^create_supply_port (\S+)} $upf] { set name }]
set functions [dict create]
foreach {- function net} [regexp -all -inline {\-function \{(power|ground) (\S+)\}} $upf] {
  dict set functions $net [dict get {power POWER ground GROUND} $function]
}
if {[lsort $upf_ports] ne [lsort [dict keys $lef_supplies]]} {
  fault "the UPF's supply ports are [lsort $upf_ports], the abstract's supply pins [lsort [dict keys $lef_supplies]]"
}
dict for {name use} $lef_supplies {
  if {![dict exists $functions $name] || [dict get $functions $name] ne $use} {
    fault "supply pin $name is $use in the abstract but not in the UPF's supply sets"
  }
}
set fec_cells [llength [lsearch -all -glob [dict keys $cells] {\\u_fec/*}]]
set isolation [regexp -line {^set_isolation (\S+)} $upf -> strategy]
if {!$isolation} {
  fault "the UPF has no isolation strategy for the FEC domain's outputs"
}
puts "UPF rtmr.upf: supply ports [lsort $upf_ports] against the abstract's [lsort [dict keys $lef_supplies]],\
 FEC domain u_fec with $fec_cells cells in the netlist, clamps by [expr {$isolation ? $strategy : "none"}]"

# SPEF: every routed net of the layout at each corner, the same wires with
# the corner's capacitance unit
foreach corner $corners {
  set path $views/rtmr_$corner.spef
  set file [open $path]
  set header [read $file 2000]
  close $file
  set unit [expr {[regexp {\*C_UNIT (\S+) PF} $header -> value] ? $value : "none"}]
  if {$unit != $::env(VIEW_CAPACITANCE_$corner)} {
    fault "rtmr_$corner.spef has a capacitance unit of $unit PF, not $::env(VIEW_CAPACITANCE_$corner)"
  }
  set nets [exec grep -c {^\*D_NET} $path]
  if {$nets != $net_count} {
    fault "rtmr_$corner.spef holds $nets nets, the layout $net_count routed signal nets"
  }
  set differs "the reference"
  if {$corner ne "typ"} {
    set differs "rtmr_typ.spef but for that unit"
    catch {exec diff $views/rtmr_typ.spef $path} differences
    set lines [split $differences \n]
    set expected [list 12c12 "< *C_UNIT $::env(VIEW_CAPACITANCE_typ) PF" --- "> *C_UNIT $unit PF" {child process exited abnormally}]
    if {$lines ne $expected} {
      fault "rtmr_$corner.spef differs from rtmr_typ.spef in more than its capacitance unit: [lrange $lines 0 3]"
      set differs "rtmr_typ.spef with other differences"
    }
  }
  puts "SPEF rtmr_$corner.spef: $nets nets, capacitance unit $unit PF, wires as $differs"
}

# SDC: each mode's file stands alone, and gives every port the delays that
# the source constraints gave it with the sign-off helper
foreach mode $modes {
  set path $views/rtmr_$mode.sdc
  set text [string map [list "\\\n" " "] [read_file $path]]
  set alone "stands alone"
  if {[regexp -line {^\s*(source|set MODE|if |proc ).*$} $text match] || [regexp -line {^.*at_mean_arrival.*$} $text match]} {
    fault "rtmr_$mode.sdc does not stand alone: it holds '[string trim $match]'"
    set alone "does not stand alone"
  }
  set delays [dict create]
  set given [dict create]
  set bounded {}
  foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} $line \
        -> kind value clock side port]} {
      dict set delays "$kind $port $clock $side" [format %.6f $value]
      dict incr given "$kind $port"
    } elseif {[string match "set_max_delay *" $line] && ![string match "*get_clocks*" $line]} {
      foreach {- port} [regexp -all -inline {get_ports \{(\S+)\}} $line] {
        lappend bounded $port
      }
    }
  }

  # Compare with the delays recorded from the source
  set source [dict create]
  foreach line [split [read_file $::env(VIEW_WORK)/sdc_${mode}_source.facts] \n] {
    if {[regexp {^(input|output)_delay port:(\S+) clock:(\S+) rise (min|max) (rise|fall) = (\S+) } $line -> kind port clock side edge value]} {
      dict set source "$kind $port $clock $side" $value
    }
  }
  set wrong 0
  dict for {key value} $source {
    set found missing
    if {[dict exists $delays $key]} {
      set found [dict get $delays $key]
    }
    if {$found ne $value} {
      incr wrong
      if {$wrong <= 5} {
        fault "rtmr_$mode.sdc: [lrange $key 0 1] on [lindex $key 2] [lindex $key 3] is $found, the source's $value"
      }
    }
  }
  dict for {key value} $delays {
    if {![dict exists $source $key]} {
      incr wrong
      if {$wrong <= 5} {
        fault "rtmr_$mode.sdc: [lrange $key 0 1] on [lindex $key 2] [lindex $key 3] is $value, which the source does not give"
      }
    }
  }

  # Every port but the clocks needs a delay, or a bound from a port that only
  # a synchronizer reads
  set open {}
  dict for {name direction} $lef_signals {
    if {$name in $clocks} {
      continue
    }
    set kind [expr {$direction eq "input" ? "input" : "output"}]
    set sides [expr {[dict exists $given "$kind $name"] ? [dict get $given "$kind $name"] : 0}]
    if {$sides < 2 && $name ni $bounded} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    fault "rtmr_$mode.sdc leaves [llength $open] ports without a delay: [lrange $open 0 9]"
  }
  set inputs [llength [lsearch -all [dict keys $given] {input *}]]
  set outputs [llength [lsearch -all [dict keys $given] {output *}]]
  puts "SDC rtmr_$mode.sdc: $alone, delays at $inputs inputs and $outputs outputs as the source gives them\
 ($wrong differ), [llength [lsort -unique $bounded]] asynchronous inputs bounded"
}

# IR: sign-off's report of each rail within the limit stated beside it
set drop [read_file $views/ir/drop.txt]
if {![regexp {2% at 1.25 times that power, which is (\S+)% at that power} $drop -> limit] || abs($limit * 1.25 - 2.0) > 1e-9 ||
    ![regexp {from the first data word on\s+tx_data to the last on rx_data} $drop]} {
  fault "ir/drop.txt does not state the sustained window and the specification's 2% at 1.25 times its power beside its limit"
  set limit 0
}
set figures {}
foreach rail {VDD VDD_FEC VSS} {
  set log [read_file $views/ir/$rail.log]
  if {![regexp {Percentage drop\s*:\s*(\S+) %} $log -> percent] || ![regexp -line "^$rail\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)\\s" $drop -> stated]} {
    fault "the IR report of $rail is missing or unread"
    continue
  }
  if {abs($percent - $stated) > 0.005 || $percent > $limit} {
    fault "$rail drops $percent% in sign-off's report, $stated% in ir/drop.txt, against $limit%"
  }
  lappend figures "$rail $percent%"
}
set report [read_file $views/ir/report.json]
set layout_hash [lindex [exec sha256sum $::env(VIEW_DEF)] 0]
if {![regexp {"[^"]*rtmr\.def":\s*"([0-9a-f]+)"} $report -> judged] || $judged ne $layout_hash} {
  fault "the sign-off run of the IR reports judged another layout than [file tail $::env(VIEW_DEF)]"
}
if {![regexp {"ir":\s*\{\s*"status":\s*"(\w+)"} $report -> status] || $status ne "pass"} {
  fault "sign-off's ir check did not pass in the run of the IR reports"
}
puts "IR ir/drop.txt: [join $figures {, }] under sustained traffic, against $limit%, which is the specification's 2% at 1.25 times that power"

# Supply trace: the project's trace of every rail, with its cut counts
set trace [string trim [read_file $views/supply_trace.txt]]
set verdict [lindex [split $trace \n] end]
if {![string match "PASS supply trace:*" $verdict]} {
  fault "the supply trace did not pass: $verdict"
}
puts "Supply trace supply_trace.txt: $verdict"

if {$failures} {
  puts "FAIL views: $failures faults"
  exit 1
}
puts "PASS views"
