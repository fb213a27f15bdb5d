# Picture of a placed level from its DEF
foreach lef [concat $::env(LEFS) $::env(FLOW_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set width 1600
if {[info exists ::env(FLOW_PICTURE_WIDTH)]} {
  set width $::env(FLOW_PICTURE_WIDTH)
}
save_image -width $width -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(FLOW_PICTURE)
