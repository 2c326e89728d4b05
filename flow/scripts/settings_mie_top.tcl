# Top layout settings

# libraries
set flow(vt_list) {L R SL}
set flow(macros) {fakeram7_256x256 fakeram_256x64}
set flow(blocks) {mie_pc}
# Repair keeps off SLVT here, because with it the placed share passed the 28% limit.
set flow(slvt_limit) 0.28
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* *_SL}

# floorplan
# The die is the row of partitions plus the band above them, at the plan's 5:1 outline where that is wider.
# The band holds the 84 um counter macros with 2 um halos, the crossbar strip below them and a 2 um margin.
# The strip is 26 um, not the plan's 16: over the partitions the top has only M7, which runs north to
# south, so every east to west wire passes the strip or the band, and at 16 um the strip overflowed.
set flow(outline) blocks
set flow(aspect) 5.0
set flow(band_height) 116.0
set flow(edge_margin) 4.32
set flow(core_margin) 1.08
set flow(die_step_x) 0.432
set flow(site) asap7sc7p5t

# partitions
# The channel is the 12 um limit rounded down to the placement step, so every copy lands on the same tracks.
set flow(partition_pattern) {u_pc*}
set flow(partition_channel) 11.664

# pins
set flow(pin_layer) M5
set flow(pin_edge_margin) 2.0
set flow(south_ports) {fe* dram*}
set flow(south_map) {{^(fe|dram)(\d)_(.*)$} {u_pc\2} {\1_\3}}
# The AHB-Lite and test pins stand on the north edge just west of the bank macros, where the slave's
# logic can sit under them; over the macros the ports' paths were 190 to 260 ps short.
set flow(north_range) {0.16 0.29}
set flow(clock_port) clk_core
set flow(north_near_clock) {}

# Scan bit 8k+i of the top is chain i of partition k, so its pin stands above that partition's pin.
proc north_target {name} {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit < 32} {
    return [list u_pc[expr {$bit / 8}] "scan_$direction\[[expr {$bit % 8}]\]"]
  }
  return ""
}

# macros, bank 0 to 3 west to east in the middle of the band
set flow(macro_groups) {
  bank0 {fakeram7_256x256 {*g_bank\[0\]*} fakeram_256x64 {*g_bank\[0\]*}}
  bank1 {fakeram7_256x256 {*g_bank\[1\]*} fakeram_256x64 {*g_bank\[1\]*}}
  bank2 {fakeram7_256x256 {*g_bank\[2\]*} fakeram_256x64 {*g_bank\[2\]*}}
  bank3 {fakeram7_256x256 {*g_bank\[3\]*} fakeram_256x64 {*g_bank\[3\]*}}
}
set flow(macro_counts) {bank0 4 bank1 4 bank2 4 bank3 4}
set flow(macro_centre_group) {}
set flow(macro_halo) 2.0
set flow(pin_channel) 6.0
set flow(channel_per_pin) 0
set flow(macro_group_gap) 48.0
set flow(macro_top_gap) 2.0
set flow(macro_snap) 0.024

# fences
# Each port's reply registers stand in the strip just over the partition pins that they drive, and the
# crossbar's stage registers of all four ports in the strip at the middle of the die, above them.
# The fences are inclusive: exclusive ones pushed the rebase unit aside, and the worst slack fell 91 ps further.
# The ports' bank queues stay out: with them the stage fence held 3,440 registers and jammed the strip.
set flow(fence_type) INCLUSIVE
set flow(fence_pin_margin) 5.0
set flow(fence_port_height) 8.0
set flow(fence_middle_half_width) 95.0

proc fence_boxes {block} {
  global flow
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # find the strip between the partitions and the bank macros
  set strip_top [$die yMax]
  set strip_bottom 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getName] in $flow(macros)} {
      set strip_top [expr {min($strip_top, [$box yMin])}]
    } elseif {[$master getName] in $flow(blocks)} {
      set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
    }
  }
  set strip_bottom [expr {double($strip_bottom) / $dbu}]
  set strip_top [expr {double($strip_top) / $dbu - $flow(macro_halo)}]
  set port_top [expr {$strip_bottom + $flow(fence_port_height)}]

  # place each port's reply registers over the partition pins that they drive
  set fences {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_pc(\d+)$} [$inst getName] -> port]} {
      continue
    }
    foreach {kind registers pins} {ctr ctr_rsp_* ctr_* end rebase_end_* rebase_end_*} {
      set low {}
      set high {}
      foreach iterm [$inst getITerms] {
        if {[string match $pins [[$iterm getMTerm] getName]]} {
          set box [$iterm getBBox]
          set low [expr {$low eq {} ? [$box xMin] : min($low, [$box xMin])}]
          set high [expr {$high eq {} ? [$box xMax] : max($high, [$box xMax])}]
        }
      }
      set x0 [expr {double($low) / $dbu - $flow(fence_pin_margin)}]
      set x1 [expr {double($high) / $dbu + $flow(fence_pin_margin)}]
      lappend fences [list ${kind}_port$port [list "*g_port\\\[$port\\\].u_port.$registers"] \
        [list $x0 $strip_bottom $x1 $port_top]]
    }
  }

  # place every port's stage registers at the middle of the die
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  lappend fences [list reply_stage \
    [list {*g_port\[*\].u_port.rsp_*_q*} {*g_port\[*\].u_port.end_*_q*}] \
    [list [expr {$centre - $flow(fence_middle_half_width)}] $port_top \
      [expr {$centre + $flow(fence_middle_half_width)}] $strip_top]]
  return [lsort -index 0 $fences]
}

# taps
set flow(tap_cell) TAPCELL_ASAP7_75t_R
set flow(tap_distance) 25

# power grid
# Bumps are assumed on a 50 um pitch until integration gives the map, VDD and VSS straps alternating.
set flow(pdn_pin_layers) {}
set flow(pdn_upper) 1
set flow(sram_grid_halo) 1.0
set flow(bump_pitch) 50.0
set flow(pdn_bump_strap) 2.0
# Three 2 um straps at 6 um cover 14 um of an assumed 16 um pad; at 4 um the grid builder dropped every other one.
set flow(pdn_pad_straps) 3
set flow(pdn_pad_strap_pitch) 6.0
set flow(pdn_m8_offset) 10.0
set flow(pdn_m9_offset) 10.0

# routing
set flow(signal_layers) M2-M7
set flow(clock_layers) M4-M7
# Nets whose pins span more than 300 um route on M6 and M7 only, as the plan asks of the crossbar.
set flow(long_net_layers) M6-M7
set flow(long_net_length) 300.0

# scan
set flow(scan_chains) 2
set flow(scan_enable_port) scan_en
set flow(scan_swap) {DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_ DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_ DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_}
set flow(scan_domains) {clk_core {32} clk_fabric {33}}
set flow(scan_in_port) scan_in
set flow(scan_out_port) scan_out
set flow(scan_strip) 20.0
set flow(sync_first) {*.meta$* *.meta}

# placement
set flow(place_density) 0.55
set flow(setup_margin) 0
set flow(max_fanout) 24
set flow(direct_ports) {fe* dram*}
