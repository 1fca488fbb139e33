# set_display_controls has no effect without the GUI, so save_image takes the
# display options itself
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -width 2400 -display_option {Nets/* false} -display_option {Layers/* false} \
  $::env(IMAGE_FILE)
