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

# Tighten the budgets of the ports that the top wires straight to its own pins
# The top can't buffer those nets, and its tree reaches this level's registers with an offset and with
# more on-chip variation than this level's own tree shows, so the repairs time these ports against
# budgets widened by a setup and a hold margin for each direction. Only the repairs see them: the
# constraints are read again before any report.
proc tighten_straight_ports {} {
  global flow
  if {[llength $flow(straight_ports)] == 0} {
    return
  }
  set edge [at_mean_arrival $flow(clock_port)]
  foreach {pattern budget_name} $flow(straight_ports) {
    if {![info exists ::$budget_name]} {
      error "straight ports: the constraints set no $budget_name for $pattern"
    }
    set budget [set ::$budget_name]
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" $pattern]
      if {[llength $ports] == 0} {
        error "straight ports: no $direction matches $pattern"
      }
      set setup [expr {$budget + [dict get $flow(straight_setup_margins) $direction]}]
      set hold [expr {-[dict get $flow(straight_hold_margins) $direction]}]
      set_${direction}_delay {*}$edge -max $setup $ports
      set_${direction}_delay {*}$edge -min $hold $ports
      puts "straight ports: [llength $ports] ${direction}s $pattern at $setup ps late and $hold ps early"
    }
  }
}
