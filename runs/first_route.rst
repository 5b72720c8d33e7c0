First route with scan, clock tree and both corners
==================================================

This run took the synthesized netlist of 94,511 cells (14,100 scan flops)
through scan stitching, the clock tree, global and detailed routing, with the
slow and fast corners loaded in every stage. It was run with
``make route BUILD=build/flow2`` on a copy of the netlist, so that new RTL
landing in between could not change it.

Stitching
---------

The stitch after global placement found 330 boundary flops by their ports and
spread the other 13,770 flops over 16 chains of 860 and 861 flops. Three
lockup latches were needed: one in the boundary chain where it passes from the
stream flops on ``clk`` to the APB flops on ``pclk``, and one each in chains 4
and 5, which hold the 16 internal ``pclk`` flops. Placement had buffered the
scan enable with a mix of buffers and inverter pairs. The stitch takes those
out and builds a tree of 546 buffers over the 14,102 enable pins. The floorplan
check traced every chain in the placed DEF::

  pass  chains: 16 chains of 860 to 861 flops, boundary chain of 330, 3 lockup latches, all 14100 scan flops

Before the constraints are read again after the tree, the lockup latches are
missing from the crossing bounds, so placement reports a false -123 ps from
the boundary latch to ``u_apb.apb_prdata[15]`` (a ``clk`` falling edge 4 ps
before a ``pclk`` rising edge). It goes away once the SDC is read again with
the latches in place.

Clock tree
----------

The first tree hung each SRAM clock pin on the leaf nearest to it. The macro
pin's load made those leaves the latest of the tree, and the registers on
them arrived up to 87 ps after the earliest register. Hanging each pin one
level higher, on the net that feeds that leaf, brought the register skew back
to 81 ps. The macros are then clocked about one buffer earlier than their
neighbours.

======================  ==================  ==================
slow corner, ``clk``    macro on the leaf   macro above the leaf
======================  ==================  ==================
register insertion      243.2 to 330.4 ps   243.0 to 323.7 ps
register skew           87.2 ps             80.8 ps
setup WNS after repair  +34.3 ps            +30.5 ps
hold WNS after repair   +35.5 ps            +30.5 ps
======================  ==================  ==================

Figures by stage
----------------

=================  ==============  ============  ==========  ===========
figure             after tree      global route  detailed    limit
=================  ==============  ============  ==========  ===========
cells              106,754         106,999       106,999
cell area          14,360 um2      14,420 um2    14,420 um2
utilization        54%             54%           54%
slow setup WNS     +30.5 ps        +22.6 ps
slow hold WNS      +30.5 ps        +28.7 ps
fast setup WNS     +329.4 ps       +336.5 ps
fast hold WNS      +15.0 ps        +15.0 ps
TNS, both corners  0               0
``clk`` insertion  324 / 241 ps                              350 ps slow
``clk`` skew       80.8 / 83.4 ps                            80 ps slow
overflow                           315 tracks                0
DRC violations                                   0           0
=================  ==============  ============  ==========  ===========

Insertion and skew are given as slow / fast. ``pclk`` arrived at 53 ps and
``tck`` at 62 ps at the slow corner, each with under 1 ps of skew. Cell counts
leave out the tap cells.

Global route left an overflow that the detailed router did not mind::

  [INFO GRT-9010] 315 gcell edges exceed the adjusted capacity by 315 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (267.9, 5.7) (270.2, 8.0) um: 107% of what detailed routing can fill; 0.1% of the die is above 100%.

388 of the 428 tracks of the first route were on M6, whose supply straps
already take a share of the tracks. The next run gives M6 a reserve of 10%
in place of 25%. Detailed routing finished in 23 s with no violation and no
antenna violation. It used M1 to M6 only.

Stage times: floorplan 43 s, placement 86 s, clock tree 85 s, global route
45 s, detailed route and fill 33 s.

What failed or went unchecked
-----------------------------

* Register skew at the slow corner is 0.8 ps over the 80 ps limit, and 3.4 ps
  over at the fast corner.
* Global route overflowed by 315 tracks, so this run does not meet the rule
  that detailed routing starts from a route without overflow. The route target
  now stops there unless ``ROUTE_ANYWAY=1`` is given.
* Slacks after detailed routing were not extracted in this run. The timing
  figures stop at global route.
