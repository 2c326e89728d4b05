# Detailed routing

set reports $::env(REPORTS)
file mkdir $reports

# Route every net on the global route's guides
lassign [split $flow(signal_layers) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

# Count what the router left
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set report [open $reports/route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "route: $violations violations left"
set faults [count_wiring_faults]
puts "route: $faults wiring faults"
