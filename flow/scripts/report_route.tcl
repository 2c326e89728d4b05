# Routed timing report of one mode

set reports $::env(REPORTS)
set mode $::env(ROUTE_MODE)
file mkdir $reports

# Read each corner's parasitics
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
# Read the constraints again on the extracted wires
# The port budgets count from the register nearest the mean clock arrival, and the constraints read
# before the parasitics chose it by arrivals without wires: at the top an SRAM's clock pin, whose late
# arrival on the extracted wires came 40 ps after that of the register nearest the mean, which the
# straight-wired inputs then paid for.
read_sdc $::env(SDC_FILE)

# Report setup and hold at each corner
set summary [open $reports/timing_$mode.txt w]
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side -corner $corner]
    set total [total_negative_slack -$side -corner $corner]
    puts $summary [format "%s %s %s %.1f %.1f" $check $mode $corner $worst $total]
    puts [format "report: %s %s %s worst %.1f total %.1f" $check $mode $corner $worst $total]
    report_checks -path_delay $side -corner $corner -group_path_count 20 -format end \
      > $reports/timing_${mode}_${corner}_${check}_ends.rpt
    report_checks -path_delay $side -corner $corner -group_path_count 5 -fields {slew cap fanout} \
      > $reports/timing_${mode}_${corner}_${check}_paths.rpt
  }
}
close $summary
report_clock_latency -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_${mode}_limits.rpt
# The test ports' trees again with their case analysis lifted, since the timer passes over a net held
# at a constant and sign-off limits its slew all the same
if {[llength $flow(case_port_trees)] > 0} {
  unset_case_analysis [get_ports $flow(case_port_trees)]
  puts "report: limits with the case analysis of $flow(case_port_trees) lifted"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_${mode}_limits_test_ports.rpt
  read_sdc $::env(SDC_FILE)
}
