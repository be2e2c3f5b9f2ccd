# Bad input for the clock report: one SRAM port clocked late

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Find the buffer that drives port B's clock pins of the first delay SRAM
set name {u_fec\/u_lane0\/u_delay\/u_ram\/u_macro}
set macro [$block findInst $name]
if {$macro eq "NULL"} {
  puts "FAIL: SRAM clock fault: no [string map {\\ ""} $name] in [file tail $::env(LAYOUT_DEF)]"
  exit 1
}
set net [[$macro findITerm B_CLK] getNet]
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
  puts "FAIL: SRAM clock fault: the clock pins of port B are not driven by a buffer"
  exit 1
}

# Swap it for a delay cell. Its pins stand elsewhere, so the routed wires of
# its output net are taken off, which leaves that net unrouted rather than
# open for the extraction
set master [[$driver getMaster] getName]
$driver setDoNotTouch 0
$driver swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
odb::dbWire_destroy [$net getWire]
puts "SRAM clock fault: [string map {\\ ""} [$driver getName]] ($master) driving [string map {\\ ""} $name] port B\
 swapped for sg13g2_dlygate4sd3_1, net [$net getName] unrouted"
write_def $::env(FAULT_DEF)
