# Partition layout settings

# libraries
set flow(vt_list) {L R SL}
set flow(macros) {fakeram_256x64 fakeram7_256x34 fakeram7_64x256}
set flow(blocks) {}
# Repair may use SLVT here; the placed share stays near 11%, under the 28% limit.
set flow(slvt_limit) 0.28
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}

# floorplan
# The outline keeps the plan's 272 x 121 um shape at any synthesized area.
set flow(outline) utilization
set flow(utilization) 0.63
set flow(aspect) [expr {272.0 / 121.0}]
# The outline at RTL freeze is the partition's limit on area.
set flow(outline_max) {303.264 136.350}
set flow(core_margin) 1.08
set flow(die_step_x) 0.432
set flow(site) asap7sc7p5t

# pins
set flow(pin_layer) M5
set flow(pin_edge_margin) 2.0
set flow(south_ports) {fe_* dram_*}
set flow(south_map) {}
set flow(north_range) {0.0 1.0}
set flow(clock_port) clk_core
set flow(north_near_clock) {ctr_* meta_* rebase_*}

# macros, west to east along the north edge
# Each group is a unit, given as pairs of master name and instance pattern.
set flow(macro_groups) {
  staging {fakeram7_64x256 *stag*}
  key     {fakeram7_64x256 *key*}
  delta   {fakeram_256x64 *delta* fakeram7_256x34 *delta*}
}
set flow(macro_counts) {staging 1 key 2 delta 6}
set flow(macro_centre_group) key
set flow(macro_halo) 2.0
set flow(pin_channel) 6.0
# A channel is widened by 0.01 um for each pin that faces it, where that is more than the pin channel.
set flow(channel_per_pin) 0.01
set flow(macro_group_gap) 0
set flow(macro_top_gap) 0
set flow(macro_snap) 0.024

# fences
proc fence_boxes {block} {
  return {}
}

# taps
set flow(tap_cell) TAPCELL_ASAP7_75t_R
set flow(tap_distance) 25

# power grid
set flow(pdn_pin_layers) M6
set flow(pdn_upper) 0
# Straps as width, spacing, pitch and offset (um). The M2 rails are fed at every M5 strap, so the M5
# pitch of 2.7 um halves their length between vias. The offset puts a strap pair inside the 2.9 um
# channel beside the first delta SRAM and just short of the row ends west of the staging SRAM,
# where the SRAMs' clock buffers drew the worst drop. The M6 offset centres the straps between the
# core's bottom and top rows.
set flow(pdn_m5_straps) {0.12 0.072 2.7 2.15}
set flow(pdn_m6_straps) {0.288 0.096 5.4 2.133}
# The SRAM grids stop short of the row halo, so the core straps still reach the rails beside each macro.
set flow(sram_grid_halo) 1.0

# clock tree
# Clock wires are estimated on M5, where the tree is routed, and not at the platform's 51 ohm/um.
set flow(cts_wire_layer) M5
# SLVT buffers took the tree from 326-356 ps to 281-315 ps of latency and the CTS-stage WNS from -96.0 to -84.3 ps.
set flow(cts_buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set flow(cts_root_buffer) BUFx12_ASAP7_75t_SL
set flow(cts_max_skew) 30
set flow(cts_max_slew) 50
set flow(sram_clock_pin) clk
# Hold is repaired to 10 ps, which leaves room for timing across the levels and for the SRAMs' typical-only views.
set flow(hold_margin) 10
# High effort took the clock tree stage's repair from -84.3 to -55.4 ps, in 306 s instead of 50 on 3 threads.
set flow(repair_effort) high
set flow(tie_pins) {}
set flow(buffer_case_ports) 0
set flow(case_port_trees) {scan_en test_mode}
set flow(case_port_slew_margin) 20
# The constraints carry the straight-wired ports' margins, so no repair adds its own.
set flow(port_hold_ports) {}
set flow(port_hold_margin) 0

# skew on purpose
set flow(skew_paths) 0

# routing
set flow(signal_layers) M2-M6
set flow(clock_layers) M4-M6
set flow(long_net_layers) {}
set flow(long_net_length) 0
set flow(route_adjustments) {M2-M6 0.25}
set flow(route_repairs) {design setup hold}
set flow(route_allow_congestion) 0
set flow(route_fix_rounds) 3
set flow(fill_cells) {DECAPx10_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx1_ASAP7_75t_ FILLER_ASAP7_75t_ FILLERxp5_ASAP7_75t_}
set flow(spef_corners) {slow fast typical}
set flow(eco_rounds) 3
# The rounds' own extraction leaves the clock wires out and read the partition 7 to 11 ps better than
# its routed report, so they aim for 12 ps.
set flow(eco_round_setup_margin) 12
# After the rounds, hold cells come out of paths that still miss setup where the extracted wires
# leave them more hold than they need: a BUFx2 is about 14 ps at FF, and 10 ps of hold stays.
set flow(eco_unpad) 1
set flow(unpad_setup_target) 5.0
set flow(unpad_cell_pattern) hold*
set flow(eco_hold_cell) BUFx2_ASAP7_75t_R
set flow(eco_hold_cell_delay) 14.0
set flow(eco_hold_margin) 10.0

# scan
set flow(scan_chains) 8
set flow(scan_enable_port) scan_en
set flow(scan_swap) {DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_ DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_ DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_}
set flow(scan_domains) {clk_core {0 1 2 3 4 5 6 7}}
set flow(scan_in_port) scan_in
set flow(scan_out_port) scan_out
set flow(scan_strip) 15.0
set flow(sync_first) {*.meta$* *.meta}

# placement
# The partition keeps the untimed placement after scan stitching (see place.tcl) of its signed-off layout.
set flow(place_timed) 0
# At 0.70 the cells spread more evenly than at 0.74, and less of the die was over the routes' capacity.
set flow(place_density) 0.70
set flow(setup_margin) 0
set flow(max_fanout) 24
set flow(direct_ports) {}
set flow(keep_port_buffers) 1
set flow(port_buffers_after_repair) 0
set flow(port_buffer) BUFx2_ASAP7_75t_R
