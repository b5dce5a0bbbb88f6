# Picture of a layout from its DEF, named by PICTURE_DEF, PICTURE_PNG and
# PICTURE_LEFS, PICTURE_WIDTH pixels wide (1400 if not given)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, with the grid's top straps and the pins
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
save_image -width $width {*}$options $::env(PICTURE_PNG)
