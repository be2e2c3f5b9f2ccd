# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and the fence without the supply straps, which hide them
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
# On a routed design, draw the signal and clock wires and leave out the
# supply nets and the fill cells instead
if {[info exists ::env(PICTURE_WIRES)]} {
  set options {}
  foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $control false]
  }
}
set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE_FILE)

# Draw the placement density of a placed design as a heat map beside it
if {![info exists ::env(PICTURE_WIRES)]} {
  save_image -width $width {*}$options -display_option {{Heat Maps/Placement Density} true} \
    [file rootname $::env(PICTURE_FILE)]_density.png
}
