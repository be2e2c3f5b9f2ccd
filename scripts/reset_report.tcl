# Reset trees of the retimer's layout

# Run the script again inside a guard, so that a step that stops still ends
# in a verdict
if {![info exists ::guarded]} {
  set ::guarded 1
  if {[catch {source [info script]} message]} {
    puts "FAIL reset report: cannot run, $message"
    exit 1
  }
  exit 0
}

set started [clock seconds]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set failures {}

proc fault {text} {
  lappend ::failures $text
  puts "FAULT $text"
}

# Functional FEC mode with the clocks through their trees
set MODE fec
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]

# Wires of every corner from sign-off's extraction
source [file join [file dirname [info script]] read_wires.tcl]
set missing [read_wires $::env(WIRES_DIR) $corners]
if {[llength $missing] > 0} {
  fault "[llength $missing] routed nets have no wires in the extraction, such as [lrange $missing 0 3]"
}

# The roots: the core reset behind its synchronizer's test-mode choice, and
# the FEC reset at the root buffer beside the power controller's choice
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set roots {}
set stage2 [$block findInst {u_core_rst\/stage2$_DFF_PN0_}]
if {$stage2 eq "NULL"} {
  fault "no core reset synchronizer"
} else {
  foreach iterm [[[$stage2 findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm CLK] eq "NULL" && ![regexp {_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend roots core [output_net $inst]
    }
  }
}
set fec_root [$block findInst fec_reset_root_t_0]
if {$fec_root eq "NULL"} {
  fault "no FEC reset root buffer fec_reset_root_t_0"
} else {
  lappend roots fec [[$fec_root findITerm A] getNet]
}

# Walk a tree from its root through buffers, counting buffers by level, and
# collect the pins it ends on
proc walk {net} {
  set levels {}
  set loads {}
  set ::tree_buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    set buffers 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          incr buffers
          lappend ::tree_buffers $inst
          lappend next [output_net $inst]
        } else {
          lappend loads $iterm
        }
      }
    }
    if {$buffers > 0} {
      lappend levels $buffers
    }
    set nets $next
  }
  return [list $levels $loads]
}

# Latest arrival of the reset's release at a pin, for one corner
proc release_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 5 $pin}
  set number {-?[0-9]+\.[0-9]+}
  set found {}
  foreach line [split $text \n] {
    if {[regexp "r ($number):($number)" $line -> early late]} {
      lappend found $early $late
    }
  }
  return $found
}

# Worst slack of the checks at a set of pins, from the timer's report
proc worst_check {pins corner delay} {
  with_output_to_variable text {report_checks -scene $corner -path_delay $delay -to $pins -format end -digits 4}
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set rows {}
foreach {tree net} $roots {
  if {$net eq "NULL"} {
    fault "the $tree reset has no root net"
    continue
  }
  lassign [walk $net] levels loads
  set reset_pins {}
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      set cell [sta::db_inst_to_sta [$iterm getInst]]
      lappend reset_pins [get_pins -of_objects $cell -filter "name == RESET_B"]
    }
  }
  if {[llength $reset_pins] == 0} {
    fault "the $tree reset reaches no reset pin"
    continue
  }
  set buffers [tcl::mathop::+ {*}$levels]

  # Every buffer is one that the tree script laid, at the size it laid:
  # sg13g2_buf_2 at the loads and sg13g2_buf_8 above them
  set foreign {}
  foreach inst $::tree_buffers {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(u_fec/)?(core|fec)_reset_[a-z0-9_]+$} $name]} {
      lappend foreign "$name ($master)"
    } elseif {$master ne ([regexp {_0_[0-9]+$} $name] ? "sg13g2_buf_2" : "sg13g2_buf_8")} {
      lappend foreign "$name resized to $master"
    }
  }
  if {[llength $foreign] > 0} {
    fault "the $tree reset holds [llength $foreign] buffers other than those laid, such as [lrange $foreign 0 3]"
  }
  puts [format "%s reset: root net %s, %d loads (%d reset pins), %d buffers in %d levels (%s from the root)" $tree \
          [$net getName] [llength $loads] [llength $reset_pins] $buffers [llength $levels] [join $levels {, }]]
  foreach corner $corners {
    set earliest ""
    set latest ""
    foreach pin $reset_pins {
      foreach value [release_arrival $pin $corner] {
        if {$earliest eq "" || $value < $earliest} {
          set earliest $value
        }
        if {$latest eq "" || $value > $latest} {
          set latest $value
        }
      }
    }
    if {$earliest eq ""} {
      fault "the $tree reset has no arrival at the $corner corner"
      continue
    }
    set recovery [worst_check $reset_pins $corner max]
    set removal [worst_check $reset_pins $corner min]
    if {$recovery eq "" || $removal eq ""} {
      fault "no recovery or removal check on the $tree reset at the $corner corner"
      continue
    }
    lappend rows [list $tree $corner [llength $levels] $buffers $earliest $latest [expr {$latest - $earliest}] $recovery $removal]
    if {$recovery < 0 || $removal < 0} {
      fault [format "%s reset at %s: recovery %.3f ns, removal %.3f ns" $tree $corner $recovery $removal]
    }
  }
}

# Table of the trees
puts ""
puts [format "%-5s %-6s %6s %8s %10s %10s %8s %10s %9s" tree corner levels buffers "first ns" "last ns" spread recovery removal]
foreach row $rows {
  puts [format "%-5s %-6s %6d %8d %10.3f %10.3f %8.3f %10.3f %9.3f" {*}$row]
}
puts ""

set seconds [expr {[clock seconds] - $started}]
if {[llength $rows] == 6 && [llength $failures] == 0} {
  puts "PASS reset report: [llength $rows] rows, $seconds s"
  exit 0
}
puts "FAIL reset report: [llength $rows] rows of 6, [llength $failures] faults, $seconds s"
exit 1
