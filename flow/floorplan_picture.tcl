# Floorplan picture data

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_DATA) w]

proc microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Write the die and the core
puts $out "die [microns [$block getDieArea]]"
puts $out "core [microns [$block getCoreArea]]"

# Write each region with its type
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "region [$region getName] [$region getRegionType] [microns $box]"
  }
}
puts "Regions: [llength [$block getRegions]]"

# Write the macros with their master, and each standard cell with the
# supply net of its power pin; fill cells are left out
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [string map {\\ ""} [$inst getName]] [$master getName] [microns [$inst getBBox]]"
    dict incr counts macro
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set supply none
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set supply [[$iterm getNet] getName]
      break
    }
  }
  puts $out "cell $supply [microns [$inst getBBox]]"
  dict incr counts $supply
}
puts "Instances by supply: $counts"

# Write the box of each spare group
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {/spare_g([0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $spares $group]} {
    dict set spares $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  lassign [dict get $spares $group] x0 y0 x1 y1
  dict set spares $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
dict for {group box} $spares {
  puts $out "spare $group [join [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]]"
}
puts "Spare groups: [dict size $spares]"

# Write the signal pins by name and the supply pins by net
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
  set name [expr {$kind eq "supply" ? [[$bterm getNet] getName] : [$bterm getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "$kind $name [microns $box]"
      dict incr counts $kind
    }
  }
}
puts "Pin shapes: [dict get $counts pin] signal, [dict get $counts supply] supply"
close $out
