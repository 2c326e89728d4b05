name,figure,value
mie_top,cell_area_um2,12849.3
mie_top,core_area_um2,311426
mie_top,die_area_um2,314673
mie_top,hold_slack_ns,0.000559
mie_top,period_ns,0.709
mie_top,setup_slack_ns,-0.744901
mie_top,synth_cells,52230
mie_top,wire_length_um,1.9644e+06
