Sign-off 5: fixed outline, clean global route, capture tested
=============================================================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout from a clean
checkout of commit ``16a1804`` with an empty build folder, wrote the views,
ran the whole sign-off and the project's own checks. The flow took 10 minutes
and the sign-off 56. Detailed routing started without ``ROUTE_ANYWAY``::

  first route: [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
  Global route after repair

  PASS  rebuilt      4 of 4 items passed, 4 s
  PASS  slack        96 of 96 items passed, 1282 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       4 of 4 items passed, 56 s
  SIGNOFF PASS bhujia_lzp: 30 passed; not applicable: frozen, antenna, levels, record
  signoff: all passed

Since sign-off 4 the RTL makes the APB input flops capture ones in internal
test, the outline is fixed, the back-pointer strips stand at the north edge
over a channel without rows, the north pins lie west of the western strip,
the port buffers stand at their pins, and the repair after global routing is
a stage of its own (``runs/closure-route.rst``).

Timing
------

=====================  ==============  ==============  ==============
slack                  slow (SS)       typical         fast (FF)
=====================  ==============  ==============  ==============
setup, func and bist   +61.4 ps        +284.4 ps       +349.8 ps
setup, capture         +61.4 ps        +371.3 ps       +422.2 ps
setup, shift           +3.82 ns        +3.87 ns        +3.90 ns
hold, func and bist    +32.3 ps        +23.1 ps        +12.0 ps
hold, capture, shift   +32.3 ps        +23.1 ps        +13.2 ps
=====================  ==============  ==============  ==============

Capture-mode timing covers both capture steps (``make capture-paths``, slow
corner): ``clk`` to ``clk`` +44.1 ps setup and +37.3 ps hold, ``pclk`` to
``pclk`` +4.69 ns setup and +57.2 ps hold, ``clk`` to ``pclk`` +9.57 ns and
``pclk`` to ``clk`` +0.69 ns against their one-period bounds. The own report
times the extracted layout with the project's constraints alone, so its
``clk`` setup figure differs from sign-off's.

Clock insertion from ``make check-clocks``, mean (earliest to latest), in ps:

=========  ======================  ======================  ======================
clock      slow                    typical                 fast
=========  ======================  ======================  ======================
``clk``    227.7 (212.9 to 260.8)  178.9 (167.3 to 207.5)  154.1 (143.9 to 180.6)
``pclk``   113.4 (107.8 to 116.8)  85.6 (81.0 to 88.9)     71.6 (66.9 to 74.8)
``tck``    77.4 (77.0 to 77.8)     57.4 (57.0 to 57.7)     47.1 (45.9 to 47.4)
=========  ======================  ======================  ======================

Core clock skew was 47.9, 40.2 and 36.7 ps against the 80 ps limit.

Other figures
-------------

Die 280.9 x 172.3 um, 48,389 um2 against the 48,500 um2 goal; core
278.7 x 170.1 um. 64,613 cells after synthesis, 10,464 registers, 73,152
placed cells, cell area 10,334 um2. Static drop 1.55% (10.9 mV), power
66.3 mW on the workload, SLVT 6.02% of instances. No DRC or router
violation, LVS passed. Coverage 97.7% of lines and 96.5% of branches.
Mutants 26 of 30, and 17 of 20 in control logic.

Own checks
----------

All passed: floorplan and chains (16 chains of 626 to 627 flops, a boundary
chain of 357, 8 lockup latches), the view checks (clock insertion and skew,
the abstract read back in the router, each timing model at a top, each model
within 5 ps of flat timing at every port), capture-mode paths, the scan shift
through all 17 chains, the capture simulation, BIST through the TAP with the
planted fault found, the four-state check (18,842 checks in each of two runs)
and the SLVT share.

The capture simulation loaded 128 random patterns into all 17 chains in 8
scenarios, internal and external test with the macros unknown, with two
random contents and from a second starting state::

  internal, macros unknown: 0 unknown bits, 255 boundary flops checked in 128 patterns, 0 wrong
  external, random start: 0 unknown bits, 323 boundary flops checked in 128 patterns, 0 wrong
  internal, stuck-at-1 on _047628_ (apb_prdata multiplexer, pin A1 of _102027_): unload changed at 1 flops in 22 of 128 patterns
  internal, stuck-at-0 on _064401_ (parse datapath, pin A of _118572_): unload changed at 3 flops in 128 of 128 patterns
  capture simulation: PASS

Every unload was identical to the others of its mode. Each own check has a
planted fault in the sign-off configuration. The four quick ones were run
here and each failed on its bad input; the scan shift, capture and BIST
faults run only with the release bars.

Not judged by this run: the fakeram views have one typical Liberty corner
and no layout, so timing, power and drop at the macros rest on that view and
a 10% derate. The DRC deck ran on a sample of the die's windows, as sign-off
draws it.
