# Picture of a layout from its DEF, named by PICTURE_DEF, PICTURE_PNG and PICTURE_LEFS
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 1400 $::env(PICTURE_PNG)
