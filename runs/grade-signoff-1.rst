Grade sign-off 1: release 2.0 on its final layout
=================================================

``make grade-signoff SIGNOFF_ARGS=--record`` on commit ``71ef00d`` (the
sources of ``b8b50de``) rebuilt the grade from an empty build folder, with
release 1.0's and 1.1's builds absent, strictly (without the mode checks'
trial switch), at 8 threads. The layout, its views and its descriptions came
out byte-identical to those of closure run 11 (``runs/grade-1.rst``), which
are committed in ``views/2.0/`` and ``doc/generated/2.0/``. The flow took
about 14 minutes and the sign-off 84; the own checks followed. Detailed
routing started with no overflow and without ``ROUTE_ANYWAY``.

Excerpt of the sign-off report::

  PASS  slack        96 of 96 items passed, 1723 s
  PASS  corners      17 of 17 items passed, 1733 s
  PASS  equiv        6 of 6 items passed, 2286 s
  PASS  bench        17 of 17 items passed, 2580 s
  PASS  power        5 of 5 items passed, 2785 s
  PASS  routing      6 of 6 items passed, 3047 s
  PASS  ir           2 of 2 items passed, 3618 s
  PASS  gatesim      24 of 24 items passed, 3854 s
  PASS  drc          3 of 3 items passed, 4767 s
  PASS  clocks       44 of 44 items passed, 4980 s
  PASS  mutants      2 of 2 items passed, 5016 s
  PASS  faults       7 of 7 items passed, 431 s
          note: 3 faults are planted only at a release
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bhujia_lzp_1g: 30 passed; not applicable: frozen, antenna, levels, record
  grade-signoff: all passed

The three release-only faults are planted in the release run.

Timing
------

Sign-off's slack at each corner (SS 0.63 V 100 C, TT, FF 0.77 V 0 C), with
35 ps setup and 8 ps hold uncertainty and 5% OCV:

=====================  ==============  ==============  ==============
slack                  slow (SS)       typical         fast (FF)
=====================  ==============  ==============  ==============
setup, func and bist   +14.2 ps        +131.5 ps       +191.8 ps
setup, capture         +50.2 ps        +193.7 ps       +241.9 ps
setup, shift           +3.82 ns        +3.87 ns        +3.90 ns
hold, func and bist    +33.8 ps        +22.5 ps        +12.0 ps
hold, capture, shift   +33.8 ps        +22.5 ps        +13.5 ps
=====================  ==============  ==============  ==============

The flow's own final report read +20.7 ps setup at the slow corner; sign-off
times the extracted layout with its own extraction and reads 6.5 ps less.

Own checks on the layout:

* Clock insertion (``make grade-check-clocks``), ``clk``: 214.0 to 249.3 ps
  (mean 227.7) slow, 167.8 to 198.7 ps typical, 144.1 to 172.6 ps fast; skew
  35.3, 31.0 and 28.5 ps against 350 ps and 80 ps. ``pclk`` mean 91.5 ps and
  ``tck`` 78.2 ps at the slow corner.
* Capture paths (``make grade-capture-paths``): ``clk`` to ``clk`` +43.3 ps
  setup (slow) and +14.0 ps hold (fast); ``pclk`` to ``pclk`` +18.9 ps hold
  (fast); ``pclk`` to ``clk`` +494.0 ps and ``clk`` to ``pclk`` +9.59 ns
  against their one-period bounds.
* External test (``make grade-extest-paths``): every port to its boundary
  flop and back, worst setup +15.9 ps (``m_seq_tready``, slow), worst hold
  +14.2 ps (``s_byte_tdata[18]``, fast).
* Timing models against flat timing (``make grade-check-views``,
  ``grade-check-mode-models``, ``grade-check-mode-arcs``): every data port
  within 1.0 ps at each corner in func, shift, capture and extest; the
  abstract read back, each model linked at a top.
* Floorplan and chains (``make grade-check``): 52.16% at the start (at most
  56%), 16 chains of 626 to 627 flops, a boundary chain of 357, 8 lockup
  latches.
* Pins: all 411 signal pins where release 1.0's abstract has them.
* Gate-level simulation on the routed netlist (``make grade-gate-checks``):
  scan shift through 17 chains, capture in 8 scenarios of 128 patterns, BIST
  through the TAP, and the four-state check in three reset orders, all
  PASS. In this run the BIST, capture and four-state benches still clocked
  ``clk`` at 1.176 ns; with the grade's benches at 1.000 ns (commit
  ``fd4a198``) the same checks passed again on this layout, BIST done read
  21.68 us after the start.
* SLVT share 9.03% of 74,647 cells; 720 spare cells in 36 groups.
* Back-to-back 4 KiB frames 3.10 cycles per byte (at most 3.16).

Other figures
-------------

=========================================  =======================================
figure                                     value
=========================================  =======================================
die                                        280.9 x 172.3 um, 48,389 um2
cells, standard-cell area                  74,647 placed, 10,403.9 um2
synthesized cells (sign-off's synthesis)   65,581
wire length                                664,306 um, 816,975 vias
power on the workload, typical corner      76.4 mW (macros 53.0 mW, clock 5.6 mW)
static drop at the workload power          1.82%, 12.8 mV
throughput, workload                       3.28 cycles per byte
coverage                                   97.8% lines, 96.6% branches
mutants                                    26 of 30 (86.7%), 17 of 20 in control
DRC, LVS, routing                          0 DRC, LVS pass, 0 router violations
=========================================  =======================================

The seven surviving mutants are release 1.1's seven, at the same lines
(the README's table). Macro timing, power and drop rest on the fakeram
estimates.
