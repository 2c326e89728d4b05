# Top constraints, scan shift mode

set sdc_dir [file dirname [info script]]
set sdc_mode shift

# create the core clock at the shift rate
set core_period 5000
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# create the fabric clock at the shift rate, still asynchronous to the core
set fabric_period 5000
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 21 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Hold scan on so that the chains are timed at the shift rate.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on while the chains shift.
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/mie_top_body.sdc
