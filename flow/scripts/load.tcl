# Design and library load

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set scripts [file dirname [info script]]
source $scripts/settings_$level.tcl

# Read the router's hooks, which a step needs for per-net layers
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Name the corners before any library is read
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flow(vt_list) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $flow(macros) {
  read_lef $platform/lef/$macro.lef
}
foreach block $flow(blocks) {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}

# Read timing views, slow for setup and fast for hold
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  foreach vt $flow(vt_list) {
    set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${vt_name}_${tag}_nldm_$release
    }
  }
  foreach macro $flow(macros) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block $flow(blocks) {
    read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
  }
}

# Open the netlist or the previous stage
if {[string match *.v $::env(STAGE_IN)]} {
  read_verilog $::env(STAGE_IN)
  link_design $level
} else {
  read_db $::env(STAGE_IN)
}

# Read constraints and wire values
# The partition's timing views come from constraints without input drivers.
set ::sdc_without_drivers [expr {[info exists ::env(SDC_WITHOUT_DRIVERS)] && $::env(SDC_WITHOUT_DRIVERS)}]
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops any drop analysis of the upper grid.
if {$flow(pdn_upper)} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
# Estimate signal wires on the layer that the level names
# The platform's one value for every layer is about 32 ohm/um, while the top's long nets run on M5 to
# M7 at 12 to 19 ohm/um, so its repairs put repeaters every 25 to 45 um on wires that needed none.
if {[info exists flow(signal_wire_layer)]} {
  set_wire_rc -signal -layer $flow(signal_wire_layer)
}
set_dont_use $flow(dont_use)

# Hold or free the buffers on the ports' nets
# Setup repair takes a port's buffer out where that gains, and the port then meets logic directly. A
# level that keeps them holds them through setup repair and frees them for hold repair, which pads in
# front of them. A port that has lost its buffer all the same gets a new one when they are held again.
proc hold_port_buffers {hold} {
  global flow
  if {!$flow(keep_port_buffers)} {
    return
  }
  set block [ord::get_db_block]
  set kept 0
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || $name eq $flow(clock_port)
        || [lsearch -exact $flow(case_port_trees) $name] >= 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set cells [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
    if {[llength $iterms] == 1 && [string match BUF* [lindex $cells 0]]} {
      [[lindex $iterms 0] getInst] setDoNotTouch $hold
      incr kept
    } elseif {$hold && [llength [lsearch -all -not -regexp $cells {^(BUF|INV|HB)}]] > 0} {
      set buffer [insert_buffer -buffer_cell $flow(port_buffer) -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_net]
      if {[catch {set buffer_name [get_name $buffer]}]} {
        set buffer_name [$buffer getName]
      }
      [$block findInst $buffer_name] setDoNotTouch 1
      puts "port buffers: $name meets logic, buffered again"
      incr added
    }
  }
  puts "port buffers: $kept [expr {$hold ? "held" : "freed"}], $added added"
}

# Repair hold with a wider margin on the ports that the top wires straight to its own pins
# The top can't buffer those nets, and at the fast corner its tree clocks this level's registers up
# to about 50 ps apart from its own, so these ports take that offset here. The constraints are read
# again afterwards.
proc repair_port_hold {} {
  global flow
  if {[llength $flow(port_hold_ports)] == 0} {
    return
  }
  set edge [at_mean_arrival $flow(clock_port)]
  set inputs [get_ports -filter "direction == input" $flow(port_hold_ports)]
  set outputs [get_ports -filter "direction == output" $flow(port_hold_ports)]
  set_input_delay {*}$edge -min [expr {-$flow(port_hold_margin)}] $inputs
  set_output_delay {*}$edge -min [expr {-$flow(port_hold_margin)}] $outputs
  puts "port hold: [llength $inputs] inputs and [llength $outputs] outputs with $flow(port_hold_margin) ps more margin"
  repair_timing -hold -hold_margin $flow(hold_margin)
  read_sdc $::env(SDC_FILE)
}

# Give a pin's early and late rising clock arrival at a corner
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "partition clocks: no rising clock arrival at $pin at the $corner corner"
  }
  return [list $early $late]
}

# Give a pin's clock arrival midway between early and late
proc clock_pin_mid {pin corner} {
  lassign [clock_pin_arrival $pin $corner] early late
  return [expr {($early + $late) / 2.0}]
}

# Find the quoted text after a mark, and where it ends
proc quoted_after {text mark {from 0}} {
  set at [string first $mark $text $from]
  if {$at < 0} {
    return {}
  }
  set first [expr {[string first "\"" $text $at] + 1}]
  set last [expr {[string first "\"" $text $first] - 1}]
  return [list [string range $text $first $last] $last]
}

