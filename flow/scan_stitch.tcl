# Scan chain stitching

set block [ord::get_db_block]
set chain_count 32
set chain_limit 400

proc db_name {inst} {
  return [sta::get_full_name [sta::db_inst_to_sta $inst]]
}

# Trace a clock pin back through buffers, inverters and clock gates to its
# port, counting inversions, so that one chain keeps to one clock and edge
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName]:$inverted"
      }
    }
    set driver {}
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
      }
    }
    if {$driver eq {}} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *inv* $master]} {
      set inverted [expr {1 - $inverted}]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

# Sort the scan flops by supply domain and clock
set fec_group [$block findGroup fec]
array set members {}
set flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set domain [expr {[$inst getGroup] eq $fec_group ? "fec" : "aon"}]
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq "none"} {
    utl::error FLW 920 "No clock port reaches [db_name $inst]."
  }
  lappend members([list $domain $clock]) $inst
  incr flop_count
}

# Give each group chains in proportion to its flops, each within the limit,
# then hand the rest of the 32 ports to the groups with the longest chains
set groups [lsort [array names members]]
array set chains_of {}
set used 0
foreach key $groups {
  set chains_of($key) [expr {int(ceil([llength $members($key)] / double($chain_limit)))}]
  incr used $chains_of($key)
}
if {$used > $chain_count} {
  utl::error FLW 921 "$flop_count scan flops need $used chains of at most $chain_limit."
}
while {$used < $chain_count} {
  set longest {}
  foreach key $groups {
    set length [expr {[llength $members($key)] / double($chains_of($key))}]
    if {$longest eq {} || $length > [lindex $longest 1]} {
      set longest [list $key $length]
    }
  }
  incr chains_of([lindex $longest 0])
  incr used
}

# Cut each group into upright strips of equal count by x; in each strip the
# chain runs down its west half and back up its east half, so that both of
# its ends lie near the scan pins on the north edge
proc by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}
proc by_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}
set chains {}
foreach key $groups {
  set flops [lsort -command by_x $members($key)]
  set count $chains_of($key)
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -decreasing -command by_y [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -command by_y [lrange $strip $half end]]
    lappend chains [list $key [concat $down $up]]
  }
}

# Pair the chains with the scan ports from west to east
proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend ports [list $index [port_x "scan_in\[$index\]"]]
}
set ports [lsort -integer -index 1 $ports]
proc chain_x {chain} {
  return [lindex [[lindex [lindex $chain 1] 0] getLocation] 0]
}
set chains [lsort -command {apply {{a b} {expr {[chain_x $a] - [chain_x $b]}}}} $chains]

