Less reserve on M6 and the final stage
======================================

This run repeated the first one from global routing with a reserve of 10% on
M6 in place of the platform's 25% (set before global routing). Everything up
to the clock tree was unchanged and gave the same figures.

Global route
------------

The overflow fell from 428 to 16 tracks after the first route and from 315 to
12 after repair, all of it still at the southern end of the eastern
back-pointer strip::

  [INFO GRT-9010] 12 gcell edges exceed the adjusted capacity by 12 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (267.9, 5.7) (270.2, 8.0) um: 123% of what detailed routing can fill; 5.4% of the die is above 100%.

===================  ===========  ===========
global route         first run    this run
===================  ===========  ===========
overflow, tracks     315          12
slow setup WNS       +22.6 ps     +15.0 ps
slow hold WNS        +28.7 ps     +30.2 ps
fast hold WNS        +15.0 ps     +15.0 ps
``clk`` skew, slow                69.5 ps
``clk`` insertion                 241 to 311 ps
===================  ===========  ===========

Detailed routing was started with ``ROUTE_ANYWAY=1`` despite the 12 tracks.
It ended with no violation after 47 s (8,973 violations after the first
iteration, 0 at the end), with wire on M2 to M7 and none on M8 or M9.

Final stage
-----------

The first attempt at the final report stopped in the supply drop analysis::

  [WARNING PSM-0020] M8 has zero resistance.
  [ERROR PSM-0021] Resistance map constains invalid values.

M8 and M9 now get the extraction rules' resistance before the final report,
which cost another global and detailed route because that setting belongs to
the routing stages.

With that, the final stage extracted the routed layout and wrote the final
DEF and GDS. Figures on the extracted wires:

==================  ==================  ==================
figure              slow                fast
==================  ==================  ==================
setup WNS, TNS      +23.0 ps, 0         +346.3 ps, 0
hold WNS, TNS       +24.4 ps, 0         +11.8 ps, 0
``clk`` insertion   220.0 to 266.0 ps   142.3 to 188.0 ps
``clk`` skew        46.0 ps             45.7 ps
``pclk`` skew       1.6 ps              1.7 ps
``tck`` skew        1.9 ps              2.0 ps
==================  ==================  ==================

There are 106,540 cells besides the taps (14,416 um2) and the 12 macros, at
54% utilization. The chain rule of the floorplan check still passes on the
final DEF. Stage times: global route 41 s, detailed route and fill 38 s,
final report and GDS 55 s.

What failed or went unchecked
-----------------------------

* Global route still overflows by 12 tracks. A soft blockage south of the
  eastern strip or a lower reserve there is the next thing to try.
* The parasitics were extracted once for both corners, so fast-corner hold
  may read a few ps off sign-off's. No sign-off run was made on this layout.
* KLayout's DRC of the GDS was not run.
