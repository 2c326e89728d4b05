# Clock insertion delay and skew at the registers and SRAMs

set platform $::env(PLATFORM_DIR)
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set start [clock milliseconds]

proc say {text} {
  global level corner start
  puts [format "clocks: %s %s: %s (%.0f s)" $level $corner $text [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc give_up {text} {
  say "FAIL $text"
  exit 1
}

# Check that every input exists
foreach name [list $::env(CLOCK_SDC) $::env(CLOCK_NETLIST) $::env(CLOCK_SPEF)] {
  if {![file readable $name]} {
    give_up "no file $name"
  }
}

# Read the cells and SRAMs at this corner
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

# Link the routed netlist, the top with the partition's netlist in each instance
set instances {}
if {$level eq "mie_top"} {
  set instances {u_pc0 u_pc1 u_pc2 u_pc3}
  read_verilog $::env(CLOCK_PC_NETLIST)
}
read_verilog $::env(CLOCK_NETLIST)
link_design $level
foreach instance $instances {
  if {[llength [get_cells -quiet $instance/*]] < 1000} {
    give_up "$instance is not linked to the partition's netlist"
  }
}
read_spef -corner $corner $::env(CLOCK_SPEF)
foreach instance $instances {
  read_spef -corner $corner -path $instance $::env(CLOCK_PC_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
say "linked [file tail $::env(CLOCK_NETLIST)] with [llength $instances] partitions, parasitics and constraints read"

# Sort each clock's sinks by level and kind, and take each one's arrival midway between early and late
# The partition's sinks count apart from the top's, since sign-off at the top sees only the top's.
set out [open $::env(CLOCK_OUT) w]
puts $out "# $level $corner"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set owner [expr {[regexp {^(u_pc\d)/} [get_full_name $pin] -> instance] ? "partition" : "own"}]
    set kind [expr {[string match fakeram* [get_property $cell ref_name]] ? "sram" : "register"}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      give_up "no rising arrival of $name at [get_full_name $pin]"
    }
    dict lappend groups "$owner $kind" [expr {($early + $late) / 2.0}]
  }
  dict for {group arrivals} $groups {
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $out [format "sinks %s %s %d %.3f %.3f %.3f" $name $group [llength $arrivals] [lindex $sorted 0] $mean \
      [lindex $sorted end]]
    say [format "%s %s: %d sinks, %.1f to %.1f ps, mean %.1f ps" $name $group [llength $arrivals] [lindex $sorted 0] \
      [lindex $sorted end] $mean]
  }
  if {[dict size $groups] == 0} {
    give_up "$name reaches no register"
  }
}
puts $out "# done"
close $out
say "sinks written to $::env(CLOCK_OUT)"
