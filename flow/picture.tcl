# Runs in the open-source OpenROAD, which draws offscreen from a DEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set wires [info exists ::env(PICTURE_WIRES)]
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] \
  $::env(IMAGE_FILE)
