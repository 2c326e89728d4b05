include = "signoff/mie_pc.limits.toml"
design = "designs/mie_pc.json"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[files]
synth = "build/mie_pc/1_synth.v"

[[mode]]
name = "func"
sdc = ["flow/sdc/mie_pc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mie_pc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after the floorplan, so functional mode alone is compared"
