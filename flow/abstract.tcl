# Abstract of the final layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Obstruct each layer in use over the whole block
set lef $::env(VIEW_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# Collect the supply taps on TopMetal2
set taps {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Collect the other TopMetal2 shapes: the grid's straps and the top plates
# of its vias. Signal routing stops at TopMetal1
proc inside {rect outer} {
  lassign $rect x0 y0 x1 y1
  lassign $outer a0 b0 a1 b1
  expr {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1}
}
proc on_tap {rect} {
  foreach tap $::taps {
    if {[inside $rect $tap]} {
      return 1
    }
  }
  return 0
}
set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set rects {}
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
            lappend rects [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
              [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach rect $rects {
        if {![on_tap $rect]} {
          lappend shapes $rect
        }
      }
    }
  }
}

# Keep only the shapes that no other shape holds
set shapes [lsort -unique $shapes]
set kept {}
foreach rect $shapes {
  set held 0
  foreach other $shapes {
    if {$other ne $rect && [inside $rect $other]} {
      set held 1
      break
    }
  }
  if {!$held} {
    lappend kept $rect
  }
}

# Replace the whole-block TopMetal2 obstruction with those shapes, so that
# the chip can run its own TopMetal2 over the rest of the block
set file [open $lef]
set text [read $file]
close $file
set lines {}
foreach rect $kept {
  lappend lines "     RECT  [join [lmap value $rect { expr {$value / double($dbu)} }] { }] ;"
}
set pattern {(\n    LAYER TopMetal2 ;\n)     RECT [^\n]*\n}
if {![regsub $pattern $text "\\1[join $lines \n]\n" text]} {
  puts "Error: $lef has no TopMetal2 obstruction to replace"
  exit 1
}
set file [open $lef w]
puts -nonewline $file $text
close $file
puts "Wrote $lef: TopMetal2 obstructed by [llength $kept] shapes beside [llength $taps] taps"
