# Detailed routing

set reports $::env(REPORTS)
file mkdir $reports

# Route every net on the global route's guides
lassign [split $flow(signal_layers) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

# Count the router's violations and the signal nets that they touch
proc route_violations {report_file} {
  set count 0
  set nets {}
  if {[file exists $report_file]} {
    set report [open $report_file]
    foreach line [split [read $report] \n] {
      if {[string match "violation type:*" $line]} {
        incr count
      } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
            lappend nets $name
          }
        }
      }
    }
    close $report
  }
  return [list $count [lsort -unique $nets]]
}
lassign [route_violations $reports/route_drc.rpt] violations nets

# Route the nets at the router's last violations again from their guides
# On a crowded top the router can stall at a few dozen violations, while the same nets, torn up and
# routed again alone, come out clean.
set block [ord::get_db_block]
for {set round 1} {$violations > 0 && $round <= $flow(route_fix_rounds)} {incr round} {
  puts "route: round $round routes [llength $nets] nets again at $violations violations"
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1
  lassign [route_violations $reports/route_drc.rpt] violations nets
}
puts "route: $violations violations left"
set faults [count_wiring_faults]
puts "route: $faults wiring faults"
