# Stand-alone constraints of one mode read back

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(VIEW_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_DIR)/rtmr_$corner.spef
}
set mode $::env(VIEW_MODE)
set sdc $::env(VIEW_SDC)
puts "Reading [file tail $sdc] alone and comparing it with constraints/rtmr.sdc in $mode mode"

# Read the file as an integrator would, without the sign-off helper
source [file join [file dirname [info script]] sdc_facts.tcl]
read_sdc $sdc
set faults 0
if {[llength $sdc_facts::sourced]} {
  puts "FAULT [file tail $sdc] sources $sdc_facts::sourced"
  incr faults
}
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  puts "FAULT [file tail $sdc] loads the sign-off helper"
  incr faults
}

# Compare each kind of fact with the source's
set stem $::env(VIEW_WORK)/sdc_${mode}_source
proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}
set source_facts [read_lines $stem.facts]
set read_facts [sdc_facts::lines]
set counts [dict create]
foreach line $source_facts {
  dict incr counts [lindex $line 0]
}
foreach line $source_facts {
  dict set in_source $line 1
}
foreach line $read_facts {
  dict set in_read $line 1
}
set missing {}
foreach line $source_facts {
  if {![dict exists $in_read $line]} {
    lappend missing $line
  }
}
set extra {}
foreach line $read_facts {
  if {![dict exists $in_source $line]} {
    lappend extra $line
  }
}
foreach line [lrange $missing 0 9] {
  puts "FAULT missing from [file tail $sdc]: $line"
}
foreach line [lrange $extra 0 9] {
  puts "FAULT not in the source: $line"
}
incr faults [llength $missing]
incr faults [llength $extra]

# A command without a rule, or a name that matches nothing, cannot be judged
foreach line [concat $source_facts $read_facts] {
  if {[string match "not compared:*" $line] || [string match "*unmatched:*" $line]} {
    puts "FAULT cannot compare: $line"
    incr faults
  }
}
set summary [join [lmap {kind count} $counts { list $count $kind }] {, }]
puts "Facts of the source: $summary"
puts "Facts read back: [llength $read_facts], [llength $missing] missing, [llength $extra] added"

# Time the design under both readings and compare every endpoint's slack
set source_slacks [read_lines $stem.slacks]
set read_slacks [sdc_facts::slacks]
set differ 0
foreach expected $source_slacks found $read_slacks {
  if {$expected ne $found} {
    if {$differ < 10} {
      puts "FAULT slack differs: source {$expected}, read back {$found}"
    }
    incr differ
  }
}
incr faults $differ
puts "Slack at [llength $source_slacks] endpoints: $differ differ"

if {$faults} {
  puts "FAIL sdc $mode: $faults differences"
  exit 1
}
puts "PASS sdc $mode"
