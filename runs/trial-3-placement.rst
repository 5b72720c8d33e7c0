Trial 3: placement with the probe data registered at the banks
=============================================================

Trial 2 missed the placement bound by 11 ps on the repeat compare path: a
history bank's read data crossed about 100 um to the rotators in the middle
of the block before it was rotated and compared in the same cycle. The probe
data is now registered beside the banks a cycle after the read (RTL commit
``15c5789``).

A register alone added a cycle to every repeat arc. The arcs then landed in
S+7, which left no cycle for bank conflicts before the scoreboard stalls, and
the sustained workload slowed from 3.27 to 4.12 cycles per byte, above the
4.0 bound, so that variant was dropped. Its placement read -11.9 ps (TNS
-31.3 ps) in a timing session that read the functional constraints again,
which showed that the register alone would meet the bound. The job stage
therefore asks for its history words in its first
cycle, once the probe stage has nothing left to ask for or to land. The arcs
land in S+6 again, and the workload runs at 3.28 cycles per byte (3.10 on
back-to-back 4 KiB frames).

The placement steps also read the functional constraints again after the
scan stitch (flow commit ``47cae21``). Before that, repair and the flow's own
report after detailed placement used the constraints written at the
floorplan, which knew nothing of the lockup latches, and showed a false
-122 ps path. The figures below are the flow's own report after detailed
placement, in func mode at the slow corner, 1176 ps, with scan flops stitched,
clock gates in place, 5% derates and 35 ps setup uncertainty.

============================================  ==============  ==============
figure                                        trial 2         trial 3
============================================  ==============  ==============
cells after synthesis                         63,255          65,252
registers                                     9,942           10,464
standard-cell area after scan, at the start   9,294.5 um2     9,559.1 um2
core outline                                  275.8 x 170.1   278.7 x 170.1
aspect                                        1.62            1.64
utilization at the start                      52.0%           52.0%
worst slack after detailed placement          -69.7 ps        -43.5 ps
total negative slack                          -1.26 ns        -0.25 ns
============================================  ==============  ==============

The bound is 5% of the period (-59 ps), which trial 3 meets with 15.5 ps to
spare. The register costs 522 flops and about 2,000 cells. Paths around the
banks, from a timing session on the same placement::

  bank read pins, worst endpoint (BIST compare)   +150.4 ps
  probe register to the compare registers          +46.3 ps
  probe request to a bank's address pins           -22.0 ps

The worst path now stays inside the repeat checker. The rotator's byte
offset (``u_parse.u_repeat.b_low``) fans out through a chain of placement
buffers to the compare enables::

  u_parse.u_repeat.b_low[1]/QN            116.8 ps
  rebuffer5338, rebuffer10501             149.1 ps   fanout of the offset
  AND2 x2, rebuffer3958/9262/9263         406.3 ps   span and landing enables, 31 loads
  INV, OA21, AO32, INV, AO221, OR4        419.2 ps   byte select and compare
  OAI21, AO32                              51.1 ps   into d_equal[15]
  slack                                   -43.5 ps

Repair after the clock tree takes these paths up, as it did in trial 2.
The placement picture below was drawn from the detailed placement
(``make place-picture``).

.. image:: trial-3-placement.png
