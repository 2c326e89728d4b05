include = "signoff/mie_pc.limits.toml"
design = "designs/mie_pc.json"
# The timing audit of the routed partition ran past the default time-out of 60 minutes on a machine
# loaded with other runs, so every time-out is tripled here.
patience = 3

# The layout's folder, build by default; -D build=FOLDER judges a layout made in another one.
[vars]
build = "build"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# the partition is tested where it stands, so the top's counter SRAM is simulated with it
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[files]
synth = "$build/mie_pc/1_synth.v"
def = "$build/mie_pc/6_final.def"
gds = "$build/mie_pc/6_final.gds"

# port budgets of the partition
# The front-end and DRAM delays are the specification's. The partition-to-top budgets give the top
# 60% of the functional period, and 25% on the reset, whose fan-out inside the partition needs the
# rest. Scan inputs and outputs have 30% in the shift mode, the only one in which they carry data,
# and 10% in the functional mode. All other budgets hold in both modes.
[[timing.port]]
name = "fe_*"
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "dram_*"
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "ctr_rsp_*"
input_ns = [0.0, 0.425]

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.177]

# The counter requests leave with 71% of the period, since the top's banks take them across most of
# the die (the partition's constraints give the reason).
[[timing.port]]
name = "ctr_req_*"
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.503]

[[timing.port]]
name = "meta_*"
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "rebase_*"
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "key_*"
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.425]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.425]

[[timing.port]]
name = "pc_id"
input_ns = [0.0, 0.425]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 0.213]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 0.213]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.071]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.071]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.213]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.213]

# outside drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[mode]]
name = "func"
sdc = ["flow/sdc/mie_pc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mie_pc_shift.sdc"]

# A port of the partition's fixed interface that nothing inside reads
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is a fixed port of the partition, and its logic has no test-mode function: the clock gates take their test enable from scan_en"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after the floorplan, so functional mode alone is compared"
