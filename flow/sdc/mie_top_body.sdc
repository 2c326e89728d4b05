# Top constraints common to both modes

# propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# load and drive the ports
# Set sdc_without_drivers (or SDC_WITHOUT_DRIVERS in the environment) to 1 when timing views
# are written, because a view counts the clock port's driving cell into every arc.
set_load 2.0 [all_outputs]
set without_drivers [expr {([info exists ::sdc_without_drivers] && $::sdc_without_drivers)
    || ([info exists ::env(SDC_WITHOUT_DRIVERS)] && $::env(SDC_WITHOUT_DRIVERS))}]
if {!$without_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# derate for on-chip variation
# The partition's timing views carry its derates in their setup and hold arcs and none in their
# clock-to-output arcs, as a slow view written with and without them showed. Only cell and net
# delays are derated here, never checks, so every path through a partition takes 5% once.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM views have a typical corner only, so their delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# time the four front ends
set fe_budget 285
set fe_inputs [get_ports -filter "direction == input" fe?_*]
set fe_outputs [get_ports -filter "direction == output" fe?_*]
set_input_delay {*}$core_edge -max $fe_budget $fe_inputs
set_input_delay {*}$core_edge -min 0 $fe_inputs
set_output_delay {*}$core_edge -max $fe_budget $fe_outputs
set_output_delay {*}$core_edge -min 0 $fe_outputs

# time the four DRAM schedulers
set dram_budget 320
set dram_inputs [get_ports -filter "direction == input" dram?_*]
set dram_outputs [get_ports -filter "direction == output" dram?_*]
set_input_delay {*}$core_edge -max $dram_budget $dram_inputs
set_input_delay {*}$core_edge -min 0 $dram_inputs
set_output_delay {*}$core_edge -max $dram_budget $dram_outputs
set_output_delay {*}$core_edge -min 0 $dram_outputs

# time the AHB-Lite port on the fabric clock
set ahb_budget 715
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_edge -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# time the test ports
# Chains 0 to 32 shift on the core clock and chain 33 on the fabric clock. They carry data only in
# the shift mode, where their ports have 30% of the functional core period, as at the partition. In
# the functional mode scan_in reaches only scan inputs that scan_en holds unselected, and nothing
# samples scan_out. Sign-off still asks for a delay above 0 on every port in every mode, so both
# get 10% there.
set scan_budget [expr {round(0.30 * 709)}]
set idle_scan_budget [expr {round(0.10 * 709)}]
set chain_budget [expr {$sdc_mode eq "shift" ? $scan_budget : $idle_scan_budget}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set control_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max $scan_budget $control_inputs
set_input_delay {*}$core_edge -min 0 $control_inputs
set_input_delay {*}$core_edge -max $chain_budget [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max $chain_budget [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_edge -max $chain_budget [get_ports {scan_in[33]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$fabric_edge -max $chain_budget [get_ports {scan_out[33]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[33]}]

# bound the asynchronous resets
# Both resets assert asynchronously into their mie_reset_sync and release through its two flops,
# so they have no clock. Bound the core reset within one core period, so that assertion reaches
# the synchronizer's clear pins, and anything else that reads the pin, in the cycle that it starts.
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_core_n]
# Release is resynchronized by the two flops, so removal and hold from the pin are not checked.
set_false_path -hold -from [get_ports rst_core_n]
# Bound the fabric reset within one fabric period, for the same reason on its own clock.
set_max_delay -ignore_clock_latency 1428 -from [get_ports rst_fabric_n]
# Release is resynchronized by the two flops, so removal and hold from the pin are not checked.
set_false_path -hold -from [get_ports rst_fabric_n]

# bound the clock crossing
# Core and fabric registers talk only through the four-phase handshake, whose flags pass two-flop
# synchronizers while the data they qualify stay still. Bound every crossing path to one core
# period, so that the data settle before the flag that follows them can be sampled.
set crossing_bound 709
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Hold between unrelated clocks has no meaning, and the synchronizers absorb any early change.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Hold between unrelated clocks has no meaning, and the synchronizers absorb any early change.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
