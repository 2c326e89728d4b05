# mie_pc: one pseudo-channel partition, hardened once and placed four times

kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x34 = 3.0
macro_mw.fakeram7_64x256 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# outline at RTL freeze: 63% starting utilization, 303.264 x 136.350 um
[[goal]]
figure = "die_area_um2"
max = 41351
