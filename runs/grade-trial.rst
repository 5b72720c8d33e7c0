Grade trial: release 1.1's logic at 1.000 ns on the release floorplan
=====================================================================

Before any RTL change for the 1 GHz grade, release 1.1's RTL with the grade's
identification codes was synthesized at 1.000 ns and taken through global
route on release 1.0's floorplan, with scan flops stitched, clock gates in
place, 5% derates and 35 ps setup uncertainty. The run is ``make grade-trial``
at commit ``c9a7ffb`` (8 threads), followed by ``make grade-paths`` at
detailed placement and after global route. It holds no spares; they come with
the grade's own placement hook.

Two faults of the first attempts were found and fixed before this run. The
synthesis could not read the parts of the grade's constraints that lie in
``flow/sdc``, warned only, and built the whole design for area with no clock
(64,166 cells). It now gets every folder of the constraints, and the build
stops on such a log. The mode repairs, the placement steps and the hooks of
the tree and the route read ``flow/sdc`` themselves, so they timed the grade
at 1.176 ns; they now take the build's constraints.

Area and route
--------------

========================================  ==================  ===============
figure                                    release 1.1         grade trial
========================================  ==================  ===============
cells after synthesis                     65,642              65,593
standard-cell area after scan, at start   --                  9,624.6 um2
utilization at the start                  52.0%               52.1%
cells after global route                  --                  76,375
standard-cell area after global route     10,426.1 um2 final  10,540.8 um2
first global route                        3 edges, 3 tracks   25 edges, 27 tracks
global route after repair                 no overflow         3 edges, 3 tracks
========================================  ==================  ===============

Release 1.1's figures are from its release run. The grade starts at 52.1%,
well under its 56% ceiling (about 11,450 um2 of cells), so area is not what
limits it. The three edges that still exceed their capacity after repair lie
at x = 237.7 to 238.3 um, y = 0.6 to 4.6 um, in the channel under the
south-east corner of the back-pointer strip ``bp1``, one track over on each
(capacity 29 or 23). Detailed routing would not start on it.

Failing endpoints by class
--------------------------

Setup at the slow corner (SS, 0.63 V, 100 C) in functional mode, worst path
per endpoint, from ``make grade-paths``: after detailed placement with ideal
clocks, and after global route with the tree and the routes' estimate.

======================  ===================  ======================
class                   detailed placement   after global route
======================  ===================  ======================
back-pointer read loop  0                    0
traceback, others       0                    0
window update           152, -148.5 ps       0
lanes                   4, -12.4 ps          0
repeat path             26, -102.7 ps        0
price builder           0                    0
parser, others          5, -97.4 ps          0
input stage             3, -54.0 ps          0
ports                   2, -65.0 ps          20, -7.7 ps
others (BIST)           2, -72.1 ps          0
all                     194, TNS -9.1 ns     20, TNS -37.9 ps
======================  ===================  ======================

The worst placed paths were the window update from the lane registers
(23 cells, about 7% wire) and the repeat compare from ``b_low`` (11 cells,
9% wire). The repairs after the tree closed every internal class. After
global route only the ``m_seq_tready`` input misses, at its fan-out to the
output registers of the traceback (``out_count``, ``m_seq_tvalid_q``,
``m_seq_tlast``, ``m_seq_tdata``), by up to 7.7 ps, 6 cells deep. No path
of any class has a wire share above 16%, so no path calls for a redrawn
floorplan.

Clock tree
----------

``clk`` reached its registers in 251.7 to 353.8 ps at the slow corner after
global route, a skew of 102.1 ps, over the 80 ps and 350 ps limits. The
latest registers were the 128 ``u_parse.u_repeat.b_bytes`` flops, whose leaf
hangs below ``clknet_5_7__f_clk``. That net also took the clock pin of
``bp0`` after the tree was built, and its BUFx4f, sized without the macro
pin, took 97 ps to drive 94 fF. In release 1.0 every net that took a macro
clock pin was driven by a BUFx12f.

What follows
------------

* Drive each net that takes a macro clock pin with the tree's strongest
  buffer, and rerun from the tree.
* Add the spares in the grade's placement hook, and read the overflow and the
  ``m_seq_tready`` paths again on that layout.
* No RTL change is called for by this run: every internal class met after the
  repairs. The window update and the repeat compare are the classes to watch
  at placement.
