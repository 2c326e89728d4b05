name,figure,value
mie_pc,bench_cycles_per_sector,3.9966
mie_pc,bench_hash_lanes,1
mie_pc,cell_area_um2,22576.8
mie_pc,core_area_um2,40405.1
mie_pc,die_area_um2,41350
mie_pc,excepted_endpoints,0
mie_pc,exceptions,4
mie_pc,hold_slack_ns,0.004903
mie_pc,period_ns,0.709
mie_pc,power_mw,108.907
mie_pc,setup_slack_ns,0.011522
mie_pc,synth_cells,109391
mie_pc,timed_endpoints,117864
mie_pc,wire_length_um,1.23684e+06
mie_top,bench_cycles_per_sector,3.9966
mie_top,bench_hash_lanes,1
mie_top,cell_area_um2,13837.3
mie_top,core_area_um2,335476
mie_top,die_area_um2,338777
mie_top,excepted_endpoints,1972
mie_top,exceptions,12
mie_top,hold_slack_ns,0.008146
mie_top,max_delays_ns,2.137
mie_top,period_ns,0.709
mie_top,power_mw,609.058
mie_top,sector_rate_lanes,3.9966
mie_top,setup_slack_ns,0.000287
mie_top,synth_cells,56789
mie_top,timed_endpoints,87508
mie_top,wire_length_um,1.85918e+06
