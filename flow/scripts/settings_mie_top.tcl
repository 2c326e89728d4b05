# Top layout settings

# libraries
set flow(vt_list) {L R SL}
set flow(macros) {fakeram7_256x256 fakeram_256x64}
set flow(blocks) {mie_pc}
# Placement's repair keeps off SLVT here, because with it the placed share passed the 28% limit. The
# repairs from the clock tree on may use it: they swap only cells on late paths, and the share was
# 16.9% after global routing on the timed placement.
set flow(slvt_limit) 0.28
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* *_SL}
set flow(late_dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}

# floorplan
# The die is the row of partitions plus the band above them, at the given outline where that is wider.
# The band holds the 84 um counter macros with 2 um halos, the crossbar strip below them and a 2 um margin.
# The strip is 42 um, not the plan's 16: over the partitions the top has only M7, which runs north to
# south, so every east to west wire passes the strip or the band. At 26 um the detailed router could not
# route the strip, and the global router put 9% of the die over what detailed routing can fill.
# The aspect keeps the die as wide as the 5:1 outline of the 116 um band, so it is 4.70:1 now.
set flow(outline) blocks
set flow(aspect) 4.702
set flow(band_height) 132.0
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
set flow(north_range) {0.0887 0.2187}
set flow(clock_port) clk_core
set flow(north_near_clock) {}

# Scan bit 8k+i of the top is chain i of partition k, so its pin stands above that partition's pin.
proc north_target {name} {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit < 32} {
    return [list u_pc[expr {$bit / 8}] "scan_$direction\[[expr {$bit % 8}]\]"]
  }
  return ""
}

# macros, bank 0 to 3 west to east in the band
# The row of banks is centred 90 um west of the die's middle, on the partitions' counter-request pins,
# which stand 82 um from each partition's west edge, so that partition 0's requests to bank 3 and
# partition 3's to bank 0 cross about the same distance. Centred on the die, the layout of the mended
# RTL missed setup by 57.9 ps, every miss on a west partition's way to an east bank, while partition 3's
# way to bank 0 had 34 ps in hand; centred here it reads -0.7 ps, on a key copy (run record Counter
# requests across the top). The AHB-Lite pins above moved west with the banks.
set flow(macro_groups) {
  bank0 {fakeram7_256x256 {*g_bank\[0\]*} fakeram_256x64 {*g_bank\[0\]*}}
  bank1 {fakeram7_256x256 {*g_bank\[1\]*} fakeram_256x64 {*g_bank\[1\]*}}
  bank2 {fakeram7_256x256 {*g_bank\[2\]*} fakeram_256x64 {*g_bank\[2\]*}}
  bank3 {fakeram7_256x256 {*g_bank\[3\]*} fakeram_256x64 {*g_bank\[3\]*}}
}
set flow(macro_counts) {bank0 4 bank1 4 bank2 4 bank3 4}
set flow(macro_centre_group) {}
set flow(macro_centre_offset) -90.0
set flow(macro_halo) 2.0
set flow(pin_channel) 6.0
set flow(channel_per_pin) 0
set flow(macro_group_gap) 48.0
set flow(macro_top_gap) 2.0
set flow(macro_stack_gap) 0.5
set flow(macro_snap) 0.024

