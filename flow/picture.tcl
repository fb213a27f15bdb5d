# Picture of a placed level from its DEF
foreach lef [concat $::env(LEFS) $::env(FLOW_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(FLOW_PICTURE)
