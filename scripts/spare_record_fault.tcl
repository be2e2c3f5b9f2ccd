# Layout with a spare record applied, for the floorplan check

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

proc fail {text} {
  puts "FAIL: spare record fault: $text"
  exit 1
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Index the layout by the names that the record uses
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [plain_name $inst] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain_name $net] $net
}

proc pin_of {name pin} {
  if {![dict exists $::insts $name]} {
    fail "no instance $name in [file tail $::env(LAYOUT_DEF)]"
  }
  set iterm [[dict get $::insts $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $pin on $name"
  }
  return $iterm
}

proc net_named {name} {
  if {![dict exists $::nets $name]} {
    dict set ::nets $name [odb::dbNet_create $::block $name]
    incr ::created
  }
  return [dict get $::nets $name]
}

# Put a pin on a net, unless it is there already
proc move_pin {iterm name} {
  set net [$iterm getNet]
  if {$net ne "NULL" && [plain_name $net] eq $name} {
    incr ::shown
    return
  }
  [$iterm getInst] setDoNotTouch 0
  if {$net ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [net_named $name]
  incr ::applied
}

# Apply every line that the layout does not show yet
set created 0
set shown 0
set applied 0
set record [open $::env(SPARE_RECORD)]
while {[gets $record line] >= 0} {
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  switch -- [lindex $fields 0] {
    connect {
      lassign $fields - spare pin net
      move_pin [pin_of $spare $pin] $net
    }
    diode {
      lassign $fields - spare net
      move_pin [pin_of $spare A] $net
    }
    rewire {
      lassign $fields - name pin old new
      set iterm [pin_of $name $pin]
      set net [$iterm getNet]
      if {$net ne "NULL" && [plain_name $net] ni [list $old $new]} {
        fail "$name/$pin is on [plain_name $net], neither $old nor $new"
      }
      move_pin $iterm $new
    }
  }
}
close $record
puts "spare record fault: [file tail $::env(SPARE_RECORD)] applied, $applied pins moved, $shown already in place, $created nets made"

# Move one recorded pin to another net when asked
if {[info exists ::env(SPARE_MOVE)] && $::env(SPARE_MOVE) ne ""} {
  lassign $::env(SPARE_MOVE) spare pin net
  if {![dict exists $nets $net]} {
    fail "no net $net to move $spare/$pin to"
  }
  set iterm [pin_of $spare $pin]
  set from [expr {[$iterm getNet] eq "NULL" ? "no net" : [plain_name [$iterm getNet]]}]
  $iterm disconnect
  $iterm connect [dict get $nets $net]
  puts "spare record fault: $spare/$pin moved from $from to $net"
}

write_def $::env(FAULT_DEF)
