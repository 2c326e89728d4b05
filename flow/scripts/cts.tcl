# Clock trees and timing repair

set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# Free the cells that the level bars only up to placement
# The repairs from the clock tree on may then use them; the global route's slew repair chooses among the same cells.
if {[info exists flow(late_dont_use)]} {
  foreach pattern $flow(dont_use) {
    if {$pattern ni $flow(late_dont_use)} {
      unset_dont_use [get_lib_cells */$pattern]
    }
  }
  set_dont_use $flow(late_dont_use)
  set flow(dont_use) $flow(late_dont_use)
}
set block [ord::get_db_block]

# Take the SRAMs' clock pins off their nets
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# registers that talk to them, so they are hung on the register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $flow(macros)} {
    continue
  }
  set iterm [$inst findITerm $flow(sram_clock_pin)]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend sram_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the clock nets"

# Build the trees with clock wires on M5
set_wire_rc -clock -layer $flow(cts_wire_layer)
estimate_parasitics -placement
if {[llength [info procs build_clock_trees]] == 0} {
  error "cts: the bounded tree needs build_clock_trees from the router's hooks"
}
build_clock_trees $flow(cts_buffers) $flow(cts_root_buffer) $flow(cts_max_skew) $flow(cts_max_slew)

# Find the net that a tree buffer's branch grows from
# The walk climbs through the tree's own buffers and stops at the first net that another cell drives
# (a clock port, a clock gate, a mux), which is the net that the SRAM's pin was on before the tree.
proc tree_root_net {net} {
  global flow
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $flow(cts_buffers)} {
      return $net
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

# Hang each SRAM clock pin on the register tree, one level above the nearest leaf of its own clock
# The pin gets a buffer of its own, the leaf's size, on the leaf's input net, so that it is clocked
# with the registers and a leaf's slew does not suffer from the SRAM's large pin. Only leaves that
# grow from the net the pin was on before the tree qualify, so that no SRAM moves to a gated branch
# or to another clock.
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $flow(cts_buffers)} {
    continue
  }
  set output_net ""
  set input_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  if {$output_net eq "" || $output_net eq "NULL" || $input_net eq "" || $input_net eq "NULL"} {
    continue
  }
  foreach iterm [$output_net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend leaves [list $inst $input_net [[tree_root_net $input_net] getName] {*}[$inst getLocation]]
      break
    }
  }
}
if {[llength $sram_pins] > 0 && [llength $leaves] == 0} {
  error "cts: no leaf of the register tree found for the SRAM clock pins"
}
foreach sram_pin $sram_pins {
  lassign $sram_pin iterm root_name
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf inst net leaf_root leaf_x leaf_y
    if {$leaf_root ne $root_name} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set sram [[$iterm getInst] getName]
  if {$best eq ""} {
    # A clock net that only SRAMs load gets no tree: put the pin back on it.
    set root_net [$block findNet $root_name]
    if {$root_net eq "NULL"} {
      error "cts: the clock net $root_name of $sram is gone"
    }
    $iterm connect $root_net
    puts "cts: $sram back on $root_name, which has no tree"
    continue
  }
  lassign $best leaf_inst leaf_net
  $iterm connect $leaf_net
  insert_buffer -buffer_cell [[$leaf_inst getMaster] getName] -load_pins [get_pins $sram/$flow(sram_clock_pin)] \
    -buffer_name sram_clkbuf -net_name sram_clknet
  puts [format "cts: %s beside %s, %.1f um away" $sram [$leaf_inst getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Read the constraints again behind the tree
# The port budgets count from the registers' mean clock arrival, which only the built tree gives.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Place the partitions' registers against the top's mean clock arrival
place_partition_clocks -placement

report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# Set the repairs' effort
if {[llength [info procs set_repair_effort]] == 0} {
  error "the repair effort needs set_repair_effort from the router's hooks"
}
set_repair_effort $flow(repair_effort)

# Give each tie load its own cell where the level asks for it
if {[llength $flow(tie_pins)] > 0} {
  repair_tie_loads $flow(tie_pins)
}

# Repair slew, load, setup and hold in the functional mode
if {$flow(buffer_case_ports)} {
  repair_design_case_ports
} else {
  repair_design
}

# Repair the test ports' nets with their case analysis lifted
# Repair passes over a net held at a constant, but sign-off limits its slew all the same, so scan_en
# and test_mode get their trees as switching nets would, with room for what routing adds. The top's
# test_mode runs only into partition pins and was never buffered by the case-port repair, so each such
# pin first gets a buffer of its own, 2 um outside the partition's nearest edge.
if {[llength $flow(case_port_trees)] > 0} {
  set dbu [$block getDbUnitsPerMicron]
  foreach pattern $flow(case_port_trees) {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        set pin [$iterm getBBox]
        set outline [$inst getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        set steps [list \
          [expr {$y - [$outline yMin] / $dbu}] [list $x [expr {[$outline yMin] / $dbu - 2.0}]] \
          [expr {[$outline yMax] / $dbu - $y}] [list $x [expr {[$outline yMax] / $dbu + 2.0}]] \
          [expr {$x - [$outline xMin] / $dbu}] [list [expr {[$outline xMin] / $dbu - 2.0}] $y] \
          [expr {[$outline xMax] / $dbu - $x}] [list [expr {[$outline xMax] / $dbu + 2.0}] $y]]
        set location [lindex [lsort -real -stride 2 -index 0 $steps] 1]
        insert_buffer -buffer_cell $flow(case_port_buffer) -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
          -location $location -buffer_name case_port_buffer -net_name case_port_net
        puts "cts: [$bterm getName] buffered at [$inst getName]"
      }
    }
  }
  unset_case_analysis [get_ports $flow(case_port_trees)]
  estimate_parasitics -placement
  repair_design -slew_margin $flow(case_port_slew_margin)
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin $flow(setup_margin)
hold_port_buffers 0
repair_timing -hold -hold_margin $flow(hold_margin)

# Repair what hold misses are left in the shift mode
# The functional constraints hold scan_en at 0, which hides the chains' short paths. The shift mode's
# long period would let hold repair slow down paths that are critical in the functional mode, so it
# comes after the functional repair, which leaves it little but the chains.
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
puts "cts: hold in the shift mode"
repair_timing -hold -hold_margin $flow(hold_margin)
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
puts "cts: hold in the functional mode again"
repair_timing -hold -hold_margin $flow(hold_margin)

# Repair hold with a wider margin on the ports that the top wires straight to its own pins
repair_port_hold
hold_port_buffers 1
detailed_placement
check_placement -verbose
global_connect

# Report the repaired timing
estimate_parasitics -placement
puts "cts: setup worst slack and total negative slack, then hold worst slack"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
