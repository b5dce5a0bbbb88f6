# Picture of a layout from its DEF, named by PICTURE_DEF, PICTURE_PNG and
# PICTURE_LEFS, PICTURE_WIDTH pixels wide (1400 if not given)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal routing on M4 to M7 over the cells and macros, without the lower
# layers and the top straps, which would cover everything at this size
set options {}
foreach layer {M1 M2 M3 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
save_image -width $width {*}$options $::env(PICTURE_PNG)