# fences
# Each partition's copies of the top's outputs, and the first registers of its outputs, stand in the strip
# just over the partition pins that they face: the counter replies, the rebase messages with the partition's
# own rebase request, and the configuration and status copies. The port's bank queues stand in the strip
# above its counter replies, so that the long wire from the banks ends in the queues and the select that
# follows them is short.
# The fences are inclusive: exclusive ones pushed the rebase unit aside, and the worst slack fell 91 ps further.
# Each entry gives the fence's kind, the partition pins that it faces, its margin beside them, its bottom
# and top above the partitions (um) and its registers, where <k> stands for the partition's index.
set flow(fence_type) INCLUSIVE
# The AHB-Lite slave's control, read data and shadow key registers stand under its pins on the north edge,
# since its read select comes from the address pins late in the fabric cycle. The staged key words stay out,
# because the key copies of all four partitions read them: with them the fence drew those copies off their pins.
set flow(fence_ahb_margin) 20.0
set flow(fence_ahb_height) 20.0
set flow(fence_ahb_registers) {ahb_hrdata* hresp_q* hreadyout_q* state* data_* settle* xfer_* shadow_* u_ack_sync.* u_alive_sync.*}
# The reset synchronizers stand just under the reset pins, below the AHB-Lite fence, because the pin's
# 709 ps bound holds only the wire to them. Left free, the core's was drawn 560 um east by its fan-out.
set flow(fence_reset_margin) 10.0
set flow(fence_reset_height) 10.0
set flow(fence_reset_registers) {u_core_sync.* u_fabric_sync.*}
set flow(fence_groups) {
  ctr {ctr_*} 5.0 0.0 8.0 {g_port<k>.u_port.ctr_rsp_*}
  queue {ctr_*} 60.0 8.0 24.0 {g_port<k>.u_port.g_queue*}
  rebase {rebase_*} 5.0 0.0 8.0 {g_port<k>.u_port.rebase_end_* u_rebase.pending<k>* u_rebase.pending_page<k>*
    u_rebase.end_valid_q<k>* u_rebase.end_page_q<k>* u_rebase.done_q<k>* u_rebase.cmd_valid<k>*
    u_rebase.cmd_page_out<k>* u_rebase.cmd_old_out<k>* u_rebase.cmd_new_out<k>*}
  cfg {cfg_* stat_*} 5.0 0.0 8.0 {u_regs.cfg_enable<k>* u_regs.meta_base_out<k>* u_regs.cfg_init_start<k>*
    u_regs.ready_pin<k>* u_regs.init_done_pin<k>* u_regs.meta_refused_pin<k>* u_regs.poison_stored_pin<k>*}
}
# The middle registers of the configuration and status chains and of rebase control's page copies stand at
# a third and two thirds of the way from the partition pins to the chain's other end, so that each of the
# three wires gets a cycle to itself. Left to the placer they gathered at one end, and the first wire took
# most of the distance. The other end is the centre of the AHB-Lite pins, beside which the registers'
# own logic stands, or the centre of the bank row for rebase control. Each stage has a band of its own in the strip,
# over the bank queues, because a chain's two boxes overlap where it is short.
# Each entry gives the chain's partition pins, its other end, its box width (um) and its stages, each a
# share of the way from the pins, a bottom and top above the partitions (um) and its registers.
set flow(fence_chains) {
  cfg {cfg_* stat_*} ahb 20.0 {
    0.333 24.0 28.5 {u_regs.meta_base_near<k>* u_regs.enable_near<k>* u_regs.init_near<k>*
      u_regs.ready_mid<k>* u_regs.init_done_mid<k>* u_regs.meta_refused_mid<k>* u_regs.poison_stored_mid<k>*}
    0.667 28.5 33.0 {u_regs.meta_base_mid<k>* u_regs.enable_mid<k>* u_regs.init_mid<k>*
      u_regs.ready_q<k>* u_regs.init_done_q<k>* u_regs.meta_refused_q<k>* u_regs.poison_stored_q<k>*}
  }
  page {rebase_*} centre 20.0 {
    0.333 33.0 37.5 {u_rebase.page_seen<k>*}
    0.667 37.5 42.0 {u_rebase.page_near<k>*}
  }
}

