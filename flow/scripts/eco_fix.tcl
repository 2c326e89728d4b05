# Last timing fixes on the routed layout

# Time the extracted wires through a written SPEF
# The session's own extraction leaves the clock wires out of its timing.
extract_routed $platform/rcx_patterns.rules
set eco_spef $::env(STAGE_OUT)_eco.spef
write_spef $eco_spef
foreach corner $corners {
  read_spef -corner $corner $eco_spef
}
# Read the constraints again, so that the port budgets count from the register nearest the mean
# clock arrival on these wires, as the routed reports do
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
global_route -start_incremental

# Give a pin's worst slack of one kind, or a large number where nothing is timed
proc eco_slack {pin kind} {
  set slack [get_property $pin $kind]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return 1e6
  }
  return $slack
}

# Find the register pins of one name whose slack of one kind lies under a bound
# Macros and combinational cells with a pin of the same name are passed by.
proc eco_short_pins {pin_name kind bound} {
  set block [ord::get_db_block]
  set found {}
  foreach pin [get_pins -hierarchical */$pin_name] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set slack [eco_slack $pin $kind]
    if {$slack < $bound} {
      lappend found [list [get_full_name $pin] $slack]
    }
  }
  return $found
}

set added {}
set touched {}

# Clock each hardened block later where its inputs miss setup and its own paths have room
# The block's lag behind the top's mean arrival is set on the estimated tree, and the extracted
# wires can leave it early, which its straight-wired inputs pay for in setup and its outputs in
# hold. It gets delay cells in front of its clock pin, as many as its output paths keep the target
# in hand for and its inputs keep their hold for.
if {[info exists flow(eco_block_clock_pin)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $flow(blocks)} {
      continue
    }
    set inst_name [$inst getName]
    set setup 1e6
    set hold 1e6
    set room 1e6
    foreach pin [get_pins -quiet $inst_name/*] {
      if {[get_property $pin lib_pin_name] eq $flow(eco_block_clock_pin)} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set setup [expr {min($setup, [eco_slack $pin slack_max])}]
        set hold [expr {min($hold, [eco_slack $pin slack_min])}]
      } else {
        set room [expr {min($room, [eco_slack $pin slack_max])}]
      }
    }
    if {$setup >= $flow(eco_setup_target)} {
      continue
    }
    set cells [expr {int(ceil(($flow(eco_setup_target) - $setup) / $flow(eco_block_cell_delay)))}]
    set room_cells [expr {int(floor(($room - $flow(eco_setup_target)) / $flow(eco_block_cell_delay)))}]
    set hold_cells [expr {int(floor(($hold - $flow(eco_hold_margin)) / ($flow(eco_block_cell_delay) * $flow(eco_fast_share))))}]
    set cells [expr {min($cells, $room_cells, $hold_cells)}]
    if {$cells < 1} {
      puts [format "eco: block %s inputs at %.1f ps of setup and %.1f ps of hold, outputs at %.1f ps" $inst_name $setup $hold $room]
      continue
    }
    for {set count 0} {$count < $cells} {incr count} {
      set iterm [$inst findITerm $flow(eco_block_clock_pin)]
      lappend touched [[$iterm getNet] getName]
      set buffer [insert_buffer -buffer_cell $flow(eco_block_cell) -load_pins [get_pins $inst_name/$flow(eco_block_clock_pin)] \
        -buffer_name eco_lag -net_name eco_lag_net]
      if {[catch {set buffer_name [get_name $buffer]}]} {
        set buffer_name [$buffer getName]
      }
      lappend added $buffer_name
      lappend touched [[[$inst findITerm $flow(eco_block_clock_pin)] getNet] getName]
    }
    puts [format "eco: block %s inputs at %.1f ps of setup, clocked %d delay cells later" $inst_name $setup $cells]
  }
}

# Clock the registers that launch paths short of setup earlier, where their inputs and hold have room
# A path from a top register into a partition's pin can be clocked later at neither end when the
# partition's outputs keep it from lagging, so only registers whose short paths end on a partition's
# pins move here. On one routed top the key copies into two partitions' key pins read 0 to 25 ps of
# setup in the flow and up to 6.9 ps less in sign-off, with 520 ps and more of setup on their own
# inputs. Such a register moves to a buffer hung on a net higher in the tree, the one whose gain comes
# nearest the setup target, as far as its inputs keep the target in hand and its output paths keep
# their hold; scan inputs are left out of that hold, since they are padded below.
# The registers that take one net share one buffer of the level's size, so that the tree above
# gains one load: a buffer for each leaf's share put 15 loads on one net of the tree, and the top's
# registers came 4.6 ps later on average, which the ports wired straight to the partitions paid for.
if {[info exists flow(eco_early_levels)] && $flow(eco_early_levels) > 0} {
  source $scripts/skew.tcl
  set early_chosen {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $flow(eco_setup_target)] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set end [get_property $path endpoint]
    if {[get_property $end is_port] || ![[[[sta::sta_to_db_pin $end] getInst] getMaster] isBlock]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $start] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$master getName] in $flow(macros)} {
      continue
    }
    dict set early_chosen [$inst getName] $inst
  }
  set early_groups {}
  dict for {inst_name inst} $early_chosen {
    set clock_iterm [$inst findITerm $flow(eco_clock_pin)]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set out 1e6
    set into 1e6
    foreach pin [get_pins -quiet $inst_name/*] {
      set pin_name [get_property $pin lib_pin_name]
      if {[get_property $pin direction] eq "output"} {
        set out [expr {min($out, [eco_slack $pin slack_max])}]
      } elseif {$pin_name ne $flow(eco_clock_pin) && $pin_name ne $flow(eco_scan_pin)} {
        set into [expr {min($into, [eco_slack $pin slack_max])}]
      }
    }
    set hold 1e6
    foreach path [find_timing_paths -from [get_pins $inst_name/$flow(eco_clock_pin)] -path_delay min \
        -group_path_count 1000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if {![get_property $end is_port] && [get_property $end lib_pin_name] eq $flow(eco_scan_pin)} {
        continue
      }
      set hold [expr {min($hold, [get_property $path slack])}]
    }
    set want [expr {$flow(eco_setup_target) - $out}]
    set most [expr {min($into - $flow(eco_setup_target), ($hold - $flow(eco_hold_margin)) / $flow(eco_fast_share))}]
    set home [$clock_iterm getNet]
    set leaf [driver_of $home]
    if {$leaf eq "" || [[$leaf getMaster] getName] ni $flow(cts_buffers)} {
      puts [format "eco: %s launches at %.1f ps of setup, on a leaf not of the tree" $inst_name $out]
      continue
    }
    set leaf_net [[input_of $leaf] getNet]
    set leaf_arrival [skew_net_arrival $leaf_net]
    set best_net ""
    set best_gain 0
    foreach net [lrange [tree_nets_above $leaf_net $flow(eco_early_levels)] 1 end] {
      set gain [expr {$leaf_arrival - [skew_net_arrival $net]}]
      if {$gain > $most} {
        break
      }
      if {$best_net eq "" || abs($gain - $want) < abs($best_gain - $want)} {
        set best_net $net
        set best_gain $gain
      }
    }
    if {$best_net eq "" || $best_gain < $flow(eco_early_least)} {
      puts [format "eco: %s launches at %.1f ps of setup, %.1f ps on its inputs and %.1f ps of hold out" \
        $inst_name $out $into $hold]
      continue
    }
    dict lappend early_groups [$best_net getName] [list $inst_name $out $best_gain]
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {target_name members} $early_groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set box [[$block findITerm [lindex $member 0]/$flow(eco_clock_pin)] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $members]
    set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    set first [lindex $members 0 0]
    lappend touched $target_name [[[$block findITerm $first/$flow(eco_clock_pin)] getNet] getName]
    set buffer [insert_buffer -buffer_cell $flow(eco_early_cell) -load_pins [get_pins $first/$flow(eco_clock_pin)] \
      -location $location -buffer_name eco_early -net_name eco_early_net]
    if {[catch {set buffer_name [get_name $buffer]}]} {
      set buffer_name [$buffer getName]
    }
    lappend added $buffer_name
    set early_net [[$block findITerm $first/$flow(eco_clock_pin)] getNet]
    lappend touched [$early_net getName]
    foreach member [lrange $members 1 end] {
      set iterm [$block findITerm [lindex $member 0]/$flow(eco_clock_pin)]
      lappend touched [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $early_net
    }
    set buffer_input [input_of [$block findInst $buffer_name]]
    $buffer_input disconnect
    $buffer_input connect [$block findNet $target_name]
    foreach member $members {
      lassign $member inst_name out gain
      puts [format "eco: %s launches at %.1f ps of setup, clocked %.1f ps earlier on %s" $inst_name $out $gain $target_name]
    }
  }
}

# Clock the registers that miss setup later, where their own paths and hold have room
# Each gets delay cells in front of its clock pin toward the setup target, as many as its output
# paths keep the target in hand for and its data inputs keep their hold for. Its scan input is padded
# below if it then misses hold.
foreach end [eco_short_pins D slack_max $flow(eco_setup_target)] {
  lassign $end name slack
  set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
  set clock_pin [get_pins $inst_name/$flow(eco_clock_pin)]
  set output_pins [get_pins -quiet $inst_name/Q*]
  set room 1e6
  foreach pin $output_pins {
    set room [expr {min($room, [eco_slack $pin slack_max])}]
  }
  set hold 1e6
  foreach pin [get_pins -quiet $inst_name/*] {
    set pin_name [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "input" && $pin_name ne $flow(eco_clock_pin) && $pin_name ne $flow(eco_scan_pin)} {
      set hold [expr {min($hold, [eco_slack $pin slack_min])}]
    }
  }
  set cells [expr {int(ceil(($flow(eco_setup_target) - $slack) / $flow(eco_setup_cell_delay)))}]
  set room_cells [expr {int(floor(($room - $flow(eco_setup_target)) / $flow(eco_setup_cell_delay)))}]
  set hold_cells [expr {int(floor(($hold - $flow(eco_hold_margin)) / ($flow(eco_setup_cell_delay) * $flow(eco_fast_share))))}]
  set cells [expr {min($cells, $room_cells, $hold_cells)}]
  if {$cells < 1} {
    puts [format "eco: %s at %.1f ps of setup left, %.1f ps on its outputs and %.1f ps of hold" $name $slack $room $hold]
    continue
  }
  for {set count 0} {$count < $cells} {incr count} {
    set iterm [$block findITerm $inst_name/$flow(eco_clock_pin)]
    lappend touched [[$iterm getNet] getName]
    set buffer [insert_buffer -buffer_cell $flow(eco_setup_cell) -load_pins $clock_pin \
      -buffer_name eco_skew -net_name eco_skew_net]
    if {[catch {set buffer_name [get_name $buffer]}]} {
      set buffer_name [$buffer getName]
    }
    lappend added $buffer_name
    lappend touched [[[$block findITerm $inst_name/$flow(eco_clock_pin)] getNet] getName]
  }
  puts [format "eco: %s at %.1f ps of setup, clocked %d delay cells later" $name $slack $cells]
}

# Pad the register inputs that miss hold, where their setup has room
# A scan input is read only in the shift mode, whose setup has thousands of picoseconds in hand. A data
# input is padded only where its setup keeps the delay cells' slow-corner delay and a margin.
set hold_ends [concat [eco_short_pins $flow(eco_scan_pin) slack_min $flow(eco_hold_margin)] \
  [eco_short_pins D slack_min $flow(eco_hold_margin)]]
foreach end $hold_ends {
  lassign $end name slack
  set cells [expr {int(ceil(($flow(eco_hold_margin) - $slack) / $flow(eco_hold_cell_delay)))}]
  set room [eco_slack [get_pins $name] slack_max]
  if {$room < $cells * $flow(eco_hold_cell_slow) + $flow(eco_setup_margin)} {
    puts [format "eco: %s at %.1f ps of hold left, %.1f ps of setup" $name $slack $room]
    continue
  }
  for {set count 0} {$count < $cells} {incr count} {
    set iterm [$block findITerm $name]
    lappend touched [[$iterm getNet] getName]
    set buffer [insert_buffer -buffer_cell $flow(eco_hold_cell) -load_pins [get_pins $name] \
      -buffer_name eco_hold -net_name eco_hold_net]
    if {[catch {set buffer_name [get_name $buffer]}]} {
      set buffer_name [$buffer getName]
    }
    lappend added $buffer_name
    lappend touched [[[$block findITerm $name] getNet] getName]
  }
  puts [format "eco: %s at %.1f ps of hold, %d delay cells" $name $slack $cells]
}

# Place the new cells with the others locked, and route the changed nets again
if {[llength $added] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[llength $added] > 0} {
  lassign [split $flow(signal_layers) -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
puts "eco: [llength $added] cells added, [llength [lsort -unique $touched]] nets routed again"
