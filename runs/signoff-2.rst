Sign-off 2: whole run on the final layout
=========================================

``make signoff`` rebuilt the layout from a clean build folder with the flow
of commit ``e533a64`` (RTL frozen at ``3752b34``), wrote the views, and the
whole sign-off then ran with the configuration of commit ``c4c1a80``
(``--record`` wrote ``runs/signoff.csv``). It took 61 minutes.

Twenty-seven checks passed, among them slack (96 of 96 items), clocks,
crossings, electrical, ir, drc, lvs, routing, equiv, rtl, coverage and
mutants. Gatesim failed::

  FAIL  gatesim      22 of 24 items passed
        fail synth/test=tap_bist: BIST dut.u_input.u_hist0.u_macro: status 0001, expected fails 001
        fail final/test=tap_bist: (the same)
  SIGNOFF FAIL bhujia_lzp (not signed off): 27 passed; failed: gatesim

=====================================  ==============  ==============  ==============
figure                                 slow (SS)       typical         fast (FF)
=====================================  ==============  ==============  ==============
setup slack, func, capture and bist    +53.6 ps        +267.4 ps       +332.0 ps
hold slack, every mode                 +33.8 ps        +21.9 ps        +10.5 ps
=====================================  ==============  ==============  ==============

Other figures: 63,654 cells after synthesis, 9,942 registers, 72,716 placed
cells, cell area 10,110 um2, core 275.7 x 170.1 um, clock latency 223 ps and
skew 54 ps (sign-off's measure), static drop 1.51% (10.6 mV), power 64.7 mW,
no DRC or router violation, 97.7% of lines and 96.8% of branches covered,
26 of 30 mutants caught and 16 of 20 in control logic.

The bench plants a stuck bit in one macro model and expects BIST to flag that
macro. It names the target from ``dut`` down (``dut.u_input.u_hist0.u_macro``)
and compared it as a suffix of the model's instance path. The flattened
netlist names the instance ``u_u_input.u_hist0.u_macro``, so nothing matched
and BIST passed where the run expected a fail. The package now drops ``dut.``
before the comparison (commit ``e14662d``). With that fix a run of gatesim
alone on the same layout passed::

  PASS  gatesim      24 of 24 items passed, 576 s

A whole run has not yet confirmed the fix.
