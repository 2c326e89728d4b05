# Global routing and timing repair on its wires

set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# Free the cells that the level bars only up to placement
# The repairs from the clock tree on may then use them; the global route's slew repair chooses among the same cells.
if {[info exists flow(late_dont_use)]} {
  foreach pattern $flow(dont_use) {
    if {$pattern ni $flow(late_dont_use)} {
      unset_dont_use [get_lib_cells */$pattern]
    }
  }
  set_dont_use $flow(late_dont_use)
  set flow(dont_use) $flow(late_dont_use)
}
set reports $::env(REPORTS)
file mkdir $reports

# Route on the level's layers, with each layer's capacity cut for the detailed router
foreach {layers share} $flow(route_adjustments) {
  set_global_routing_layer_adjustment $layers $share
}
set route_options [list -congestion_report_file $reports/global_route_congestion.rpt -verbose]
if {$flow(route_allow_congestion)} {
  lappend route_options -allow_congestion
}
global_route {*}$route_options

# Time the route's wires, or the placement's where the level's settings ask
set route_estimate -global_routing
if {[info exists flow(route_estimate)]} {
  set route_estimate $flow(route_estimate)
}
estimate_parasitics $route_estimate
puts "global route: before repair, setup worst slack and total negative slack, then hold worst slack"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Set the repairs' effort
if {[llength [info procs set_repair_effort]] == 0} {
  error "the repair effort needs set_repair_effort from the router's hooks"
}
set_repair_effort $flow(repair_effort)

# Repair slew, load, setup and hold with the route's wires, as the level's settings ask
# The routes of changed nets are updated at the end, so that detailed routing follows the repairs.
global_route -start_incremental
if {"design" in $flow(route_repairs)} {
  repair_design
}

# Repair the test ports' trees again on the route's wires, with their case analysis lifted
# The placement's estimate gave the scan_en tree slews under the limit, and the routed leaves
# then reached 410 ps at the slow corner.
if {"design" in $flow(route_repairs) && [llength $flow(case_port_trees)] > 0} {
  unset_case_analysis [get_ports $flow(case_port_trees)]
  repair_design -slew_margin $flow(case_port_slew_margin)
  read_sdc $::env(SDC_FILE)
}
if {"setup" in $flow(route_repairs)} {
  repair_timing -setup -setup_margin $flow(setup_margin)
}

# Clock the ends of the worst paths apart, and repair setup again
if {$flow(skew_paths) > 0} {
  source $scripts/skew.tcl
  skew_clock_pins $route_estimate
  repair_timing -setup -setup_margin $flow(setup_margin)
}
# The repairs of this stage took the straight-wired ports' extra hold margin at the fast corner from
# 60 ps to about 20 on the partition, so that margin is repaired once more after them.
if {"hold" in $flow(route_repairs)} {
  hold_port_buffers 0
  repair_timing -hold -hold_margin $flow(hold_margin)
  repair_port_hold
  hold_port_buffers 1
}

# Upsize the drivers of nets whose global routes bring a slew near the limit
# A level that repairs no slew on its global routes still finds a few nets there far longer than the
# placement's estimate (at the top a BUFx2 drove 186 um, and sign-off read 382 ps), so the drivers of
# the loads over the limit less the test trees' margin get the next size that doubles their drive.
if {"design" ni $flow(route_repairs)} {
  set limit [expr {[sta::max_slew_check_limit] * (1.0 - $flow(case_port_slew_margin) / 100.0)}]
  set drivers {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin slew_max] <= $limit || [get_property $pin is_clock]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_property $driver instance]] 1
    }
  }
  set upsized 0
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || ![regexp {^(.*)x(\d+)(f?)_(ASAP7_75t_.*)$} $master -> base drive fast suffix]} {
      puts "global route: slew at $name ($master) left as it is"
      continue
    }
    set best ""
    foreach cell [get_lib_cells -quiet */${base}x*_$suffix] {
      set candidate [get_name $cell]
      set barred 0
      foreach pattern $flow(dont_use) {
        if {[string match $pattern $candidate]} {
          set barred 1
        }
      }
      if {!$barred && [regexp "^${base}x(\\d+)f?_$suffix\$" $candidate -> strength] && $strength >= 2 * $drive
          && ($best eq "" || $strength < $best_strength)} {
        set best $candidate
        set best_strength $strength
      }
    }
    if {$best eq ""} {
      puts "global route: slew at $name ($master) has no larger cell"
      continue
    }
    replace_cell $name $best
    incr upsized
    puts "global route: $name from $master to $best for slew"
  }
  puts "global route: $upsized drivers upsized for slew over [format %.0f $limit] ps"
}
# Give each port that meets logic a buffer again, where the level asks for it
# A level that does not hold its port buffers through setup repair lets repair take them out where
# that gains; at the top three AHB-Lite inputs then met logic directly, which sign-off's port check
# fails. Their buffers come back here, after the last repair of the stage. Clocks, the test ports'
# trees and the nets kept as they are (the straight-wired ports) are left alone.
if {$flow(port_buffers_after_repair)} {
  set block [ord::get_db_block]
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"
        || [lsearch -exact $flow(case_port_trees) $name] >= 0 || [llength [get_clocks -quiet $name]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set cells [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
    if {[llength $iterms] == 1 && [string match BUF* [lindex $cells 0]]} {
      continue
    }
    insert_buffer -buffer_cell $flow(port_buffer) -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net
    lappend added $name
  }
  puts "global route: [llength $added] ports that met logic buffered again: $added"
}
detailed_placement
global_route -end_incremental {*}$route_options
global_connect
check_placement -verbose

# Count the gcell edges over capacity
set overflow 0
if {[file exists $reports/global_route_congestion.rpt]} {
  set report [open $reports/global_route_congestion.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr overflow
    }
  }
  close $report
}
set summary [open $reports/global_route.txt w]
puts $summary "overflow $overflow"
close $summary
puts "global route: $overflow gcell edges over capacity"

# Check antennas on the global routes
# The kit states no antenna rules, so the check can find nothing to repair; a count above 0 stops here.
set antennas [check_antennas -report_file $reports/global_route_antennas.rpt]
puts "global route: $antennas antenna violations"
if {$antennas > 0} {
  error "global route: antenna violations, and the kit has no diode cell to repair them"
}

# Report timing after repair
estimate_parasitics $route_estimate
puts "global route: after repair, setup worst slack and total negative slack, then hold worst slack"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/global_route_setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/global_route_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/global_route_hold_ends.rpt