# Give the span in um of the partition's pins that match one of the patterns
proc pin_span {inst patterns} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set box [$iterm getBBox]
        set low [expr {$low eq {} ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq {} ? [$box xMax] : max($high, [$box xMax])}]
      }
    }
  }
  return [list [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

proc fence_boxes {block} {
  global flow
  set dbu [$block getDbUnitsPerMicron]

  # find the strip over the partitions
  set strip_bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $flow(blocks)} {
      set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
    }
  }
  set strip_bottom [expr {double($strip_bottom) / $dbu}]

  # find the centre of the AHB-Lite pins
  set ahb_low {}
  set ahb_high {}
  foreach bterm [$block getBTerms] {
    if {[string match ahb_* [$bterm getName]]} {
      set box [$bterm getBBox]
      set ahb_low [expr {$ahb_low eq {} ? [$box xMin] : min($ahb_low, [$box xMin])}]
      set ahb_high [expr {$ahb_high eq {} ? [$box xMax] : max($ahb_high, [$box xMax])}]
    }
  }
  set ahb_low [expr {double($ahb_low) / $dbu}]
  set ahb_high [expr {double($ahb_high) / $dbu}]
  set ends [dict create ahb [expr {($ahb_low + $ahb_high) / 2}] \
    centre [expr {double([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 / $dbu + $flow(macro_centre_offset)}]]

  # place each group of registers over the partition pins that it faces
  set fences {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_pc(\d+)$} [$inst getName] -> port]} {
      continue
    }
    foreach {kind pins margin bottom top registers} $flow(fence_groups) {
      lassign [pin_span $inst $pins] low high
      set x0 [expr {$low - $margin}]
      set x1 [expr {$high + $margin}]
      set patterns {}
      foreach register $registers {
        lappend patterns "*u_logic.[string map [list <k> "\\\[$port\\\]"] $register]"
      }
      lappend fences [list ${kind}_port$port $patterns \
        [list $x0 [expr {$strip_bottom + $bottom}] $x1 [expr {$strip_bottom + $top}]]]
    }

    # place the middle registers of each chain along its way
    foreach {kind pins end width stages} $flow(fence_chains) {
      lassign [pin_span $inst $pins] low high
      set start [expr {($low + $high) / 2}]
      set stage 0
      foreach {share bottom top registers} $stages {
        set x [expr {$start + $share * ([dict get $ends $end] - $start)}]
        set patterns {}
        foreach register $registers {
          lappend patterns "*u_logic.[string map [list <k> "\\\[$port\\\]"] $register]"
        }
        incr stage
        lappend fences [list ${kind}_stage${stage}_port$port $patterns \
          [list [expr {$x - $width / 2}] [expr {$strip_bottom + $bottom}] [expr {$x + $width / 2}] \
          [expr {$strip_bottom + $top}]]]
      }
    }
  }

  # place the AHB-Lite slave's registers under its pins
  set top [expr {double([[$block getDieArea] yMax]) / $dbu - $flow(core_margin)}]
  set patterns {}
  foreach register $flow(fence_ahb_registers) {
    lappend patterns "*u_logic.u_ahb.$register"
  }
  lappend fences [list ahb $patterns [list [expr {$ahb_low - $flow(fence_ahb_margin)}] \
    [expr {$top - $flow(fence_ahb_height)}] [expr {$ahb_high + $flow(fence_ahb_margin)}] $top]]

  # place the reset synchronizers under their pins, below the AHB-Lite slave
  set reset_low {}
  set reset_high {}
  foreach bterm [$block getBTerms] {
    if {[string match rst_* [$bterm getName]]} {
      set box [$bterm getBBox]
      set reset_low [expr {$reset_low eq {} ? [$box xMin] : min($reset_low, [$box xMin])}]
      set reset_high [expr {$reset_high eq {} ? [$box xMax] : max($reset_high, [$box xMax])}]
    }
  }
  set patterns {}
  foreach register $flow(fence_reset_registers) {
    lappend patterns "*u_logic.u_reset.$register"
  }
  set top [expr {$top - $flow(fence_ahb_height)}]
  lappend fences [list reset $patterns [list [expr {double($reset_low) / $dbu - $flow(fence_reset_margin)}] \
    [expr {$top - $flow(fence_reset_height)}] [expr {double($reset_high) / $dbu + $flow(fence_reset_margin)}] $top]]

  return [lsort -index 0 $fences]
}

# taps
set flow(tap_cell) TAPCELL_ASAP7_75t_R
set flow(tap_distance) 25

