# Partition constraints common to both modes

# propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# load and drive the ports
# Set sdc_without_drivers (or SDC_WITHOUT_DRIVERS in the environment) to 1 when the timing views
# are written, because a view counts the clock port's driving cell into every arc.
set_load 2.0 [all_outputs]
set without_drivers [expr {([info exists ::sdc_without_drivers] && $::sdc_without_drivers)
    || ([info exists ::env(SDC_WITHOUT_DRIVERS)] && $::env(SDC_WITHOUT_DRIVERS))}]
if {!$without_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# derate for on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM views have a typical corner only, so their delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# time the front end
set fe_budget 285
set fe_inputs [get_ports -filter "direction == input" fe_*]
set fe_outputs [get_ports -filter "direction == output" fe_*]
set_input_delay {*}$core_edge -max $fe_budget $fe_inputs
set_input_delay {*}$core_edge -min 0 $fe_inputs
set_output_delay {*}$core_edge -max $fe_budget $fe_outputs
set_output_delay {*}$core_edge -min 0 $fe_outputs

# time the DRAM scheduler
set dram_budget 320
set dram_inputs [get_ports -filter "direction == input" dram_*]
set dram_outputs [get_ports -filter "direction == output" dram_*]
set_input_delay {*}$core_edge -max $dram_budget $dram_inputs
set_input_delay {*}$core_edge -min 0 $dram_inputs
set_output_delay {*}$core_edge -max $dram_budget $dram_outputs
set_output_delay {*}$core_edge -min 0 $dram_outputs

# time the partition-to-top ports
# The top registers each of these signals at its own end, and the wire from the pin to that register
# is the top's share of the functional cycle. Where that register sits at a bank or in the top's
# control logic, up to about 620 um away on M6 and M7, the top keeps 60% (425 ps of 709 ps) for
# clock-to-output, the buffered wire and setup, and the partition has the rest for a register at its pin.
# The counter replies and the reset leave registers in the 16 um strip right above the partition's
# pins, so the top needs only 25% (177 ps) for clock-to-output and a stub. Inside the partition
# the reset is synchronous, so it is timed as data. The shift mode keeps these budgets, which are
# tighter than its own period asks.
set functional_period 709
set far_budget [expr {round(0.60 * $functional_period)}]
set near_budget [expr {round(0.25 * $functional_period)}]
set near_inputs [get_ports {ctr_rsp_* rst_core_n}]
set far_inputs [get_ports -filter "direction == input" {ctr_req_* meta_* rebase_* key_* cfg_* pc_id}]
set far_outputs [get_ports -filter "direction == output" {ctr_* meta_* rebase_* key_* stat_*}]
set_input_delay {*}$core_edge -max $near_budget $near_inputs
set_input_delay {*}$core_edge -min 0 $near_inputs
set_input_delay {*}$core_edge -max $far_budget $far_inputs
set_input_delay {*}$core_edge -min 0 $far_inputs
set_output_delay {*}$core_edge -max $far_budget $far_outputs
set_output_delay {*}$core_edge -min 0 $far_outputs

# time the test ports
set scan_budget [expr {round(0.30 * $functional_period)}]
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_edge -max $scan_budget $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
