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

# margins of the straight-wired ports
# The top wires the front-end and DRAM ports straight to these pins and times them from its own mean
# clock arrival, over clock paths about twice as long as this level's. Against this level alone, the
# top of commit 7410435 read its inputs up to 34 ps worse in setup and 34 ps in hold, and its outputs
# up to 32 ps worse in setup and no worse in hold, so these ports carry that here.
set straight_input_setup 35
set straight_input_hold 35
set straight_output_setup 35
set straight_output_hold 10

# time the front end
set fe_budget 285
set fe_inputs [get_ports -filter "direction == input" fe_*]
set fe_outputs [get_ports -filter "direction == output" fe_*]
set_input_delay {*}$core_edge -max [expr {$fe_budget + $straight_input_setup}] $fe_inputs
set_input_delay {*}$core_edge -min [expr {-$straight_input_hold}] $fe_inputs
set_output_delay {*}$core_edge -max [expr {$fe_budget + $straight_output_setup}] $fe_outputs
set_output_delay {*}$core_edge -min [expr {-$straight_output_hold}] $fe_outputs

# time the DRAM scheduler
set dram_budget 320
set dram_inputs [get_ports -filter "direction == input" dram_*]
set dram_outputs [get_ports -filter "direction == output" dram_*]
set_input_delay {*}$core_edge -max [expr {$dram_budget + $straight_input_setup}] $dram_inputs
set_input_delay {*}$core_edge -min [expr {-$straight_input_hold}] $dram_inputs
set_output_delay {*}$core_edge -max [expr {$dram_budget + $straight_output_setup}] $dram_outputs
set_output_delay {*}$core_edge -min [expr {-$straight_output_hold}] $dram_outputs

# time the partition-to-top ports
# The top registers each of these signals at its own end, so the period is split between the
# partition's register at the pin and the top's register. On the placed top of the run record "Port
# budgets against the placed top" the partition took 181 to 298 ps from its clock to an output pin
# and at most 308 ps from an input pin to its register, so the top gets 60% (425 ps of 709 ps) and
# no more. The top's registers lay up to about 800 um from the pins there and its side took up to
# 635 ps, so those paths need registers near the pins at the top, which no split of the budget can
# replace.
# The counter replies count as far ports too, because the top places their registers up to 322 um
# from the pins and not in the strip above them. The partition takes at most 165 ps of them.
# The reset keeps 25% (177 ps), because the partition spreads it to every flop without a register and
# that took 456 ps of the 511 ps left. Inside the partition the reset is synchronous, so it is timed
# as data. The shift mode keeps these budgets, which are tighter than its own period asks.
set functional_period 709
set far_budget [expr {round(0.60 * $functional_period)}]
set near_budget [expr {round(0.25 * $functional_period)}]
set near_inputs [get_ports rst_core_n]
set far_inputs [get_ports -filter "direction == input" {ctr_* meta_* rebase_* key_* cfg_* pc_id}]
set far_outputs [get_ports -filter "direction == output" {ctr_* meta_* rebase_* key_* stat_*}]
set_input_delay {*}$core_edge -max $near_budget $near_inputs
set_input_delay {*}$core_edge -min 0 $near_inputs
set_input_delay {*}$core_edge -max $far_budget $far_inputs
set_input_delay {*}$core_edge -min 0 $far_inputs
set_output_delay {*}$core_edge -max $far_budget $far_outputs
set_output_delay {*}$core_edge -min 0 $far_outputs
# The counter requests leave the partition with less. Each bank takes a request from any partition into
# the head of that partition's queue, which its lookup reads in the same cycle, so the head stands by
# the bank and the wire from the farthest partition crosses most of the die in that cycle. With 60%
# the partition took 200 ps from its register to these pins, through an inverter shared with its own
# logic, and the top of the mended RTL missed by up to 51 ps on them. They get 71% (503 ps), and the
# partition 206 ps. Of 70, 71 and 72%, 71% gave the earliest pins and met (run record Counter
# requests across the top).
set ctr_request_budget [expr {round(0.71 * $functional_period)}]
set_output_delay {*}$core_edge -max $ctr_request_budget [get_ports -filter "direction == output" ctr_req_*]

# time the test ports
# The chains carry data only in the shift mode, where their ports have 30% of the functional
# period, tighter than the shift period asks. In the functional mode scan_in reaches only scan
# inputs that scan_en holds unselected, and nothing samples scan_out. Sign-off still asks for a
# delay above 0 on every port in every mode, so both get 10% there, which keeps the path within
# a cycle without taking time from the logic around it.
set scan_budget [expr {round(0.30 * $functional_period)}]
set idle_scan_budget [expr {round(0.10 * $functional_period)}]
set chain_budget [expr {$sdc_mode eq "shift" ? $scan_budget : $idle_scan_budget}]
set control_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max $scan_budget $control_inputs
set_input_delay {*}$core_edge -min 0 $control_inputs
set_input_delay {*}$core_edge -max $chain_budget [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $chain_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
