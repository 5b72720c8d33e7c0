# Bhujia-LZP release 1.1 sign-off: the ECO on the routed layout of release 1.0

include = ["signoff/bhujia_lzp_eco.limits.toml", "flow/bumps.toml"]
design = "build/eco/design.json"

[vars]
build = "build/eco"
release = "build/flow"

[files]
synth = "$build/synth/bhujia_lzp.v"
def = "$build/final/bhujia_lzp.def"
gds = "$build/final/bhujia_lzp.gds"

# Modes
[[mode]]
name = "func"
sdc = ["eco/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["eco/sdc/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["eco/sdc/bist.sdc"]

# Interfaces that stay timed outside the modes of their budgets
[[timing.port]]
name = ["s_byte_*", "s_cand_*"]
modes = ["shift", "capture", "bist"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["m_seq_*"]
modes = ["shift", "capture", "bist"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["apb_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["tap_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_bnd_in"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.235]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["$build/src/tb/lzp_fault_pkg.sv", "$build/src/tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$build/src/tb/lzp_fault_pkg.sv", "$build/src/tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$build/src/tb/lzp_fault_pkg.sv", "$build/src/tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$build/src/tb/lzp_fault_pkg.sv", "$build/src/tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["$build/src/tb/lzp_fault_pkg.sv", "$build/src/tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["$build/src/tb/lzp_fault_pkg.sv", "$build/src/tb/macros/fakeram7_2048x39.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_bnd_*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset is asserted asynchronously and released through a synchronizer in its own domain, in every mode"

[[crossing]]
scheme = "reset"
from = ["u_clk_reset_sync.stage[1]", "u_pclk_reset_sync.stage[1]"]
reason = "each domain's synchronized reset also clears the other domain's end of the configuration handshake, and there it reaches only the asynchronous set or reset of a two-flop synchronizer: the core's reset sets the pclk copy of the core's request, and the APB reset holds the clk synchronizer of presetn until the APB side has been reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously on trst_n, so that TMS is obeyed from the first tck edge after release; its release is bounded to one tck period in the constraints, and it also clears the BIST start synchronizer on clk"

# Synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_apb.snap_req"]
reason = "configuration and snapshot request toggles from pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_cfg_seen.stage", "u_apb.u_snap_seen.stage"]
reason = "acknowledge toggles from clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_wanted", "u_parse.idle"]
reason = "request for CTRL after a core reset, and the parser's idle level for STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_toggle"]
reason = "BIST start toggle from tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "BIST done from clk"

# Data held across a handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb.transfer_q"]
reason = "configuration held on pclk until the request toggle has been taken on clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bytes_snapshot", "u_apb.sequences_snapshot", "u_apb.frames_snapshot", "u_apb.bad_slots_snapshot", "u_apb.clipped_snapshot", "u_apb.cycles_snapshot"]
reason = "counter snapshots are loaded on clk only while a snapshot request is pending, and pclk reads them only after the acknowledge has come back through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_mask"]
reason = "BIST mask held on tck until the start toggle has been taken on clk"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
reason = "BIST fail flags are static once done, and tck reads them only after the synchronized done"

# Structure
[[allow]]
what = "latch"
names = ["scan_*_lockup_*"]
reason = "lockup latches where a scan chain passes from clk flops to pclk flops, inserted when the chains are stitched"

[[allow]]
what = "constant_output"
names = ["m_seq_tkeep"]
reason = "every sequence beat carries eight valid bytes, so tkeep is all ones by the interface description"

# The layout of release 1.0 that the ECO starts from
[frozen]
start = "$release/final/bhujia_lzp.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_apb_reset_clk_sync.*", "spare_*",
  "_067172_", "_067180_", "_069745_", "_069765_", "_070655_", "_070656_", "_070657_", "_073582_", "_079664_",
  "_079665_", "_079666_", "_079667_", "_079969_", "_090315_", "_091311_", "_091312_", "_091315_", "_091316_",
  "_091317_", "_091318_", "_091319_", "_091320_", "_091321_", "_091322_", "_091323_", "_091324_", "_091325_",
  "_099417_", "_100037_", "_100038_", "_100039_", "_100040_", "_100041_", "_100042_", "_100043_", "_100044_",
  "_100045_", "_100046_", "_100047_", "_100048_", "_100049_", "_100050_", "_100051_", "_100052_", "_100053_",
  "_100054_", "_100055_", "_100056_", "_102020_", "_102021_", "_102022_", "_102023_", "_102024_", "_102025_",
  "_102026_", "_102027_", "_102028_", "_105355_", "rebuffer3892", "rebuffer3893", "rebuffer3894", "rebuffer3895",
  "rebuffer3896", "rebuffer3897", "rebuffer3898", "rebuffer3899", "rebuffer9290"
]
reason = "the ECO adds the APB reset synchronizer on clk and the spare flops, each clocked from the nearest clk leaf of the kept tree, and removes the gates of the replaced cones that no longer drive anything (the sweep of eco/patch.tcl prints each one)"

# Targets of the ECO on the frozen figures
# No released cell may move or change its size. The sweep removes only the 67 gates of the replaced cones. The patch
# adds about 200 cells, the spares 1% of the placed cells and the identification partners 15. Rerouting stays within
# 1% of the nets: those of the patch, the spares' ties and the clock leaves they hang on, and the neighbours that the
# router moves.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 67

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 759

# Planted faults for the project's own checks, on the ECO's layout
[[fault]]
name = "scan_chain_order"
build = "python3 tests/faults/swap_scan_inputs.py build/eco/results/asap7/bhujia_lzp/base/6_final.v doc/generated/chains.txt"
command = "make scan-sim BUILD=build/eco GATE_WORK=build/eco/gls TEST_DIR=build/eco/src/tests"
says = "bits wrong"
needs = ["build/eco/results/asap7/bhujia_lzp/base/6_final.v"]
release = true

[[fault]]
name = "capture_bypass_broken"
build = "python3 tests/scan_shift/gate_netlist.py break-bypass build/eco/results/asap7/bhujia_lzp/base/6_final.v u_input.u_hist0.u_macro"
command = "make capture-sim BUILD=build/eco GATE_WORK=build/eco/gls TEST_DIR=build/eco/src/tests"
says = "unload depends on the macro contents"
needs = ["build/eco/results/asap7/bhujia_lzp/base/6_final.v"]
release = true

[[fault]]
name = "handshake_reset_alone"
build = "sed -i 's/.core_crossing_rst_n (core_crossing_rst_n),/.core_crossing_rst_n (clk_reset_sync),/' build/eco/src/rtl/bhujia_lzp.sv"
fails = "bench"

[[fault]]
name = "status_without_request"
build = "sed -i 's/idle_sync, cfg_busy}/idle_sync, cfg_pending}/' build/eco/src/rtl/lzp_apb.sv"
fails = "bench"

[[fault]]
name = "reset_order"
build = "sed -i 's/.core_crossing_rst_n (core_crossing_rst_n),/.core_crossing_rst_n (clk_reset_sync),/' build/eco/src/rtl/bhujia_lzp.sv"
command = "make eco-xcheck"
says = "xcheck: FAIL"

# Views that integration takes for release 1.1, committed under views/1.1/
[[rebuilt]]
committed = "views/1.1/*.lef"
built = "$build/views/*.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built = "$build/views/*.lib"

[[rebuilt]]
committed = "views/1.1/modes/*.lib"
built = "$build/views/modes/*.lib"
