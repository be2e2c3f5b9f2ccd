# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Leave out the TAP with its reset synchronizer, the first stage of every
# synchronizer, the flops that catch the core and tx resets, the power
# controller and the FEC clock enable beside the root gate, so that shifting
# never moves the clamps, the FEC reset, the FEC clock or the supply switch
# and never samples an asynchronous input
set excluded_patterns {u_tap/* u_tck_rst/* */stage1* u_regs/status_core_caught* u_regs/tx_reset_caught* u_power_ctrl/* fec_clk_en*}

# Map each flop to its scan twin, which adds the SCD and SCE pins
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 910 "The scan_en port has no net."
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [sta::get_full_name [sta::db_inst_to_sta $inst]]
  set skip 0
  foreach pattern $excluded_patterns {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  # Build the scan flop beside the old one and move every connection over
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] scan_swap_tmp]
  lassign [$inst getLocation] x y
  $twin setOrient [$inst getOrient]
  $twin setLocation $x $y
  $twin setPlacementStatus [$inst getPlacementStatus]
  set group [$inst getGroup]
  set supply [odb::dbStringProperty_find $inst supply]
  if {$supply ne "NULL"} {
    odb::dbStringProperty_create $twin supply [$supply getValue]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_en
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  $twin rename $inst_name
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept left out of the chains"
