# Picture of a checkpoint, drawn by OpenROAD from its DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# At this width the viewer leaves out the cells unless the detailed view is on.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
