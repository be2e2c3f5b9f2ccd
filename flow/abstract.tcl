# Abstract of the final layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Obstruct each layer in use over the whole block, around the pins
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "Wrote $::env(VIEW_LEF)"
