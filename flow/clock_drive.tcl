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
