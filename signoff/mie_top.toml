# the specification's limits, and the feed points that the power grid step writes
include = ["signoff/mie_top.limits.toml", "signoff/mie_top_power.toml"]
design = "designs/mie_top.json"
# The port audit of the routed top, over about 4,900 ports at 67 a minute, ran past the default
# time-out of 60 minutes, so every time-out is tripled here.
patience = 3

# The layout's folder, build by default; -D build=FOLDER judges a layout made in another one. The
# partition's own run, which the top needs passed on the same GDS, is read from the folder in out.
[vars]
build = "build"
out = "build/signoff"

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# the partition, hardened once and placed four times, with the views that its layout writes
[[macro]]
name = "mie_pc"
lef = "$build/mie_pc/views/mie_pc.lef"
lib = { slow = "$build/mie_pc/views/mie_pc_slow.lib", typical = "$build/mie_pc/views/mie_pc_typical.lib", fast = "$build/mie_pc/views/mie_pc_fast.lib" }
gds = "$build/mie_pc/6_final.gds"
report = "$out/mie_pc/report.json"

[files]
synth = "$build/mie_top/1_synth.v"
def = "$build/mie_top/6_final.def"
gds = "$build/mie_top/6_final.gds"

# port budgets that the limits leave to the implementation
# The specification's delays hold in shift mode too. Scan inputs and outputs have 30% of the
# functional core period in the shift mode, the only one in which they carry data, and 10% in
# the functional mode. The test controls have 30% in both.
[[timing.port]]
name = "fe*"
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "dram*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.715]
output_ns = [0.0, 0.715]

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
sdc = ["flow/sdc/mie_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mie_top_shift.sdc"]

# An AHB-Lite input bit that a slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave starts a transfer on NONSEQ and SEQ, which htrans[1] alone tells apart from IDLE and BUSY"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after the floorplan, so functional mode alone is compared"

# clock-domain crossings of the top
# The AHB-Lite slave on the fabric clock reaches the core registers only through a four-phase
# handshake. Its two flags pass mie_sync2 in the receiving domain, and every word that they
# qualify is held still from before the flag changes until after the other side has answered.
[[crossing]]
scheme = "synchroniser"
from = ["u_logic.u_ahb.xfer_req", "u_logic.u_regs.xfer_ack"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_logic.u_regs.core_alive"]
reason = "core-out-of-reset flag, through a two-flop synchronizer into the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_logic.u_ahb.stage_slot", "u_logic.u_ahb.stage_hpow", "u_logic.u_ahb.stage_cipher", "u_logic.u_ahb.xfer_wdata", "u_logic.u_ahb.xfer_index", "u_logic.u_ahb.xfer_write"]
reason = "staged key words and the access word, held still while the synchronized request loads them into core registers, and through a fabric reset until the core can no longer land them"

[[crossing]]
scheme = "qualified"
from = ["u_logic.u_regs.xfer_rdata", "u_logic.u_regs.xfer_error"]
reason = "read data and error of the core access, held still while the synchronized acknowledge loads them into the fabric side"

# the resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_logic.u_reset.u_core_sync.meta_n", "u_logic.u_reset.u_core_sync.rst_out_n"]
reason = "asserted asynchronously and released through the core domain's mie_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_logic.u_reset.u_fabric_sync.meta_n", "u_logic.u_reset.u_fabric_sync.rst_out_n"]
reason = "asserted asynchronously and released through the fabric domain's mie_reset_sync"
