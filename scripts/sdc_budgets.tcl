# Port budgets of a mode's constraints

# Read the constraints in tclsh with the timing commands replaced, so that each port delay, bound and
# constant is printed as a line of fields separated by tabs: kind, side, value, clock, filter, ports.
# Commands that set no port budget are left out, and so is the sign-off command's SDC file, whose
# reference pin does not change a budget.
if {[llength $argv] != 1} {
  puts stderr "usage: tclsh sdc_budgets.tcl MODE.sdc"
  exit 2
}

rename source tcl_source
proc source {file} {
  if {[string match /opt/signoff/* $file]} {
    return
  }
  uplevel 1 [list tcl_source $file]
}

proc unknown {args} {
  return {}
}

proc get_ports {args} {
  set filter ""
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-filter"} {
      incr index
      set filter [lindex $args $index]
    } elseif {$word ne "-quiet"} {
      lappend patterns {*}$word
    }
  }
  return [list ports $filter $patterns]
}

proc all_inputs {args} {
  return [list ports "direction == input" *]
}

proc all_outputs {args} {
  return [list ports "direction == output" *]
}

proc get_clocks {args} {
  return [list clocks "" [lindex $args end]]
}

proc all_clocks {args} {
  return [list clocks "" *]
}

proc at_mean_arrival {clock} {
  return [list -clock $clock]
}

# Print one budget line for a command's port objects
proc budget {kind arguments} {
  set side both
  set clock ""
  set value ""
  set objects {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -max - -setup { set side max }
      -min - -hold { set side min }
      -clock { incr index; set clock [lindex $arguments $index] }
      -reference_pin - -through - -to { incr index }
      -from { incr index; lappend objects [lindex $arguments $index] }
      -ignore_clock_latency - -add_delay - -rise - -fall { }
      default {
        if {[lindex $word 0] eq "ports"} {
          lappend objects $word
        } elseif {$value eq "" && [string is double -strict $word]} {
          set value $word
        }
      }
    }
  }
  foreach object $objects {
    if {[lindex $object 0] eq "ports"} {
      puts [join [list $kind $side $value $clock [lindex $object 1] [join [lindex $object 2] " "]] "\t"]
    }
  }
}

proc set_input_delay {args} { budget input $args }
proc set_output_delay {args} { budget output $args }
proc set_max_delay {args} { budget bound $args }
proc set_false_path {args} { budget false $args }
proc set_case_analysis {args} { budget constant $args }

tcl_source [lindex $argv 0]
