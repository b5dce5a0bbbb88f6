# Floorplan picture of a layout from its DEF, named by PICTURE_DEF,
# PICTURE_PNG and PICTURE_LEFS, PICTURE_WIDTH pixels wide (1400 if not given)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# M1 alone, so that the rows of standard cells show as one area between the
# macros and their halos, and the routing above stays out of the way
set options {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
  lappend options -display_option [list "Layers/$layer" false]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
save_image -width $width {*}$options $::env(PICTURE_PNG)
