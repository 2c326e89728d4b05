# Well taps and end caps

# Cut the rows around the macros and drop the pieces that are too short for a tap
tapcell -distance $flow(tap_distance) \
  -tapcell_master $flow(tap_cell) \
  -endcap_master $flow(tap_cell) \
  -halo_width_x $flow(macro_halo) \
  -halo_width_y $flow(macro_halo)
