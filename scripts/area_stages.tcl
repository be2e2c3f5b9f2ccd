# Cells of a saved layout stage

# Write each cell's name, master and area, one line each
read_db $::env(STAGE_DB)
set out [open $::env(CELL_FILE) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  puts $out "[$inst getName]\t[$master getName]\t$area"
  incr count
}
close $out
puts "[file tail $::env(STAGE_DB)]: $count cells written"
