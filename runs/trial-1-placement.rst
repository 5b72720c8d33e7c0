Trial 1: first full-size placement
==================================

Commit ``d34b5ec``, ``make place``, ``LANES = 4``, func mode at the slow
corner, 1176 ps.

The whole RTL was synthesized at full size for the first time and placed on
the designed floorplan. Every unit was present, and the top-level bench passed
its streaming runs on the same RTL.

==========================================  ====================
figure                                      value
==========================================  ====================
cells after synthesis                       94,511
registers                                   14,184
area after synthesis, macros included       27,221 um2
standard-cell area before and after scan    12,400 / 13,428 um2
core outline                                322.2 x 170.1 um
aspect                                      1.89
utilization at start                        52.0%
worst slack after global placement          -169.9 ps
worst slack after detailed placement        -157.9 ps
total negative slack, detailed placement    -21.9 ns
==========================================  ====================

The cell count is nearly twice the plan's 50,000, so the width at 52%
utilization gives 1.89:1 rather than 1.6:1. Most of the excess is in the parse
engine (about 12,700 flops at four lanes), where each lane keeps a 29-bit
value for every window entry.

Worst paths after global placement::

  -169.9 ps  u_parse.u_repeat.result_serial -> u_parse.u_lanes.lane_value   (89 endpoints)
  -146.7 ps  u_parse.u_repeat.d_bytes -> u_parse.u_repeat.result_arc
  -103.9 ps  u_parse.rep_base_ok -> u_parse.u_lanes.lane_value                (57 endpoints)
   -94.3 ps  u_input.end_head_rd -> u_parse.prep_arc
   -91.0 ps  u_trace.u_bp0.u_macro/rd_out -> u_trace.write_limit
   -77.9 ps  u_parse.u_lanes.lane_value -> u_parse.u_window.entry_ofv       (189 endpoints)

The repeat-to-lane path prices a repeat arc and selects its lane in one
cycle. The traceback path is partly the floorplan's doing: the pins of the
western back-pointer macro face the middle of the block while the traceback
logic sits east of the eastern macro, so the read crosses about 140 um before
about 30 gate levels.

Fixes taken into the next run: fewer lanes and narrower lane values in the
engine, a register stage after the repeat compare, registered back-pointer
read data in the traceback, and input-stage outputs to the parse taken from
flops.
