# Final database, parasitics and layout figures

set reports $::env(REPORTS)
file mkdir $reports
set out $::env(FINAL_OUT)
set block [ord::get_db_block]

# Write the final database before extraction, which drops the router's patches
write_db $out.odb
write_def $out.def
write_verilog $out.v

# Extract with the platform's rules and write one SPEF per corner
# The kit has one set of rules, so every corner's file holds the same values.
if {[llength [info procs extract_routed]] == 0} {
  error "final: extraction needs extract_routed from the router's hooks"
}
extract_routed $platform/rcx_patterns.rules
foreach corner $flow(spef_corners) {
  write_spef ${out}_$corner.spef
}

# Check the routing: router's rules, unrouted nets, wiring and antennas
set drc_markers 0
drt::check_drc -output_file $reports/final_drc.rpt
set report [open $reports/final_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr drc_markers
  }
}
close $report
# A net without wire counts as unrouted unless its pins touch, as the top's ports do on the partitions' pins.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    lappend boxes [$term getBBox]
  }
  if {[llength $boxes] < 2} {
    continue
  }
  set first [lindex $boxes 0]
  set touching 1
  foreach box [lrange $boxes 1 end] {
    if {[$box xMin] > [$first xMax] || [$box xMax] < [$first xMin] || [$box yMin] > [$first yMax]
        || [$box yMax] < [$first yMin]} {
      set touching 0
    }
  }
  if {!$touching} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "final: unrouted net [$net getName]"
    }
  }
}
set wiring_faults [count_wiring_faults]
set antennas [check_antennas -report_file $reports/final_antennas.rpt]

# Count cells, area and the SLVT share, without fillers, taps and blocks
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]
      || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
report_design_area

# Take the overflow from the global route
set overflow ""
set report [open $reports/global_route.txt]
regexp {overflow (\d+)} [read $report] -> overflow
close $report

# Write the figures for the route check
set summary [open $reports/final_layout.txt w]
puts $summary "drc $drc_markers"
puts $summary "unrouted $unrouted"
puts $summary "wiring $wiring_faults"
puts $summary "antennas $antennas"
puts $summary "overflow $overflow"
puts $summary "cells $cells"
puts $summary [format "area %.1f" $area]
puts $summary [format "slvt %.2f" [expr {100.0 * $slvt / $cells}]]
close $summary
puts "final: [string map {\n ", "} [string trim [exec cat $reports/final_layout.txt]]]"
