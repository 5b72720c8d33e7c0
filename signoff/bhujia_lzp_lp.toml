# Bhujia-LZP release 1.2 sign-off: release 1.1 with clock gating, a new layout from the patched RTL

include = ["signoff/bhujia_lzp_lp.limits.toml", "flow/bumps.toml"]
design = "build/lp/design.json"

[vars]
build = "build/lp"

[files]
synth = "$build/synth/bhujia_lzp.v"
def = "$build/final/bhujia_lzp.def"
gds = "$build/final/bhujia_lzp.gds"

# Modes
[[mode]]
name = "func"
sdc = ["lp/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["lp/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["lp/sdc/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["lp/sdc/bist.sdc"]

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

# The chains that end on a test bypass register are not clocked outside scan test, since the bypass gates are closed
# there, so their outputs keep the budget that the constraints give them outside shift (lp/sdc/scan_outputs.tcl).
[[timing.port]]
name = ["scan_out*", "scan_bnd_out"]
modes = ["func", "bist"]
output_ns = [0.0, 4.0]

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
reason = "each reset is asserted asynchronously and reaches only the asynchronous reset of two-flop synchronizers, which release it on a clock edge, in every mode: rst_n on clk (u_clk_reset_sync), presetn on pclk (u_pclk_reset_sync) and, ANDed with that synchronizer's output, on clk (u_apb_reset_clk_sync). Behind them the logic takes its reset synchronously, and each asynchronous clear that they give reaches only another synchronizer or registers that the same reset clears"

[[crossing]]
scheme = "reset"
from = ["u_clk_reset_sync.stage[1]", "u_pclk_reset_sync.stage[1]"]
reason = "each domain's synchronized reset reaches another domain only at the asynchronous set or reset of a two-flop synchronizer. The core's reset sets the pclk copy of the core's request for CTRL, whose change between pclk edges can alter a CTRL transfer only when transfer_q already holds CTRL's value, and clears u_tck_reset_sync, which resets the TAP's BIST control and done synchronizer on tck while the same reset clears the engine and its start synchronizer on clk; a capture of BIST_CTRL or BIST_STATUS in that tck cycle may read them partly cleared. The APB reset holds u_apb_reset_clk_sync until the APB side has been reset; that synchronizer clears the clk ends of the handshakes only through two flops without asynchronous reset, at a clk edge, and otherwise clears only u_apb.u_crossing_cleared, which feeds a synchronizer alone"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP controller, the instruction register and tdo asynchronously on trst_n, so that TMS is obeyed from the first tck edge after release, and its release is bounded to one tck period in the constraints. It reaches no other register: BIST_CTRL, its update flag, the shift register, the done synchronizer and both ends of the start handshake are reset by the core reset alone. The update flag is one flop set at the rising edge that enters Update-DR, and the shift register is idle whenever it can be set, so a trst_n can neither split a BIST_CTRL update nor drop a start that has reached Update-DR"

# Synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_apb.snap_req"]
reason = "configuration and snapshot request toggles from pclk; the configuration request takes three stages, one more than the clear from presetn takes to assert on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_cfg_seen.stage", "u_apb.u_snap_seen.stage"]
reason = "acknowledge toggles from clk, whose pclk synchronizers are held clear from presetn until the clk ends have been cleared"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_crossing_cleared.stage"]
reason = "flag from clk that the clk ends of the handshakes have been cleared since presetn; pclk holds the acknowledge synchronizers clear and sends no CTRL until it reads it high"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_wanted", "u_parse.idle"]
reason = "request for CTRL after a core reset, and the parser's idle level for STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_toggle"]
reason = "BIST start toggle from tck, changed on the falling edge of tck in Update-DR; the core reset clears both ends together and trst_n neither"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "BIST done from clk"

