# Bhujia-LZP limits, release 1.2

kind = "block"
kit = "asap7"
cells = 100000

# Static drop of 3% at 1.25 times the workload power
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_2048x39 = 2.0
fakeram_256x128 = 1.4
fakeram_256x64 = 0.9
fakeregfile_64x64 = 0.6
fakeram7_256x32 = 0.6
fakeram7_128x64 = 0.6

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "capture", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# TAP clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.035]

# Byte input and match-finder candidates
[[timing.port]]
name = "s_byte_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "s_cand_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# Sequence output
[[timing.port]]
name = "m_seq_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# TAP
[[timing.port]]
name = "tap_*"
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput on the sustained workload, within 2% of release 1.1's 3.28 cycles per byte
[[goal]]
figure = "bench_cycles_per_byte"
max = 3.35

# Outline of release 1.0: core 278.7 x 170.1 um
[[goal]]
figure = "die_area_um2"
max = 48500

# Power on the sustained workload, 1.1's 66.4 mW less 6.4 mW
[[goal]]
figure = "power_mw"
max = 60.0