# Find the clamp enable, which every FEC output passes
set clamp [sta::sta_to_db_inst [lindex [get_cells u_clamp_word/*] 0]]
set clamp_enable [[$clamp findITerm B] getNet]
set fec_box [lindex [[$block findRegion fec] getBoundaries] 0]

# Link each flop's Q to the next one's scan input
proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $q connect $net
  }
  return $net
}
# Remove the cells that drove a scan output's tie-off and now drive nothing
proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

# Keep the output gates in the top rows of the core, beside the north SRAMs
# and their halos, whose rows are cut
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set gate_width [$gate_master getWidth]
set core [$block getCoreArea]
set gate_y [expr {[$core yMax] - 2 * [$gate_master getHeight]}]
set north_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
  if {[$box yMax] + $margin > $gate_y} {
    lappend north_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
}
proc clear_of_srams {x width keepouts} {
  foreach keepout $keepouts {
    lassign $keepout x0 x1
    if {$x + $width > $x0 && $x < $x1} {
      set x [expr {$x + $width / 2 - $x0 < $x1 - $x - $width / 2 ? $x0 - $width : $x1}]
    }
  }
  return $x
}

# Take the free place on the gates' row nearest a point, clear of the SRAMs
# and of the gates placed before, so that two gates pushed out of one SRAM's
# span do not stack and get legalized far from their ports
set ::row_taken {}
proc row_place {x width keepouts} {
  global row_taken
  set x [clear_of_srams $x $width $keepouts]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$x - $step * $width}] [expr {$x + $step * $width}]] {
      if {[clear_of_srams $candidate $width $keepouts] != $candidate} {
        continue
      }
      set free 1
      foreach taken $row_taken {
        if {$candidate + $width > [lindex $taken 0] && $candidate < [lindex $taken 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend row_taken [list $candidate [expr {$candidate + $width}]]
        return $candidate
      }
    }
  }
  utl::error FLW 924 "No free place on the scan output row near x [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}] um."
}
set output_gates {}

set clamp_master [[ord::get_db] findMaster sg13g2_and2_1]
foreach chain $chains port $ports {
  lassign $chain key flops
  set index [lindex $port 0]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_net_$index"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
  }

  # End an FEC chain through a clamp just outside the region's top edge
  if {[lindex $key 0] eq "fec"} {
    set end [odb::dbInst_create $block $clamp_master "u_clamp_scan_$index"]
    odb::dbStringProperty_create $end supply VDD
    lassign [[lindex $flops end] getLocation] x y
    $end setLocation $x [expr {[$fec_box yMax] + 8000}]
    $end setPlacementStatus PLACED
    [$end findITerm A] connect $net
    [$end findITerm B] connect $clamp_enable
    set net [odb::dbNet_create $block "scan_out_clamped_$index"]
    [$end findITerm X] connect $net
  }

  # Gate the chain's end with test_mode next to its port, so that the port
  # stays 0 in functional mode, where the last flop has no reset
  set gate [odb::dbInst_create $block $gate_master "u_scan_out_gate_$index"]
  odb::dbStringProperty_create $gate supply VDD
  set x [expr {[port_x "scan_out\[$index\]"] - $gate_width / 2}]
  $gate setLocation [row_place $x $gate_width $north_keepouts] $gate_y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  lappend output_gates $gate
  set net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm X] connect $net

  # Take the port off its tie cell and drive it from the chain's end
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  remove_unread $tie_net
  $scan_out connect $net
  puts "Chain $index: [llength $flops] flops, [lindex $key 0] domain, clock [lindex $key 1]"
}
puts "Scan: $flop_count flops in [llength $chains] chains"

# Feed test_mode to the output gates through one buffer for every eight of
# them, west to east. Timing repair passes over test_mode, which the
# constraints hold constant, so the port would otherwise keep all of them
set test_mode [[$block findBTerm test_mode] getNet]
if {$test_mode eq "NULL"} {
  utl::error FLW 923 "The test_mode port has no net."
}
set enable_master [[ord::get_db] findMaster sg13g2_buf_2]
for {set first 0} {$first < [llength $output_gates]} {incr first 8} {
  set group [lrange $output_gates $first [expr {$first + 7}]]
  set index [expr {$first / 8}]
  set buffer [odb::dbInst_create $block $enable_master "u_scan_out_enable_$index"]
  odb::dbStringProperty_create $buffer supply VDD
  set net [odb::dbNet_create $block "scan_out_enable_$index"]
  set sum_x 0
  foreach gate $group {
    incr sum_x [lindex [$gate getLocation] 0]
    [$gate findITerm B] connect $net
  }
  set x [expr {$sum_x / [llength $group]}]
  $buffer setLocation [row_place $x [$enable_master getWidth] $north_keepouts] $gate_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $test_mode
  [$buffer findITerm X] connect $net
}
puts "Scan outputs: [llength $output_gates] gated by test_mode through [expr {([llength $output_gates] + 7) / 8}] buffers"

# Buffer scan_en as a tree: eight flops of a chain to a buffer, then eight
# neighbouring buffers of one domain to one of the next level, in the order
# of a Z curve over their places, until the port drives at most eight
proc z_order {x y} {
  set code 0
  set x [expr {$x / 10000}]
  set y [expr {$y / 10000}]
  for {set bit 0} {$bit < 12} {incr bit} {
    set code [expr {$code | ((($x >> $bit) & 1) << (2 * $bit)) | ((($y >> $bit) & 1) << (2 * $bit + 1))}]
  }
  return $code
}
proc add_buffer {level index master group} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "scan_en_tree_${level}_$index"]
  set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
  set sum_x 0
  set sum_y 0
  foreach node $group {
    set iterm [lindex $node 0]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm X] connect $net
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] [lindex [lindex $group 0] 1] $x $y]
}

# Take down the buffers that timing-driven placement put on scan_en, and
# join every scan enable pin to the port again, so that the tree is built
# from the port and not hung below the placer's own
set scan_en_net [[$block findBTerm scan_en] getNet]
set layout_buffers {}
set nets [list $scan_en_net]
while {[llength $nets] > 0} {
  set next_nets {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst findITerm SCD] ne "NULL"} {
        continue
      }
      if {[odb::dbStringProperty_find $inst supply] ne "NULL" || ![regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
        utl::error FLW 922 "scan_en reaches [$inst getName], which is no buffer added by layout."
      }
      lappend layout_buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next_nets [$output getNet]
        }
      }
    }
  }
  set nets $next_nets
}
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    set sce [$inst findITerm SCE]
    $sce disconnect
    $sce connect $scan_en_net
  }
}
foreach inst $layout_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
set nodes {}
set index 0
foreach chain $chains {
  set domain [lindex [lindex $chain 0] 0]
  set flops [lindex $chain 1]
  for {set first 0} {$first < [llength $flops]} {incr first 8} {
    set group {}
    foreach inst [lrange $flops $first [expr {$first + 7}]] {
      lappend group [list [$inst findITerm SCE] $domain]
    }
    lappend nodes [add_buffer 0 $index sg13g2_buf_2 $group]
    incr index
  }
}
set buffers $index
set level 1
while {[llength $nodes] > 8} {
  set parents {}
  set index 0
  set mixed [expr {[llength [lsearch -all -index 1 $nodes fec]] <= 8 && [llength [lsearch -all -index 1 $nodes aon]] <= 8}]
  foreach domain {fec aon} {
    set domain_nodes [lsearch -all -inline -index 1 $nodes $domain]
    if {$mixed && $domain eq "aon"} {
      set domain_nodes $nodes
    } elseif {$mixed} {
      continue
    }
    if {[llength $domain_nodes] <= 8 && !$mixed} {
      lappend parents {*}$domain_nodes
      continue
    }
    set ordered {}
    foreach node $domain_nodes {
      lappend ordered [list [z_order [lindex $node 2] [lindex $node 3]] $node]
    }
    set ordered [lsort -integer -index 0 $ordered]
    for {set first 0} {$first < [llength $ordered]} {incr first 8} {
      set group {}
      foreach entry [lrange $ordered $first [expr {$first + 7}]] {
        lappend group [lindex $entry 1]
      }
      set master [expr {$level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
      set parent [add_buffer $level $index $master $group]
      if {$mixed} {
        lset parent 1 aon
      }
      lappend parents $parent
      incr index
      incr buffers
    }
  }
  set nodes $parents
  incr level
}
foreach node $nodes {
  [lindex $node 0] connect $scan_en_net
}
puts "Scan enable: [llength $layout_buffers] placement buffers removed, $buffers buffers in $level levels"

# Sort the cells that timing-driven placement added by supply domain
source [file join [file dirname [info script]] domain_fix.tcl]
