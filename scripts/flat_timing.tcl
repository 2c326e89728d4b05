# Flat timing across the hierarchy

set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check [dict get {slow setup fast hold} $corner]
set side [dict get {setup max hold min} $check]
set instances {u_pc0 u_pc1 u_pc2 u_pc3}
set start [clock milliseconds]

proc say {text} {
  global mode corner start
  puts [format "flat: %s %s: %s (%.0f s)" $mode $corner $text [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc give_up {text} {
  say "FAIL $text"
  exit 1
}

# Check that every input exists and that each SPEF names its own design
foreach {name design} [list $::env(FLAT_TOP_SPEF) mie_top $::env(FLAT_PC_SPEF) mie_pc] {
  if {![file readable $name]} {
    give_up "no SPEF $name"
  }
  set in [open $name]
  set found ""
  for {set line_number 0} {$line_number < 20 && [gets $in line] >= 0} {incr line_number} {
    regexp {^\*DESIGN\s+"([^"]*)"} $line -> found
  }
  close $in
  if {$found ne $design} {
    give_up "$name describes design '$found', not $design"
  }
}
foreach name [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PC_NETLIST) $::env(FLAT_SDC)] {
  if {![file readable $name]} {
    give_up "no file $name"
  }
}

# Read the cells and SRAMs of both levels at this corner
define_corners $corner
set lib_dir $platform/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt_name {LVT RVT SLVT} {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${vt_name}_${tag}_nldm_$release
  }
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram7_64x256 fakeram7_256x256} {
  read_liberty -corner $corner $lib_dir/$macro.lib
}

# Link the top with the partition's netlist in place of its view
say "reading [file tail $::env(FLAT_PC_NETLIST)] and [file tail $::env(FLAT_TOP_NETLIST)]"
read_verilog $::env(FLAT_PC_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mie_top
foreach instance $instances {
  set cells [get_cells -quiet $instance/*]
  if {[llength $cells] < 1000} {
    give_up "$instance holds [llength $cells] cells, so the partition's netlist is not linked in"
  }
}

# Read the parasitics, each partition's by its instance path
say "reading [file tail $::env(FLAT_TOP_SPEF)], and [file tail $::env(FLAT_PC_SPEF)] for $instances"
read_spef -corner $corner $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -corner $corner -path $instance $::env(FLAT_PC_SPEF)
}

# Read the mode's constraints, with propagated clocks once the trees are built
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)
# Derate the partition's own SRAM shapes as its constraints do.
# The top's constraints name only the shapes that the top itself holds.
set partition_srams [get_lib_cells {*/fakeram7_256x34 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $partition_srams
set_timing_derate -late -cell_delay 1.10 $partition_srams
say "constraints [file tail $::env(FLAT_SDC)] read, clock tree built $::clock_tree_built"

# Count the drivers whose loads have no parasitics
# A driver with no load, such as an unused adder carry or SRAM output, has no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set listing ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set listing [expr {$partial eq "" ? "none" : "part"}]
    continue
  }
  set name [string trim $line]
  if {$listing eq "" || $name eq "" || [string index $name 0] eq "\["} {
    continue
  }
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] == 0} {
    give_up "cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $object]
  if {[llength $net] == 0} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing "$name ($listing)"
  }
}
if {$listing eq ""} {
  give_up "the annotation report did not parse"
}
# Time the rest all the same, so that the figures stand beside the fault
set faults 0
if {[llength $missing] > 0} {
  set listing_file [file rootname $::env(FLAT_REPORT)]_unannotated.txt
  set out [open $listing_file w]
  puts $out [join $missing "\n"]
  close $out
  say "FAIL [llength $missing] loaded nets lack parasitics, such as [lrange $missing 0 4], all in $listing_file"
  incr faults
} else {
  say "every loaded net is annotated"
}

# Report the worst slack and its total
set wns [sta::worst_slack -$side]
set tns [sta::total_negative_slack -$side]
set violations [sta::endpoint_violation_count $side]
puts [format "flat: RESULT mode=%s corner=%s check=%s wns=%.1f tns=%.1f endpoints=%d" \
  $mode $corner $check $wns $tns $violations]

# Report the worst paths that cross a partition's boundary
set boundary [get_pins [lmap instance $instances { string cat $instance /* }]]
set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count $::env(FLAT_PATHS) \
  -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  puts [format "flat: CROSSING mode=%s corner=%s check=%s slack=%.1f from=%s to=%s" $mode $corner $check \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {[llength $paths] == 0} {
  say "FAIL no timed path crosses a partition's boundary"
  incr faults
}

# Write the worst paths in full
set report $::env(FLAT_REPORT)
report_checks -path_delay $side -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 1 > $report
report_checks -path_delay $side -through $boundary -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 1 >> $report
say "paths written to $report"
exit [expr {$faults > 0}]
