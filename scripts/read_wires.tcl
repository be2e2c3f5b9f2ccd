# Wires of each corner, as sign-off extracts them

# Read each corner's file for that corner only, since each carries its own
# capacitance unit. Return the routed nets that took no wires from the files.
# The reader keeps a net that a file lacks as it was, without a word, and
# counts the first corner only, but the three files come from one extraction
proc read_wires {folder corners} {
  foreach corner $corners {
    set path [file join $folder rtmr_$corner.spef]
    set file [open $path]
    set head [read $file 2000]
    close $file
    if {![regexp {\*C_UNIT ([0-9.]+) PF} $head -> unit]} {
      error "$path has no capacitance unit in pF"
    }
    read_spef -corner $corner $path
    puts "Wires of the $corner corner from [file tail $path], capacitance unit $unit pF"
  }

  # Check each unannotated driver for routed metal
  set block [ord::get_db_block]
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set slash [string last / $name]
    if {$slash > 0 && [string index $name [expr {$slash - 1}]] ne "\\"} {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    } else {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend missing [$net getName]
    }
  }
  return $missing
}
