# Place-and-route hooks

# Keep nets within a range of layers in global routing and in the repairs
# The router's own command does it; the buffers that repair puts on such a net take the range over.
proc set_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Build the clock trees with bounds on skew and on the slew at the registers
# The router's tree builder spends skew on data paths unless its own -max_skew bounds it.
proc build_clock_trees {buffers root_buffer max_skew max_slew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew -max_slew $max_slew
}

# Count the opens, dead ends and rings of the wiring
proc count_wiring_faults {} {
  return [check_wiring]
}

# Repair setup and hold on extracted wires, routing and extracting again after each round
# A round that makes timing worse is taken back by the router's own command.
proc repair_routed {rules setup_margin hold_margin rounds} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# Set how hard the repairs of the later steps work
# The router's own effort levels run more rounds of optimization; high takes two to six times as long.
proc set_repair_effort {level} {
  set_effort $level
}

# Extract a routed layout with the given rules, also where its wiring has faults
# The router's extraction otherwise keeps no parasitics at all on a layout with opens or shorts,
# and the final reports of such a layout would have no timing. The faults are counted apart.
proc extract_routed {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# Give each load of these tie outputs its own tie cell, also the pins of blocks under dont_touch
proc repair_tie_loads {tie_pins} {
  foreach pin $tie_pins {
    repair_tie_fanout -dont_touch_loads $pin
  }
}

# Repair slew, load and fanout, also on the nets of ports held by case analysis
# The router's repair otherwise leaves those nets with all their loads, such as a test mode that
# reaches every partition.
proc repair_design_case_ports {} {
  repair_design -case_ports
}