# Data held across a handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb.transfer_q"]
reason = "configuration written on pclk only in a cycle that sends a request toggle, once the previous one has been acknowledged and the clk end has been cleared since presetn, and read on clk only after that toggle has passed three stages; it has no reset, so presetn never changes it under a take, and a word written as presetn cuts its toggle short is cleared on clk before it can be taken"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bytes_snapshot", "u_apb.sequences_snapshot", "u_apb.frames_snapshot", "u_apb.bad_slots_snapshot", "u_apb.clipped_snapshot", "u_apb.cycles_snapshot"]
reason = "counter snapshots are loaded on clk only while a snapshot request is pending, and pclk reads them only after the acknowledge has come back through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_mask"]
reason = "BIST mask written with the start toggle on the falling edge of tck in Update-DR and held until the next update, through trst_n too, so it is steady until the start has been taken on clk"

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

# Planted faults for the project's own checks, on release 1.2's layout and descriptions
# The bench reads the cases of the release's copy of the sources, whose candidate files are over 1 MB, so a fault
# that runs the bench names them for its copy of the project.
[[fault]]
name = "scan_chain_order"
build = "python3 tests/faults/swap_scan_inputs.py build/lp/results/asap7/bhujia_lzp/base/6_final.v doc/generated/1.2/chains.txt"
command = "make lp-scan-sim"
says = "bits wrong"
needs = ["build/lp/results/asap7/bhujia_lzp/base/6_final.v"]
release = true

[[fault]]
name = "capture_bypass_broken"
build = "python3 tests/scan_shift/gate_netlist.py break-bypass build/lp/results/asap7/bhujia_lzp/base/6_final.v u_input.u_hist0.u_macro"
command = "make lp-capture-sim"
says = "unload depends on the macro contents"
needs = ["build/lp/results/asap7/bhujia_lzp/base/6_final.v"]
release = true

[[fault]]
name = "bist_macro_map"
build = "sed -i -e 's/u_trace.u_bp0.u_macro/u_trace.u_bpX.u_macro/' -e 's/u_trace.u_bp1.u_macro/u_trace.u_bp0.u_macro/' -e 's/u_trace.u_bpX.u_macro/u_trace.u_bp1.u_macro/' doc/generated/1.2/bist.txt"
command = "make lp-bist-sim"
says = "BIST: FAIL"
needs = ["build/lp/results/asap7/bhujia_lzp/base/6_final.v"]
release = true

[[fault]]
name = "handshake_reset_alone"
build = "sed -i 's/.core_crossing_rst_n (core_crossing_rst_n),/.core_crossing_rst_n (clk_reset_sync),/' build/lp/src/rtl/bhujia_lzp.sv"
fails = "bench"
needs = ["build/lp/src/tests/cases/edges/cands.hex", "build/lp/src/tests/cases/frames4k/cands.hex", "build/lp/src/tests/cases/history/cands.hex", "build/lp/src/tests/cases/repeats/cands.hex", "build/lp/src/tests/cases/workload/cands.hex"]

[[fault]]
name = "status_without_request"
build = "sed -i 's/idle_sync, cfg_busy}/idle_sync, cfg_pending}/' build/lp/src/rtl/lzp_apb.sv"
fails = "bench"
needs = ["build/lp/src/tests/cases/edges/cands.hex", "build/lp/src/tests/cases/frames4k/cands.hex", "build/lp/src/tests/cases/history/cands.hex", "build/lp/src/tests/cases/repeats/cands.hex", "build/lp/src/tests/cases/workload/cands.hex"]

[[fault]]
name = "reset_order"
build = "sed -i 's/.core_crossing_rst_n (core_crossing_rst_n),/.core_crossing_rst_n (clk_reset_sync),/' build/lp/src/rtl/bhujia_lzp.sv"
command = "make lp-xcheck"
says = "xcheck: FAIL"

[[fault]]
name = "identification_of_release_1_1"
build = "sed -i \"s/.VERSION      (4'd2)/.VERSION      (4'd1)/\" build/lp/src/rtl/bhujia_lzp.sv"
fails = "bench"
needs = ["build/lp/src/tests/cases/edges/cands.hex", "build/lp/src/tests/cases/frames4k/cands.hex", "build/lp/src/tests/cases/history/cands.hex", "build/lp/src/tests/cases/repeats/cands.hex", "build/lp/src/tests/cases/workload/cands.hex"]

