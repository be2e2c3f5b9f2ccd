# Hold margin at the SRAMs

# The SRAMs' hold times are long, up to 0.85 ns at the address, so a small
# gap between estimated and extracted wires leaves their inputs short of hold
# at the fast corner. Ask the repairs for 0.1 ns more at the SRAMs than
# elsewhere, in every mode, by a hold uncertainty on their clock pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [sta::db_inst_to_sta $inst]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match *_CLK $name]} {
      lappend sram_clock_pins [get_pins -of_objects $cell -filter "name == $name"]
    }
  }
}
foreach mode [list flow shift] {
  set_mode $mode
  set_clock_uncertainty -hold 0.15 $sram_clock_pins
}
set_mode flow
puts "SRAM hold margin: [llength $sram_clock_pins] clock pins"
