# Top constraints, functional mode

set sdc_dir [file dirname [info script]]
set sdc_mode func

# create the core clock
set core_period 709
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# create the fabric clock, asynchronous to the core
set fabric_period 1428
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 21 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Hold scan off so that only functional paths are timed in this mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in mission mode.
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/mie_top_body.sdc
