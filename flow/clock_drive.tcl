# Clock cells sized again after legalization

# Upsize the tree's small buffers and inverters whose nets the legalizer
# stretched. The tree builder sizes each cell for where it put it, and a cell
# placed over an SRAM or in the FEC region lands at the nearest legal site,
# up to 440 um from its loads, with a drive meant for a short net
set block [ord::get_db_block]
set db [ord::get_db]
set stretch_limit 150.0
set resized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] ||
      ![regexp {^(sg13g2_(buf|inv))_([0-9]+)$} [[$inst getMaster] getName] -> family kind size] || $size >= 8} {
    continue
  }
  set net [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
  set box [$net getTermBBox]
  set length [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
  if {$length > ($size <= 2 ? $stretch_limit : 2 * $stretch_limit)} {
    $inst swapMaster [$db findMaster ${family}_8]
    incr resized
  }
}
detailed_placement
puts "Clock cells upsized for nets stretched by legalization: $resized"

# Drive the FEC root gate's output from a strong buffer just inside the
# region beside it. The gate has a single drive strength, and the tree
# builder put the FEC tree's first cell at the middle of its sinks, so the
# gate drove 190 fF through a 1.2 ns slew and the whole FEC tree came 1.1 ns
# after the always-on one at the slow corner
set root_gate [$block findInst u_fec_root_gate/u_cell]
set root_output [$root_gate findITerm GCLK]
set root_loads {}
foreach iterm [[$root_output getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads [get_pins -of_objects [sta::db_inst_to_sta [$iterm getInst]] -filter "name == [[$iterm getMTerm] getName]"]
  }
}
set fec_edge [lindex [[$block findRegion fec] getBoundaries] 0]
lassign [$root_gate getLocation] gate_x gate_y
set root_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $root_loads \
                   -location [list [expr {[$fec_edge xMin] / double([$block getDbUnitsPerMicron]) + 10}] \
                                   [expr {$gate_y / double([$block getDbUnitsPerMicron])}]] \
                   -buffer_name fec_root_drive -net_name fec_root_drive]
set_dont_touch $root_buffer
detailed_placement
puts "FEC root gate: [llength $root_loads] loads behind [get_full_name $root_buffer]"
