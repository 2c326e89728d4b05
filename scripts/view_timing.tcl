# Port arcs of a level, flat or from its timing view

set platform $::env(PLATFORM_DIR)
set level $::env(VIEW_LEVEL)
set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set start [clock milliseconds]

proc say {text} {
  global level side corner start
  puts [format "views: %s %s %s: %s (%.0f s)" $level $side $corner $text [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc give_up {text} {
  say "FAIL $text"
  exit 1
}

# Check that every input exists
foreach name [list $::env(VIEW_SDC) {*}$::env(VIEW_INPUTS)] {
  if {![file readable $name]} {
    give_up "no file $name"
  }
}

# Read the cells and SRAMs at this corner
# The views' side reads them too, so that the constraints find the SRAM shapes that they derate.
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

# Link the routed netlist with its parasitics, or the view inside a wrapper of the same ports
if {$side eq "flat"} {
  set instances {}
  if {$level eq "mie_top"} {
    set instances {u_pc0 u_pc1 u_pc2 u_pc3}
    read_verilog $::env(VIEW_PC_NETLIST)
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design $level
  foreach instance $instances {
    if {[llength [get_cells -quiet $instance/*]] < 1000} {
      give_up "$instance is not linked to the partition's netlist"
    }
  }
  read_spef -corner $corner $::env(VIEW_SPEF)
  foreach instance $instances {
    read_spef -corner $corner -path $instance $::env(VIEW_PC_SPEF)
  }
  say "linked [file tail $::env(VIEW_NETLIST)] with [llength $instances] partitions and read the parasitics"
} else {
  read_liberty -corner $corner $::env(VIEW_LIBERTY)
  read_verilog $::env(VIEW_WRAPPER)
  link_design ${level}_view_wrapper
  if {[llength [get_cells -quiet -filter "ref_name == $level" *]] != 1} {
    give_up "the wrapper does not hold the view of $level"
  }
  say "linked [file tail $::env(VIEW_LIBERTY)] in its wrapper"
}

# Read the level's constraints as its views were written
set ::clock_tree_built 1
set ::sdc_without_drivers 1
read_sdc $::env(VIEW_SDC)
# Derate the partition's own SRAM shapes inside the flat top, as the flat timing check does.
if {$side eq "flat" && $level eq "mie_top"} {
  set partition_srams [get_lib_cells {*/fakeram7_256x34 */fakeram7_64x256}]
  set_timing_derate -early -cell_delay 0.90 $partition_srams
  set_timing_derate -late -cell_delay 1.10 $partition_srams
}
set_clock_uncertainty 0 [all_clocks]

# Find each port's clock from its constrained paths
# A reset input has no input delay, only a bound, so it takes the clock of the registers it reaches.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set port_clock {}
set unclocked {}
foreach port [concat $inputs $outputs] {
  set is_input [expr {[get_property $port direction] eq "input"}]
  set paths [expr {$is_input ? [find_timing_paths -from $port -path_delay min_max]
    : [find_timing_paths -to $port -path_delay min_max]}]
  set clock ""
  foreach path $paths {
    foreach property [expr {$is_input ? {startpoint_clock endpoint_clock} : {endpoint_clock startpoint_clock}}] {
      set found [get_property $path $property]
      if {$clock eq "" && $found ne ""} {
        set clock [get_name $found]
      }
    }
  }
  if {$clock ne ""} {
    dict set port_clock [get_name $port] $clock
  } else {
    lappend unclocked [get_name $port]
  }
}
say "[llength $inputs] inputs and [llength $outputs] outputs, [llength $unclocked] without a timed path: $unclocked"

# Count every port from its own clock edge
# Each arc is then the check or delay itself: a setup arc is the period less the slack, a hold arc
# the negative hold slack, and an output's early and late arcs its arrival. The top's reset bounds
# equal their clocks' periods, so the same rule reads their arcs.
dict for {name clock_name} $port_clock {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock_name $port
  } else {
    set_output_delay 0 -clock $clock_name $port
  }
}

# Measure every arc at each operating point
set out [open $::env(VIEW_OUT) w]
puts $out "# $level $side $corner"
foreach {clock_slew data_slew load} $::env(VIEW_POINTS) {
  set point "$clock_slew/$data_slew/$load"
  set_input_transition $clock_slew [all_inputs]
  set_input_transition $data_slew $inputs
  set_load $load $outputs
  set arcs 0
  foreach port [concat $inputs $outputs] {
    set name [get_name $port]
    set is_input [expr {[get_property $port direction] eq "input"}]
    if {![dict exists $port_clock $name]} {
      foreach kind [expr {$is_input ? {setup hold} : {late early}}] {
        foreach edge {rise fall} {
          puts $out "none $point $kind $name $edge"
        }
      }
      continue
    }
    set clock [get_clocks [dict get $port_clock $name]]
    set period [get_property $clock period]
    foreach edge {rise fall} {
      if {$is_input} {
        set late [find_timing_paths -${edge}_from $port -to $clock -path_delay max]
        set early [find_timing_paths -${edge}_from $port -to $clock -path_delay min]
        set kinds {setup hold}
      } else {
        set late [find_timing_paths -from $clock -${edge}_to $port -path_delay max]
        set early [find_timing_paths -from $clock -${edge}_to $port -path_delay min]
        set kinds {late early}
      }
      foreach kind $kinds paths [list $late $early] {
        if {[llength $paths] == 0} {
          puts $out "none $point $kind $name $edge"
          continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set value [dict get [list setup [expr {$period - $slack}] hold [expr {-$slack}] \
          late [expr {$period - $slack}] early $slack] $kind]
        puts $out [format "arc %s %s %s %s %.3f %s" $point $kind $name $edge $value [get_name $clock]]
        incr arcs
      }
    }
  }
  say "point $point (clock slew ps, data slew ps, load fF): $arcs arcs"
}
puts $out "# done"
close $out
say "arcs written to $::env(VIEW_OUT)"
