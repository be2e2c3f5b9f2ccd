# SRAM clocks laid early

# The SRAM's read takes 5.14 ns of the 6.4 ns period at the slow corner, so
# each SRAM clock net of core_clk and tx_clk is fed from higher up its tree,
# to reach the macro's clock pins the offset ahead of the registers that its
# data outputs drive. Each net gets a new buffer beside its pins, whose input
# is tried on each tree net above and kept where the pins come nearest to
# the target, and which is then sized. The back-channel queues run on
# bc_clk's 80 ns and keep their tree's arrival
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset_target 0.4
set offset_cell sg13g2_buf_8
set fanout_limit 8
set reach 400
set far_reach 1500
set window 0.4
set tries 8
set halo [expr {20 * $dbu}]

proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 5 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $line -> clock late]} {
      return $late
    }
  }
  return ""
}

proc timer_pin {iterm} {
  return [get_pins -of_objects [sta::db_inst_to_sta [$iterm getInst]] -filter "name == [[$iterm getMTerm] getName]"]
}

proc mean_arrival {iterms} {
  set values {}
  foreach iterm $iterms {
    set value [late_arrival [timer_pin $iterm]]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock pins of a port and the clock pins of the registers its data feeds
proc port_pins {inst port} {
  set clock_pins {}
  foreach name [list ${port}_CLK ${port}_BIST_CLK] {
    lappend clock_pins [$inst findITerm $name]
  }
  set register_clocks {}
  foreach iterm [$inst getITerms] {
    if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {$load ne $iterm && $clock ne "NULL"} {
        lappend register_clocks $clock
      }
    }
  }
  return [list $clock_pins $register_clocks]
}

set moved 0
set report {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match {u_bc\\/*} [$inst getName]]} {
    continue
  }
  foreach port {A B} {
    lassign [port_pins $inst $port] clock_pins register_clocks
    # The tree builder may hang a port's two clock pins on different leaves.
    # Join them on the functional pin's net, which the new buffer then drives
    set net [[lindex $clock_pins 0] getNet]
    foreach pin [lrange $clock_pins 1 end] {
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
        puts "SRAM clock [$inst getName] ${port}: [[$pin getMTerm] getName] joined to [$net getName]"
      }
    }
    if {[llength $register_clocks] == 0} {
      utl::error FLW 971 "[$inst getName] port $port drives no read register."
    }
    set reference [mean_arrival $register_clocks]
    set before [late_arrival [timer_pin [lindex $clock_pins 0]]]
    set target [expr {$reference - $offset_target}]

    # Candidates: the nets of the same gated tree, from the clock gate's or
    # the port's net down through buffers and inverter pairs and never past
    # another gate, whose driving buffer stands within 400 um of the pins, or
    # 1,500 um for one of drive 8 or more, and arrives early enough. The
    # FEC tree's upper levels stand at the region's middle, up to 1,000 um
    # from the delay SRAMs. The gate's or the port's own net is none: a
    # long branch on the FEC root gate's output slowed the whole FEC tree by
    # 1.1 ns
    set pin_box [[lindex $clock_pins 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set source $net
    set inverted 0
    while {1} {
      set driver [net_driver $source]
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inverted [expr {$inverted ^ [regexp {_inv_} [[[$driver getInst] getMaster] getName]]}]
      set source [[[$driver getInst] findITerm A] getNet]
    }
    set candidates {}
    set walk [list [list $source $inverted]]
    while {[llength $walk] > 0} {
      lassign [lindex $walk 0] walk_net walk_inverted
      set walk [lrange $walk 1 end]
      foreach load [$walk_net getITerms] {
        set load_inst [$load getInst]
        if {[$load isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$load_inst getMaster] getName]]} {
          continue
        }
        set output [$load_inst findITerm [expr {[regexp {_inv_} [[$load_inst getMaster] getName]] ? "Y" : "X"}]]
        set output_net [$output getNet]
        if {$output_net eq "NULL" || $output_net eq $net} {
          continue
        }
        set output_inverted [expr {$walk_inverted ^ [regexp {_inv_} [[$load_inst getMaster] getName]]}]
        lappend walk [list $output_net $output_inverted]
        lassign [$load_inst getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
        regexp {_([0-9]+)$} [[$load_inst getMaster] getName] -> drive
        set in_reach [expr {$distance <= $reach || ($distance <= $far_reach && $drive >= 8)}]
        if {$output_inverted == $inverted && $in_reach && ![string match sram_clock* [$load_inst getName]] &&
            [llength [$output_net getITerms]] <= $fanout_limit} {
          set arrival [late_arrival [timer_pin $output]]
          if {$arrival ne "" && $arrival < $target && $arrival > $target - $window} {
            lappend candidates [list $output_net $distance]
          }
        }
      }
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$tries - 1}]]

    # Insert a buffer beside the pins, in the channel past the halo
    set pin_box [[lindex $clock_pins 0] getBBox]
    set box [$inst getBBox]
    set x [expr {[$pin_box xMin] / double($dbu)}]
    if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
      set y [expr {([$box yMin] - $halo) / double($dbu) - 12}]
    } else {
      set y [expr {([$box yMax] + $halo) / double($dbu) + 8}]
    }
    set pins {}
    foreach pin $clock_pins {
      lappend pins [timer_pin $pin]
    }
    set buffer [insert_buffer -buffer_cell $offset_cell -load_pins $pins -location [list $x $y] \
                  -buffer_name sram_clock -net_name sram_clock]
    set buffer_inst [sta::sta_to_db_inst $buffer]
    set input [$buffer_inst findITerm A]
    set own_net [$input getNet]

    # Try the buffer on each net with room under the fanout limit and keep the
    # one that brings the pins nearest to the target, the present net included
    set best ""
    foreach candidate [concat [list [list $own_net {}]] $candidates] {
      set candidate_net [lindex $candidate 0]
      if {$candidate_net ne $own_net && [llength [$candidate_net getITerms]] > $fanout_limit} {
        continue
      }
      $input disconnect
      $input connect $candidate_net
      estimate_parasitics -placement
      set arrival [late_arrival [timer_pin [lindex $clock_pins 0]]]
      if {$arrival eq ""} {
        continue
      }
      set error [expr {abs($arrival - $target)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $candidate_net $error]
      }
    }
    $input disconnect
    $input connect [lindex $best 0]
    if {[lindex $best 0] ne $own_net} {
      incr moved
    }

    # Then size the buffer to come nearer still
    set best_master [$buffer_inst getMaster]
    set best_error [lindex $best 1]
    foreach size {16 4 2} {
      $buffer_inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
      estimate_parasitics -placement
      set arrival [late_arrival [timer_pin [lindex $clock_pins 0]]]
      if {$arrival ne "" && abs($arrival - $target) < $best_error} {
        set best_error [expr {abs($arrival - $target)}]
        set best_master [$buffer_inst getMaster]
      }
    }
    $buffer_inst swapMaster $best_master
    set_dont_touch $buffer
    estimate_parasitics -placement
    set after [late_arrival [timer_pin [lindex $clock_pins 0]]]
    lappend report [format "%s %s: registers %.3f ns, pins %.3f ns before, %.3f ns after, offset %.3f ns" \
                      [$inst getName] $port $reference $before $after [expr {$reference - $after}]]
  }
}
detailed_placement
estimate_parasitics -placement
foreach line $report {
  puts "SRAM clock $line"
}
puts "SRAM clocks: $moved nets fed from higher up their trees, target offset $offset_target ns at the slow corner"
