# Static drop of each rail at sign-off's instance powers

# Run the script again inside a guard, so that a step that stops still ends
# in a verdict
if {![info exists ::guarded]} {
  set ::guarded 1
  if {[catch {source [info script]} message]} {
    puts "FAIL IR probe: cannot run, $message"
    exit 1
  }
  exit 0
}

# Read the layout and the typical views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYP_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set out $::env(PROBE_DIR)
file mkdir $out

# Take each instance's power from sign-off's table. Every placed instance
# must have a row, or its current would be left out
set table [open $::env(POWER_TABLE)]
gets $table header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  error "$::env(POWER_TABLE) is not an instance power table"
}
set rows 0
set total 0.0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "cannot read line [expr {$rows + 2}] of $::env(POWER_TABLE)"
  }
  lassign $fields name cell internal switching leakage power
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name of the power table is not in the layout"
  }
  if {[info exists seen([$inst getName])]} {
    error "instance $name is listed twice in the power table"
  }
  set_pdnsim_inst_power -inst $name -power $power
  set seen([$inst getName]) 1
  set total [expr {$total + $power}]
  incr rows
}
close $table
set missing 0
foreach inst [$block getInsts] {
  if {![info exists seen([$inst getName])]} {
    incr missing
  }
}
if {$missing > 0} {
  error "$missing instances of the layout have no row in the power table"
}
puts [format "Instance powers: %d rows, %.3f mW" $rows [expr {$total * 1000}]]

# Feed each rail at its taps: a source every 20 um along each tap's centre
# line, at 1.2 V
foreach net_name {VDD VDD_FEC VSS} {
  set sources [open $out/$net_name.vsrc w]
  set bterm [$block findBTerm $net_name]
  set count 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      for {set x [expr {[$box xMin] / 1000.0 + 10}]} {$x < [$box xMax] / 1000.0} {set x [expr {$x + 20}]} {
        puts $sources [format "%.2f, %.2f, 20, 1.2" $x $y]
        incr count
      }
    }
  }
  close $sources
  puts "Sources of $net_name: $count on [llength [$bterm getBPins]] taps"

  # Solve the rail and write its network for the split of the drop
  analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.voltage.csv

  # Report the worst pin. The solver gives a ground rail's pins as a rise
  # above the same 1.2 V that feeds its taps
  set voltages [open $out/$net_name.voltage.csv]
  gets $voltages
  set worst 0.0
  set worst_pin ""
  set pins 0
  while {[gets $voltages line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs(1.2 - [lindex $fields end])}]
    if {$drop > $worst} {
      set worst $drop
      set worst_pin "[lindex $fields 0]/[lindex $fields 1] ([lindex $fields 3], [lindex $fields 4])"
    }
    incr pins
  }
  close $voltages
  if {$pins == 0} {
    error "no pin voltages for $net_name"
  }
  puts [format "Drop of %s: %.2f mV (%.2f%%) at %s, over %d pins" $net_name [expr {$worst * 1000}] \
    [expr {$worst / 0.012}] $worst_pin $pins]
  write_pg_spice -net $net_name -vsrc $out/$net_name.vsrc $out/$net_name.sp
}
puts "IR probe written to $out"
