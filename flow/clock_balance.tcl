# core_clk balanced across the trunk and the FEC root gate

# The tree builder balances each side of a clock gate alone, and does not
# see far enough down the hand-laid trunk: the west zone and north strip,
# fed from the pin, came out up to 0.3 ns earlier than the south channel
# and east column behind the trunk, and the FEC side up to 0.26 ns earlier
# than the always-on side. Delay the pin's other loads until the two halves
# of the always-on side meet within 50 ps, then the FEC root gate's clock
# until the FEC registers meet the always-on side. The FEC side must start
# early enough for that, so the root gate takes its clock from the pin
set ::balance_cell sg13g2_buf_4
set balance_limit 0.05
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fec_box [lindex [[$block findRegion fec] getBoundaries] 0]

proc core_clk_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 5 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $line -> late]} {
      return $late
    }
  }
  return ""
}

# Mean arrivals of the FEC registers, of the always-on registers fed from
# the pin (west zone and north strip) and of those behind the trunk
proc group_means {} {
  upvar fec_box fec_box
  set groups [dict create fec {} near {} far {}]
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set value [core_clk_arrival $pin]
    if {$value eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[string match {u_fec\\/*} [$inst getName]]} {
      dict lappend groups fec $value
    } elseif {$x < [$fec_box xMin] || $y > [$fec_box yMax]} {
      dict lappend groups near $value
    } else {
      dict lappend groups far $value
    }
  }
  set means {}
  foreach name {fec near far} {
    set values [dict get $groups $name]
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend means [llength $values]
  }
  return $means
}

# Delay buffers are held only once both loops are done, since a second
# round puts its buffer ahead of the first
set ::balance_buffers {}
proc delay_loads {pins location} {
  set buffer [insert_buffer -buffer_cell $::balance_cell -load_pins $pins -location $location \
                -buffer_name core_clk_delay -net_name core_clk_delay]
  lappend ::balance_buffers $buffer
  estimate_parasitics -placement
}

# Feed the FEC root gate from the pin through a buffer of its own, so that
# delaying the west zone's tree does not delay the FEC side with it. The
# tree builder hung the gate on a leaf of that tree, three levels down
set root_pin [get_pins u_fec_root_gate/u_cell/CLK]
set root_inst [sta::sta_to_db_inst [get_cells u_fec_root_gate/u_cell]]
lassign [$root_inst getLocation] root_x root_y
set root_place [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
set root_feed [insert_buffer -buffer_cell $::balance_cell -load_pins $root_pin -location $root_place \
                 -buffer_name core_clk_root -net_name core_clk_root]
set feed_input [[sta::sta_to_db_inst $root_feed] findITerm A]
$feed_input disconnect
$feed_input connect [[$block findBTerm core_clk] getNet]
set_dont_touch $root_feed
estimate_parasitics -placement

# Delay the pin's loads other than the trunk and the root gate's feed
proc port_loads {} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match core_clk_trunk* [$inst getName]] &&
        ![string match core_clk_root* [$inst getName]]} {
      lappend loads [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == [[$iterm getMTerm] getName]"]
    }
  }
  return $loads
}
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_place [list [expr {[$port_box xMax] / double($dbu) + 20}] [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]
set added 0
for {set round 0} {$round < 12} {incr round} {
  lassign [group_means] fec_mean fec_count near_mean near_count far_mean far_count
  puts [format "core_clk balance: FEC %.3f ns (%d), west and north %.3f ns (%d), behind the trunk %.3f ns (%d), %d buffers" \
          $fec_mean $fec_count $near_mean $near_count $far_mean $far_count $added]
  if {$far_mean - $near_mean < $balance_limit} {
    break
  }
  delay_loads [port_loads] $port_place
  incr added
}

# Delay the FEC root gate's clock
for {set round 0} {$round < 12} {incr round} {
  lassign [group_means] fec_mean fec_count near_mean near_count far_mean far_count
  set always_on_mean [expr {($near_mean * $near_count + $far_mean * $far_count) / ($near_count + $far_count)}]
  puts [format "core_clk balance: FEC %.3f ns, always-on %.3f ns, %d buffers" $fec_mean $always_on_mean $added]
  if {$always_on_mean - $fec_mean < $balance_limit} {
    break
  }
  delay_loads $root_pin $root_place
  incr added
}
foreach buffer $::balance_buffers {
  set_dont_touch $buffer
}
detailed_placement
estimate_parasitics -placement
