# Routed layout picture

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/settings_$level.tcl

# Read the views and the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flow(vt_list) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $flow(macros) {
  read_lef $platform/lef/$macro.lef
}
foreach block $flow(blocks) {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}
read_def $::env(PICTURE_DEF)

# Draw the signal and clock wires over the whole die
# The supply straps and the filler cells would cover the wires at this size, so they are left out.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_OUT)
