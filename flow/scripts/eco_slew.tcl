# Split the routed nets whose loads are over the slew limit or late on paths short of setup

# On the routed top a few dozen nets in the crowded strip reach 340 to 620 ps of slew at SS at their
# far loads, from strong drivers, because their routes cross 150 um and more on thin layers, and on
# the paths that miss setup single wires of 150 to 170 um took 50 to 90 ps, where the estimate that
# set the repeaters' spacing had far less. Each such net gets a buffer halfway between its driver and
# the centroid of those loads, and those loads move to the buffer. Only they move, so the others keep
# their timing. A wire's delay falls with the square of its length, so each half takes about a
# quarter (run record Counter requests across the top).
extract_routed $platform/rcx_patterns.rules
set slew_spef $::env(STAGE_OUT)_slew.spef
write_spef $slew_spef
foreach corner $corners {
  read_spef -corner $corner $slew_spef
}
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# the load pins over the limit, from the timer's own report
# The test ports' trees are read with their case analysis lifted as well, since the timer passes over
# a net held at a constant and sign-off limits its slew all the same: on one routed top a BUFx2 drove
# a partition's scan_en pin and 14 scan enables, 36 fF, at 280 ps against the pin's 263 ps.
set slew_report $::env(STAGE_OUT)_slew.rpt
report_check_types -max_slew -violators > $slew_report
if {[llength $flow(case_port_trees)] > 0} {
  unset_case_analysis [get_ports $flow(case_port_trees)]
  report_check_types -max_slew -violators >> $slew_report
  read_sdc $::env(SDC_FILE)
}
set over_pins {}
set in [open $slew_report]
while {[gets $in line] >= 0} {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    lappend over_pins $pin_name
  } elseif {[regexp {VIOLATED} $line]} {
    error "eco slew: line not read: $line"
  }
}
close $in

# the loads whose wire alone takes more than the level's bound, on the worst path to each end short
# of setup
set late_pins 0
if {[info exists flow(eco_split_wire)]} {
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $flow(eco_split_slack)] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input"
          && [get_property [lindex $previous 0] direction] eq "output"
          && $arrival - [lindex $previous 1] > $flow(eco_split_wire)} {
        lappend over_pins [get_full_name $pin]
        incr late_pins
      }
      set previous [list $pin $arrival]
    }
  }
}
puts "eco slew: [llength $over_pins] loads to move, $late_pins of them late on paths short of setup"

# group them by net, loads only
global_route -start_incremental
set loads_of [dict create]
foreach pin_name [lsort -unique $over_pins] {
  set pin [get_pins [string map {"[" "\\[" "]" "\\]"} $pin_name]]
  if {[llength $pin] != 1} {
    error "eco slew: pin $pin_name not found"
  }
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend loads_of [[$iterm getNet] getName] $pin
}

set slew_added {}
set slew_touched {}
dict for {net_name pins} $loads_of {
  set net [$block findNet $net_name]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    puts "eco slew: $net_name has no driver inside the level, left as it is"
    continue
  }
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $pins]
  set dbu [$block getDbUnitsPerMicron]
  set mid_x [expr {($driver_x + $sum_x / double($count)) / 2.0 / $dbu}]
  set mid_y [expr {($driver_y + $sum_y / double($count)) / 2.0 / $dbu}]
  lappend slew_touched $net_name
  set buffer [insert_buffer -buffer_cell $flow(eco_slew_cell) -load_pins $pins -location [list $mid_x $mid_y] \
    -buffer_name eco_slew -net_name eco_slew_net]
  if {[catch {set buffer_name [get_name $buffer]}]} {
    set buffer_name [$buffer getName]
  }
  lappend slew_added $buffer_name
  lappend slew_touched [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
  puts [format "eco slew: %s split at (%.1f, %.1f) um for %d loads" $net_name $mid_x $mid_y $count]
}

# place the buffers with the others locked, and route the changed nets again
if {[llength $slew_added] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $slew_added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $slew_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[llength $slew_added] > 0} {
  lassign [split $flow(signal_layers) -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
puts "eco slew: [llength $slew_added] buffers added, [llength [lsort -unique $slew_touched]] nets routed again"