# Read a view's clock insertion at a slew, the mean of its shortest and longest rising paths
proc view_insertion {view slew} {
  set in [open $view]
  set text [read $in]
  close $in
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text]
    set rise [string first "cell_rise(" $text $at]
    if {$at < 0 || $rise < 0} {
      error "partition clocks: $view has no $kind"
    }
    set template [string range $text [expr {$rise + 10}] [expr {[string first ")" $text $rise] - 1}]]
    set values [split [lindex [quoted_after $text "values(" $rise] 0] ,]
    set indices [split [lindex [quoted_after $text "index_1(" [string first "lu_table_template($template)" $text]] 0] ,]
    if {[llength $values] == 0 || [llength $values] != [llength $indices]} {
      error "partition clocks: $view has no table for $kind"
    }
    set value [lindex $values end]
    for {set i 1} {$i < [llength $indices]} {incr i} {
      set high [lindex $indices $i]
      if {$slew <= $high} {
        set low [lindex $indices $i-1]
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
        break
      }
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

# Find the instance that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find an instance's input pin
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Place each partition's registers a set time behind the top's mean clock arrival at the fast corner
# The port budgets count from the top registers' mean clock arrival, and the ports that the top
# wires straight to a partition lose every picosecond by which its registers miss their aim: on two
# routed tops the tree builder put them from 5 ps before to 28 ps after the mean at the fast corner,
# and the four partitions up to 22 ps apart. The registers' arrival is the pin's plus the mean of
# its view's shortest and longest clock paths. An early pin gets tree buffers in front of it and a
# late pin has its leaf taken one level up the tree, one step at a time while a step brings the
# partition nearer its aim, with the mean timed again after each step, since a leaf that moves up
# loads the trunk above it. The estimate named times each step, and the constraints are read again
# afterwards. On global routes the clock estimate put the partitions 55 ps earlier than the routed
# layout did, so this runs on the placement's estimate alone.
proc place_partition_clocks {estimate} {
  global flow
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $flow(blocks)} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set delay_cell [lindex $flow(cts_buffers) 0]
    foreach inst $partitions {
      set name [$inst getName]
      set pin [get_pins $name/$flow(clock_port)]
      set iterm [$inst findITerm $flow(clock_port)]
      set insertion [view_insertion $::env(BLOCK_VIEWS)/[[$inst getMaster] getName]_fast.lib [get_property $pin slew_max]]
      set offset [expr {[clock_pin_mid $pin fast] + $insertion - [mean_clock_arrival $flow(clock_port) fast]
        - $flow(partition_clock_lag)}]
      set start $offset
      set steps 0
      while {$steps < 4 && abs($offset) > 1.0} {
        if {$offset < 0} {
          set before [$iterm getNet]
          set box [$iterm getBBox]
          insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -buffer_name partition_clock_delay -net_name partition_clock_net
          estimate_parasitics $estimate
          set now [expr {[clock_pin_mid $pin fast] + $insertion - [mean_clock_arrival $flow(clock_port) fast]
            - $flow(partition_clock_lag)}]
          if {abs($now) < abs($offset)} {
            set offset $now
            incr steps
            continue
          }
          set net [$iterm getNet]
          set buffer [driver_of $net]
          $iterm disconnect
          $iterm connect $before
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $net
        } else {
          set leaf [driver_of [$iterm getNet]]
          if {$leaf eq "" || [[$leaf getMaster] getName] ni $flow(cts_buffers)} {
            break
          }
          set leaf_input [input_of $leaf]
          set before [$leaf_input getNet]
          set upper [driver_of $before]
          if {$upper eq "" || [[$upper getMaster] getName] ni $flow(cts_buffers)} {
            break
          }
          $leaf_input disconnect
          $leaf_input connect [[input_of $upper] getNet]
          estimate_parasitics $estimate
          set now [expr {[clock_pin_mid $pin fast] + $insertion - [mean_clock_arrival $flow(clock_port) fast]
            - $flow(partition_clock_lag)}]
          if {abs($now) < abs($offset)} {
            set offset $now
            incr steps
            continue
          }
          $leaf_input disconnect
          $leaf_input connect $before
        }
        estimate_parasitics $estimate
        break
      }
      puts [format "partition clocks: %s registers %.1f ps from their aim at the fast corner, %.1f ps before %d steps" \
        $name $offset $start $steps]
    }
    read_sdc $::env(SDC_FILE)
    estimate_parasitics $estimate
    foreach corner {slow fast} {
      set mean [mean_clock_arrival $flow(clock_port) $corner]
      foreach inst $partitions {
        set pin [get_pins [$inst getName]/$flow(clock_port)]
        set insertion [view_insertion $::env(BLOCK_VIEWS)/[[$inst getMaster] getName]_$corner.lib [get_property $pin slew_max]]
        puts [format "partition clocks: %s registers %.1f ps from the mean at the %s corner" [$inst getName] \
          [expr {[clock_pin_mid $pin $corner] + $insertion - $mean}] $corner]
      }
    }
  }
}
