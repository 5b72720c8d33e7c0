{
  "top": "bhujia_lzp",
  "files": [
    "rtl/lzp_sync.sv",
    "rtl/lzp_clock_gate.sv",
    "rtl/lzp_sram_256x128.sv",
    "rtl/lzp_sram_256x64.sv",
    "rtl/lzp_sram_256x32.sv",
    "rtl/lzp_sram_128x64.sv",
    "rtl/lzp_sram_2048x39.sv",
    "rtl/lzp_sram_64x64.sv",
    "rtl/lzp_input.sv",
    "rtl/lzp_window.sv",
    "rtl/lzp_lanes.sv",
    "rtl/lzp_repeat.sv",
    "rtl/lzp_parse.sv",
    "rtl/lzp_price.sv",
    "rtl/lzp_trace.sv",
    "rtl/lzp_apb.sv",
    "rtl/lzp_tap.sv",
    "rtl/lzp_mbist.sv",
    "rtl/bhujia_lzp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bhujia_lzp_tb",
    "files": [
      "tb/lzp_fault_pkg.sv",
      "tb/macros/ICGx1_ASAP7_75t_R.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/macros/fakeram7_128x64.sv",
      "tb/macros/fakeram7_2048x39.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/bhujia_lzp_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames4k",
      "+test=stalls +seed=1",
      "+test=edges",
      "+test=history",
      "+test=repeats",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_tap",
      "+test=apb +case=literal_codes",
      "+test=tap_bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lzp_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeram7_256x32", "fakeram7_128x64", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_byte", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
