# mie_top: shared top with four mie_pc partitions

kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "fe*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "dram*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.715]
output_ns = [0.0, 0.715]

# sustained sector rate: cycles per sector times hash lanes, from the workload run
[[goal]]
figure = "sector_rate_lanes"
value = "bench_cycles_per_sector * bench_hash_lanes"
max = 4.0

# outline at RTL freeze: four partitions in a row, 12 um channels, band above; 1262.304 x 268.380 um
[[goal]]
figure = "die_area_um2"
max = 338778
