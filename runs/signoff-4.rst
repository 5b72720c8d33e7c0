Sign-off 4: whole run, signed off
================================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout from a clean build
folder at commit ``c6cbf5d``, wrote the views, ran the whole sign-off and the
project's own checks. The flow took 9 minutes and the sign-off 53. The
layout is the one of sign-off 3 (same RTL, flow and thread count). The bench
had gained a frame in the ``edges`` case, and the stale rows had left the
list of open items::

  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS bhujia_lzp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: all passed

=====================================  ==============  ==============  ==============
figure                                 slow (SS)       typical         fast (FF)
=====================================  ==============  ==============  ==============
setup slack, func, capture and bist    +81.3 ps        +284.6 ps       +350.8 ps
setup slack, shift                     +3.82 ns        +3.87 ns        +3.90 ns
hold slack, every mode                 +35.9 ps        +22.3 ps        +11.3 ps
core clock insertion (own check)       261.6 ps        209.2 ps        183.0 ps
core clock skew (own check)            49.2 ps         46.8 ps         46.9 ps
=====================================  ==============  ==============  ==============

Other figures: 65,240 cells after synthesis, 10,464 registers, 75,019 placed
cells, cell area 10,423 um2, core 278.7 x 170.1 um, static drop 1.49%
(10.4 mV), power 66.3 mW on the workload, SLVT 6.15% of instances, no DRC or
router violation, LVS passed. Coverage was 97.7% of lines and 96.8% of
branches. Mutants: 26 of 30 caught, and 17 of 20 in control logic (16 in
sign-off 3), since the new frame catches the block-position mutant. The
seven survivors are listed in the README with the reason each one escapes.

The project's own checks passed: floorplan and chains (16 chains of 626 to
627 flops, a boundary chain of 357, 6 lockup latches), clock insertion and
skew, scan shift through all 17 chains, BIST through the TAP with the planted
fault found, the four-state check (12,448 checks) and the SLVT share.

Not judged by this run: the fakeram views have one typical Liberty corner
and no layout, so timing, power and drop at the macros rest on that view and
a 10% derate, and the deck saw the macros as their LEF pins. The DRC deck ran
on 105 of the die's 522 windows, the sample that sign-off draws.
