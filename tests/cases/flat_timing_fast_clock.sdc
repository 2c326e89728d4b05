# Top constraints, functional mode, with a core clock of 200 ps that no layout meets

set sdc_dir flow/sdc
set sdc_mode func

# create both clocks
create_clock -name clk_core -period 200 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_fabric -period 1428 [get_ports clk_fabric]
set_clock_uncertainty -setup 21 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# hold scan and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/mie_top_body.sdc
