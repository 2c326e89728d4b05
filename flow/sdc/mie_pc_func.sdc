# Partition constraints, functional mode

set sdc_dir [file dirname [info script]]
set sdc_mode func

# create the core clock
set core_period 709
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Hold scan off so that only functional paths are timed in this mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in mission mode.
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/mie_pc_body.sdc
