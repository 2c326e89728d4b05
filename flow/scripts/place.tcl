# Placement and timing repair

set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# Keep the nets from south pins to the partitions' own pins as they are, from placement on
# Those pins lie on top of each other, and the partition buffers each of them inside.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  foreach pattern $flow(direct_ports) {
    if {[string match $pattern [$bterm getName]]} {
      [$bterm getNet] setDoNotTouch 1
    }
  }
}

# Re-place with the chains in, driven by timing and routability
# With -skip_io the placer drops its timing and routability aims, so a level whose placement is to be
# timed leaves it out; its pins are fixed by then.
set place_options [list -incremental -timing_driven -routability_driven -density $flow(place_density)]
if {!$flow(place_timed)} {
  lappend place_options -skip_io
}
global_placement {*}$place_options

# Keep the long nets on the upper layers, before repair buffers them
# At the top these are the crossbar's wires and the key and configuration fan-out, which the plan
# puts on M6 and M7. Only global routing sees the range; the placement estimate does not.
if {$flow(long_net_layers) ne ""} {
  if {[llength [info procs set_net_layers]] == 0} {
    error "place: long nets need set_net_layers from the router's hooks"
  }
  set dbu [$block getDbUnitsPerMicron]
  set long_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    if {($x1 - $x0 + $y1 - $y0) / double($dbu) > $flow(long_net_length)} {
      lappend long_nets [$net getName]
    }
  }
  set_net_layers $long_nets $flow(long_net_layers)
  puts "place: [llength $long_nets] nets longer than $flow(long_net_length) um on $flow(long_net_layers)"
}

# Buffer the ports and repair slew, load and fanout
# The fanout bound holds for repair only; it gives scan_en and the resets a buffer tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs
set_max_fanout $flow(max_fanout) [current_design]
repair_design
detailed_placement

# Keep the port buffers through setup repair
hold_port_buffers 1

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $flow(setup_margin)
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the supply pins of the cells that repair added
global_connect
