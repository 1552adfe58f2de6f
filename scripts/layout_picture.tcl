source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# The upper signal layers and the supply mesh hide the macros and cells, so only M1 to M5 are drawn,
# and neither are fill and decap cells.
set options {}
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
  lappend options [list Layers/$layer false]
}
lappend options {{Instances/Physical/Fill cell} false}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(PICTURE)