[[fault]]
name = "gate_misses_load_term"
build = "sed -i 's/assign count_load = !rst_n || end_count_valid || /assign count_load = !rst_n || /' build/lp/src/rtl/lzp_input.sv"
command = "make lockstep"
says = "lockstep: FAIL"
needs = ["build/eco/src/tests/cases/edges/cands.hex", "build/eco/src/tests/cases/frames4k/cands.hex", "build/eco/src/tests/cases/history/cands.hex", "build/eco/src/tests/cases/repeats/cands.hex", "build/eco/src/tests/cases/workload/cands.hex", "build/lp/src/tests/cases/edges/cands.hex", "build/lp/src/tests/cases/frames4k/cands.hex", "build/lp/src/tests/cases/history/cands.hex", "build/lp/src/tests/cases/repeats/cands.hex", "build/lp/src/tests/cases/workload/cands.hex"]

[[fault]]
name = "gate_scan_enable_inverted"
build = "sed -i 's/    .SE   (scan_en),/    .SE   (!scan_en),/' build/lp/src/rtl/lzp_clock_gate.sv"
fails = "bench"
needs = ["build/lp/src/tests/cases/edges/cands.hex", "build/lp/src/tests/cases/frames4k/cands.hex", "build/lp/src/tests/cases/history/cands.hex", "build/lp/src/tests/cases/repeats/cands.hex", "build/lp/src/tests/cases/workload/cands.hex"]

[[fault]]
name = "early_job_strobe_widened"
build = "sed -i 's/assign job_early = go_early \\&\\& !prep_frame_end \\&\\& !prep_long \\&\\& has_job;/assign job_early = go_early \\&\\& !prep_frame_end \\&\\& has_job;/' build/lp/src/rtl/lzp_parse.sv"
fails = "bench"
needs = ["build/lp/src/tests/cases/edges/cands.hex", "build/lp/src/tests/cases/frames4k/cands.hex", "build/lp/src/tests/cases/history/cands.hex", "build/lp/src/tests/cases/repeats/cands.hex", "build/lp/src/tests/cases/workload/cands.hex"]

[[fault]]
name = "gate_closed_in_reset"
build = "sed -i 's/assign result_load = !rst_n || d_valid;/assign result_load = rst_n || d_valid;/' build/lp/src/rtl/lzp_repeat.sv"
fails = "bench"
needs = ["build/lp/src/tests/cases/edges/cands.hex", "build/lp/src/tests/cases/frames4k/cands.hex", "build/lp/src/tests/cases/history/cands.hex", "build/lp/src/tests/cases/repeats/cands.hex", "build/lp/src/tests/cases/workload/cands.hex"]

[[fault]]
name = "loaded_clock_leaf"
build = "python3 tests/faults/load_clock_net.py build/lp/views/bhujia_lzp_slow.spef"
command = "make lp-check-clocks"
says = "fail  skew at slow"
needs = ["build/lp/results/asap7/bhujia_lzp/base/6_final.odb", "build/lp/views/bhujia_lzp_slow.spef", "build/lp/views/bhujia_lzp_typical.spef", "build/lp/views/bhujia_lzp_fast.spef"]

[[fault]]
name = "slvt_everywhere"
build = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /g' build/lp/final/bhujia_lzp.def"
command = "python3 scripts/check_vt.py build/lp/final/bhujia_lzp.def"
says = "fail  SLVT share"
needs = ["build/lp/final/bhujia_lzp.def"]

[[fault]]
name = "cut_scan_chain"
build = "python3 tests/faults/cut_chain.py build/lp/place/placed.def"
command = "make lp-check"
says = "FAIL  chain"
needs = ["build/lp/place/placed.def", "build/lp/floorplan/floorplan.def"]

# Views that integration takes for release 1.2, committed under views/1.2/
[[rebuilt]]
committed = "views/1.2/*.lef"
built = "$build/views/*.lef"

[[rebuilt]]
committed = "views/1.2/*.lib"
built = "$build/views/*.lib"

[[rebuilt]]
committed = "views/1.2/modes/*.lib"
built = "$build/views/modes/*.lib"
