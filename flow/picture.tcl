# Picture of a level, from its DEF
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The detailed view draws cells that are smaller than a pixel.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option [list "Misc/Detailed view" true] \
  $::env(PICTURE_FILE)
