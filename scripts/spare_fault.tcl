# Bad input for the floorplan check: one FEC spare on VDD

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Move the supply pin of the first FEC spare gate to VDD
set aon [$block findNet VDD]
foreach inst [$block getInsts] {
  if {![string match {u_fec\\/*spare_g*_nand2_*} [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  set pin [$inst findITerm VDD]
  $pin disconnect
  $pin connect $aon
  puts "spare fault: [string map {\\ ""} [$inst getName]]/VDD moved from VDD_FEC to VDD"
  write_def $::env(FAULT_DEF)
  exit 0
}
puts "FAIL: spare fault: no FEC spare gate in [file tail $::env(LAYOUT_DEF)]"
exit 1
