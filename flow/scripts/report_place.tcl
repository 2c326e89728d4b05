# Placed design report

set reports $::env(REPORTS)
file mkdir $reports
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
estimate_parasitics -placement

# Report timing, setup at the slow corner and hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/place_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/place_hold_paths.rpt
puts "report: setup worst slack and total negative slack, then hold worst slack"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Count cells, area and the SLVT share
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "report: %d cells, %.1f um2 of cells, %.1f%% SLVT" $cells $area [expr {100.0 * $slvt / $cells}]]
report_design_area

# Estimate congestion by a global route
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/place_congestion.rpt

# Report timing again with the global route's wires, which take each net's layers into account
estimate_parasitics -global_routing
puts "report: with global route wires, setup worst slack and total negative slack, then hold worst slack"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/place_route_setup_ends.rpt
