# Partition views for the top

set views $::env(VIEWS)
file mkdir $views

# Write the abstract, or the timing view of the one corner loaded
# A routed partition is timed on its extracted wires, a placed one on estimates.
if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
} else {
  if {[info exists ::env(SPEF_PREFIX)]} {
    read_spef -corner $corners $::env(SPEF_PREFIX)_$corners.spef
  } else {
    set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
    estimate_parasitics -placement
  }
  write_timing_model -corner $corners -library_name ${level}_$corners $views/${level}_$corners.lib
}
