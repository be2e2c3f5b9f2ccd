# Clock trunk of core_clk

set block [ord::get_db_block]
set trunk_cell sg13g2_buf_16
set trunk_step 300.0

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc timer_pin {iterm} {
  set cell [sta::db_inst_to_sta [$iterm getInst]]
  return [get_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
}

# Find the zones around the fence: the west zone, the south channel and the
# east column between the fence and the transmit SRAMs' halos
set core [$block getCoreArea]
set fec [lindex [[$block findRegion fec] getBoundaries] 0]
set fec_x0 [microns [$fec xMin]]
set fec_y0 [microns [$fec yMin]]
set fec_x1 [microns [$fec xMax]]
set fec_y1 [microns [$fec yMax]]
set west_x [expr {([microns [$core xMin]] + $fec_x0) / 2}]
set channel_y [expr {([microns [$core yMin]] + $fec_y0) / 2}]
set sram_x0 [microns [$core xMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match {u_txbuf\\/*} [$inst getName]]} {
    continue
  }
  set left [[$inst getBBox] xMin]
  if {[$inst getHalo] ne "NULL"} {
    set left [expr {$left - [[$inst getHalo] xMin]}]
  }
  set sram_x0 [expr {min($sram_x0, [microns $left])}]
}
if {$sram_x0 >= [microns [$core xMax]]} {
  utl::error FLW 941 "No transmit SRAM bounds the east column."
}
set east_x [expr {($fec_x1 + $sram_x0) / 2}]

# Sort the loads of the clock port: the east zone and the south channel get
# taps of the trunk, the west zone, the root gate and the north strip stay
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set east_loads {}
set south_loads {}
set north_loads {}
set east_y 0.0
set south_x 0.0
set north_x 0.0
set north_y 0.0
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set pin [timer_pin $iterm]
  if {$x > $fec_x1} {
    lappend east_loads $pin
    set east_y [expr {$east_y + $y}]
  } elseif {$y < $fec_y0 && $x > $fec_x0} {
    lappend south_loads $pin
    set south_x [expr {$south_x + $x}]
  } elseif {$y > $fec_y1 && $x > $fec_x0} {
    lappend north_loads $pin
    set north_x [expr {$north_x + $x}]
    set north_y [expr {$north_y + $y}]
  }
}
if {[llength $east_loads] == 0 || [llength $south_loads] == 0} {
  utl::error FLW 940 "core_clk has [llength $east_loads] loads in the east zone and [llength $south_loads] in the south channel."
}
set east_y [expr {$east_y / [llength $east_loads]}]
set south_x [expr {$south_x / [llength $south_loads]}]

# Lay the way: down the west zone from the pin, east along the south channel
# and up the east column to the middle of the east loads, one buffer at most
# every 300 um
set corners [list [list $west_x $port_y] [list $west_x $channel_y] \
               [list $east_x $channel_y] [list $east_x $east_y]]
set points [list [lindex $corners 0]]
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $trunk_step)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
  }
}

# Insert the trunk from its east end back to the pin
set loads $east_loads
set trunk {}
foreach point [lreverse $points] {
  set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $loads -location $point \
                -buffer_name core_clk_trunk -net_name core_clk_trunk]
  set trunk [linsert $trunk 0 $buffer]
  set loads [get_pins -of_objects $buffer -filter "direction == input"]
}

# Feed the south channel from the trunk buffer nearest its loads
set feeder {}
set nearest 1e9
foreach buffer $trunk {
  lassign [[sta::sta_to_db_inst $buffer] getLocation] x y
  if {abs([microns $y] - $channel_y) < 1.0 && abs([microns $x] - $south_x) < $nearest} {
    set nearest [expr {abs([microns $x] - $south_x)}]
    set feeder $buffer
  }
}
set tap [insert_buffer -buffer_cell $trunk_cell -load_pins $south_loads -location [list $south_x $channel_y] \
           -buffer_name core_clk_south -net_name core_clk_south]
set tap_input [[sta::sta_to_db_inst $tap] findITerm A]
set feeder_net [[[sta::sta_to_db_inst $feeder] findITerm X] getNet]
$tap_input disconnect
$tap_input connect $feeder_net

# Give the north strip a tap of its own in the west zone at the strip's
# height, fed from the pin, so that neither of its nets passes the fence.
# Left on the port net with the west zone, its loads pulled a branch of the
# west zone's tree up to the north strip and back
set taps [list $tap]
if {[llength $north_loads] > 0} {
  set north_x $west_x
  set north_y [expr {$north_y / [llength $north_loads]}]
  lappend taps [insert_buffer -buffer_cell $trunk_cell -load_pins $north_loads -location [list $north_x $north_y] \
                  -buffer_name core_clk_north -net_name core_clk_north]
}

# Legalize the trunk, then keep it as laid, so that the tree builder builds
# below it
detailed_placement
foreach buffer [concat $trunk $taps] {
  set_dont_touch $buffer
  lassign [[sta::sta_to_db_inst $buffer] getLocation] x y
  puts [format "Trunk %s at (%.1f, %.1f)" [get_full_name $buffer] [microns $x] [microns $y]]
}
puts "core_clk trunk: [llength $trunk] buffers to [llength $east_loads] east loads, a tap for [llength $south_loads] south loads,\
 a tap for [llength $north_loads] north loads"