# power grid
# Bumps are assumed on a 50 um pitch until integration gives the map, VDD and VSS straps alternating.
set flow(pdn_pin_layers) {}
set flow(pdn_upper) 1
set flow(pdn_m5_straps) {0.12 0.072 5.4 0.3}
set flow(pdn_m6_straps) {0.288 0.096 5.4 0.513}
set flow(sram_grid_halo) 1.0
set flow(bump_pitch) 50.0
set flow(pdn_bump_strap) 2.0
# Three 2 um straps at 6 um cover 14 um of an assumed 16 um pad; at 4 um the grid builder dropped every other one.
set flow(pdn_pad_straps) 3
set flow(pdn_pad_strap_pitch) 6.0
set flow(pdn_m8_offset) 10.0
set flow(pdn_m9_offset) 10.0

# clock tree
# Clock wires are estimated on M5, where the tree is routed, and not at the platform's 51 ohm/um.
set flow(cts_wire_layer) M5
# The tree is built of SLVT buffers, as the partition's is. With LVT the top's registers were clocked
# about 650 ps after the root at SS, and the derates on that depth cost each path across the boundary
# its share: on one placement sign-off's TNS fell from 17.5 ns to 2.5 ns with SLVT, the straight-wired
# ports' 14.5 ns of it to 8 ps.
set flow(cts_buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set flow(cts_root_buffer) BUFx12_ASAP7_75t_SL
set flow(cts_max_skew) 30
set flow(cts_max_slew) 50
set flow(sram_clock_pin) clk
# The partitions' registers are clocked this long after the top's mean arrival at the fast corner (ps).
# With the top's tree of LVT buffers, which scales more from FF to SS than the partition's, they ran
# 10 to 50 ps ahead of the mean at SS with no lag, which their straight-wired inputs paid for in
# setup, and 20 ps served. With both trees of SLVT, 20 ps left those inputs 3.1 ps at SS in sign-off,
# the outputs -7.9 ps and the dram_req_ready inputs -17.2 ps of hold at FF; 14 ps left -17.8, +10.7
# and -6.2 on one route each (run record Timed placement of the top).
set flow(partition_clock_lag) 14
# Hold is repaired to 10 ps, which leaves room for timing across the levels and for the SRAMs' typical-only views.
set flow(hold_margin) 10
# One tie of each kind drove the partition numbers of all four partitions, with 1.8 ns of slew. The test
# mode, held by case analysis, reaches every partition, and repair passes over such nets unless asked.
set flow(tie_pins) {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
set flow(buffer_case_ports) 1
set flow(case_port_trees) {test_mode scan_en}
set flow(case_port_slew_margin) 20
set flow(case_port_buffer) BUFx4_ASAP7_75t_R
set flow(repair_effort) normal
set flow(port_hold_ports) {}
set flow(port_hold_margin) 0

# skew on purpose
# After the global route's setup repair, the registers and SRAMs at the ends of the worst paths are
# clocked earlier or later by half the difference between their input and output slacks, up to 60 ps,
# in steps of about one SLVT buffer. The banks' tag SRAMs had 30 to 160 ps in hand on their inputs while
# their reads into sc_code missed, and their fsm_way registers 236 ps in hand while the counter SRAMs'
# write data missed (run record Clock skew on purpose at the top).
set flow(skew_paths) 2000
set flow(skew_below) 0
set flow(skew_step) 20
set flow(skew_most) 60
set flow(skew_levels) 8
set flow(skew_delay_cell) BUFx4_ASAP7_75t_SL

# routing
set flow(signal_layers) M2-M7
set flow(clock_layers) M4-M7
# No net is held to M6 and M7. The 1,000 nets over 300 um passed that range on to every buffer that repair
# put on them, 14,933 nets in all, and the detailed router left 294,000 violations, most of them shorts on
# M6 in the strip. The global router still chooses each net's layers by its resistance.
set flow(long_net_layers) {}
set flow(long_net_length) 300.0
set flow(route_adjustments) {M2-M7 0.0}
# Setup and hold are repaired on the global routes, but not slew and load, whose repair alone had not
# ended after 6 minutes on the top's crowded routes.
set flow(route_repairs) {hold setup}
# These repairs time the placement's estimate and not the global routes. On the routed top of the run
# record Wire values at the top, the global routes put the registers' mean clock arrival at FF 99 ps
# later than extraction did and the partitions' pins 62 ps later, so hold repair padded partition
# outputs that had hold in hand, with up to nine buffers on a setup path; the placement's estimate
# came within 30 ps of both.
set flow(route_estimate) -placement
set flow(route_allow_congestion) 1
set flow(route_fix_rounds) 3
set flow(fill_cells) {DECAPx10_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx1_ASAP7_75t_ FILLER_ASAP7_75t_ FILLERxp5_ASAP7_75t_}
set flow(spef_corners) {slow fast typical}
# Each repair round on the routed layout reroutes the crowded die. Three rounds on a routed top 237 ps
# short gained nothing in 337 s: the two that began with slew and wire length lost over 220 ps and were
# taken back. On the top of the mended RTL, 71 ps short after the fixes below, two rounds took it to
# -51.1 ps: the first was undone and the second kept.
set flow(eco_rounds) 2
# The ECO stage fixes the last misses on the routed layout with delay cells, timed on its extracted
# wires. Scan and data inputs short of 10 ps of hold get BUFx2 cells in front of them where their setup
# has room (about 14 ps each at FF and 30 at SS). Registers short of 25 ps of setup get SLVT BUFx2
# cells in front of their clock pin (about 12 ps each at SS), as far as their own output paths and the
# hold of every input allow. Sign-off reads the crossbar's paths up to 26 ps slower than the flow
# (run record Routed fixes at the top).
# Before them, each net whose loads are over the slew limit gets an SLVT BUFx12f halfway between its
# driver and those loads. The step can also split wires that take over a bound on paths short of
# setup (eco_split_wire, eco_split_slack); at 30 ps on ends short of 10 ps it moved 89 loads and took
# the rounds' result from -57.8 to -76.2 ps, so it is not asked for (run record Counter requests
# across the top).
set flow(eco_slew_cell) BUFx12f_ASAP7_75t_SL
set flow(eco_fix) 1
set flow(eco_scan_pin) SI
set flow(eco_hold_margin) 10.0
set flow(eco_hold_cell) BUFx2_ASAP7_75t_R
set flow(eco_hold_cell_delay) 14.0
set flow(eco_hold_cell_slow) 30.0
set flow(eco_clock_pin) CLK
set flow(eco_setup_margin) 3.0
set flow(eco_setup_target) 25.0
set flow(eco_setup_cell) BUFx2_ASAP7_75t_SL
set flow(eco_setup_cell_delay) 12.0
set flow(eco_fast_share) 0.65
# Registers that launch paths short of the setup target, with room on their inputs and hold on their
# outputs, are clocked earlier on a buffer hung up to two levels higher in the tree, where that gains
# at least 5 ps at SS; those that take one net share one SLVT BUFx12.
set flow(eco_early_levels) 2
set flow(eco_early_least) 5.0
set flow(eco_early_cell) BUFx12_ASAP7_75t_SL
# A partition whose inputs miss setup on the extracted wires is clocked later by SLVT BUFx4 cells in
# front of its clock pin, about 12 ps each at SS, as far as its outputs and its inputs' hold allow.
set flow(eco_block_clock_pin) clk_core
set flow(eco_block_cell) BUFx4_ASAP7_75t_SL
set flow(eco_block_cell_delay) 12.0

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
# Signal wires are estimated at M5's values, where the top's long nets run, and not at the platform's
# 32 ohm/um, which had repair put a repeater every 25 to 45 um on the crossbar's wires.
set flow(signal_wire_layer) M5
# The placement after scan stitching is timed (see place.tcl). Left untimed, one buffer tree served near
# and far loads, and the partitions' request pins reached the ports' counts by way of the banks.
set flow(place_timed) 1
set flow(place_density) 0.55
set flow(setup_margin) 0
set flow(max_fanout) 24
set flow(direct_ports) {fe* dram*}
set flow(keep_port_buffers) 0
# Ports that repair left meeting logic get a buffer again after the global route's repairs.
set flow(port_buffers_after_repair) 1
set flow(port_buffer) BUFx2_ASAP7_75t_R

# views
# The resets carry a maximum delay with the clock's latency ignored, which the timing views cannot
# hold, so they get no arc there and the integration notes give their bound.
set flow(view_bound_ports) {rst_core_n rst_fabric_n}
