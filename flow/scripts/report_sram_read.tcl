# Read-stage slack of the SRAMs

set reports $::env(REPORTS)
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

# Report the worst path out of each SRAM shape's read data at the slow corner
# A path from the read data starts at the macro's clock pin, so each shape's paths are those
# through its rd_out pins.
set block [ord::get_db_block]
set table [open $reports/sram_read.txt w]
foreach master $flow(macros) {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    continue
  }
  set pins {}
  foreach name $names {
    foreach pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/rd_out*] {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "sram read: no rd_out pin found on $master"
  }
  set paths [find_timing_paths -through $pins -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths] == 0} {
    error "sram read: no timed path through the read data of $master"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $table [format "%s %d %.1f %s" $master [llength $names] $slack $endpoint]
  puts [format "report: %s, %d instances, worst read-stage slack %.1f ps at %s" $master [llength $names] $slack $endpoint]
  report_checks -through $pins -path_delay max -corner slow -fields {slew cap fanout} \
    > $reports/sram_read_$master.rpt
}
close $table
