Kept port buffers and the hand-off views
========================================

The run before (see the run record "Repair in every mode after the clock
tree") met timing in every mode at sign-off, but 13 stream inputs
(``s_byte_tdata[34]``, ``s_cand_data[25]`` and others) met logic with no
buffer. Placement had buffered them, and the repairs after the tree took the
buffers out again. Three more inputs (``s_byte_tlast``, ``s_cand_valid`` and
``test_intest``) never had one.

The stitch now gives every port a buffer of its own after placement, the
clocks and the scan enable aside, and marks it so that no repair removes or
resizes it. It added 37 buffers (the 34 scan ports and the three inputs
above) and kept the 362 that placement had put in. Tie-driven outputs
(``m_seq_tkeep``) get none, since they never switch.

The run was made with ``make gds BUILD=build/run4 NUM_CORES=6 ROUTE_ANYWAY=1``
on the same RTL and constraints as the run before. The work tree also held
changed supply bump and grid scripts at the time.

Figures by stage
----------------

Slack on estimated wires, in ps, each stage timed in its own mode.

====================  ============  ============  ============  ============
stage                 setup slow    hold fast     before,       before,
                                                  setup slow    hold fast
====================  ============  ============  ============  ============
tree, functional      +27.6         +15.0
capture               +25.3         +11.8         -255.9        +15.0
shift                               +15.0                       -99.6
functional, last      +40.4         +15.0         +25.3         -30.7
check, capture        +40.4         +15.0
check, shift                        +15.0
global route          +34.4         +15.0
final, extracted      +44.9         +11.5
====================  ============  ============  ============  ============

The capture repair resized 8,934 cells and added 717 buffers. Shift took 54
hold buffers and the last functional repair 87, with 1,188 cells upsized.
Global routing overflowed by 10 tracks after repair (16 before), and the
detailed router left no violation. The layout has 72,468 cells at 54%
utilization.

Clock tree
----------

``make check-clocks`` on the extracted final layout:

=========  =======================  ========  ==========
corner     insertion                skew      result
=========  =======================  ========  ==========
slow       209.4 to 262.6 ps        53.2 ps   pass
typical    163.1 to 204.9 ps        41.8 ps   pass
fast       136.5 to 178.0 ps        41.4 ps   pass
=========  =======================  ========  ==========

With ``MAX_SKEW=50`` it fails at the slow corner::

  fail  skew at slow: 53.2 ps, limit 50 ps
  Clock check: 1 of 1 corners failed

The views in ``build/run4/views`` hold the GDS, the LEF abstract (411 signal
pins), the final netlist, the functional constraints, and a SPEF and a
Liberty model for each of the slow, typical and fast corners.

Sign-off
--------

The same groups as before ran alone on this layout::

  PASS  structure    7 of 7 items passed
  PASS  crossings    17 of 17 items passed
  PASS  electrical   25 of 25 items passed
  FAIL  slack        94 of 96 items passed
          fail hold/func/FF: -0.003 ns (at least 0), s_cand_data[99] to u_input.cand_data_b[99]$_SDFF_PP1_/D; 96 of 20826 endpoints miss, by 0.1124 ns in all
          fail hold/bist/FF: -0.003 ns (at least 0), s_cand_data[99] to u_input.cand_data_b[99]$_SDFF_PP1_/D; ...

============================  ============  ============
worst slack, sign-off         run3          this run
============================  ============  ============
setup, slow, every mode       +52.4 ps      +52.7 ps
hold, functional, fast        +12.8 ps      -3.0 ps
hold, capture and shift, fast +12.8 ps      +4.8 ps
ports without a buffer        13            0
============================  ============  ============

The hold misses are all stream inputs into ``u_input.cand_data_b``. The flow
read +11.5 ps of hold at the fast corner on the same extracted wires, 14.5 ps
more than sign-off. The input budgets count from one register whose clock
arrival was the mean when the constraints were last read, after the tree.
The repairs and routing since then moved the tree (the fast-corner insertion
went from 152 to 227 ps to 137 to 178 ps), so the flow timed the inputs later
than sign-off, which reads the constraints afresh. The next run reads them
again before the repair after global routing.

What failed or went unchecked
-----------------------------

* The clock tree stage estimated 80.1 ps of skew at the slow corner, against
  53.2 ps on the extracted layout. The limit is only checked on the latter.
* Global routing still overflows by 10 tracks, and detailed routing was
  started with ``ROUTE_ANYWAY=1``.
* Hold misses by 3 ps on 96 stream inputs at the fast corner, in functional
  and BIST mode.
* The clocks, sdc, constrained and exceptions groups never reported: the
  sign-off command ran under a time-out of 50 minutes, which ended it while it
  was judging their audits. DRC, LVS, equivalence, gate-level simulation and
  power were not run on this layout.
