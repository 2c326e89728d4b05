# Placement and timing repair

set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# Re-place with the chains in, driven by timing and routability
global_placement -incremental -timing_driven -routability_driven -density $flow(place_density) -skip_io

# Keep the nets from south pins to the partitions' own pins as they are
# Those pins lie on top of each other, and the partition buffers each of them inside.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  foreach pattern $flow(direct_ports) {
    if {[string match $pattern [$bterm getName]]} {
      [$bterm getNet] setDoNotTouch 1
    }
  }
}

# Buffer the ports and repair slew, load and fanout
# The fanout bound holds for repair only; it gives scan_en and the resets a buffer tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs
set_max_fanout $flow(max_fanout) [current_design]
repair_design
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $flow(setup_margin)
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the supply pins of the cells that repair added
global_connect
