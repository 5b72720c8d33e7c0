Port budgets read again before global routing
=============================================

In the run before (see the run record "Kept port buffers and the hand-off
views") sign-off found hold misses of 3 ps at the fast corner on 96 stream
inputs, where the flow had read +11.5 ps. The input and output budgets count
from one register whose clock arrival was the mean when the constraints were
read after the tree. Global routing, its repair and the detailed route then
moved the tree, and the flow went on timing the ports from that register.
Sign-off reads the constraints afresh on the final layout.

A session of the timer on that final layout with the constraints read anew
gave the same figure as sign-off::

  worst slack min -3.0
  u_input.byte_data_b[1]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_R)  181.04  178.05   -2.99 (VIOLATED)

The global route stage now reads the functional constraints again, on
estimated wires, before it routes and repairs. The run was made with
``make gds BUILD=build/run5 NUM_CORES=6 ROUTE_ANYWAY=1`` and is the same as
the run before up to the clock tree stage.

=========================  ==================  ==================
figure                     run4                this run
=========================  ==================  ==================
hold endpoints repaired    210                 263
at global route
hold buffers added there   200                 448
fast hold, flow, final     +11.5 ps            +11.0 ps
fast hold, constraints     -3.0 ps             +11.0 ps
read anew, final
slow setup, final          +44.9 ps            +46.3 ps
global route overflow      10 tracks           15 tracks
cells                      72,468              72,716
=========================  ==================  ==================

The layout has no router violation. At the slow corner ``clk`` reaches its
registers in 209.4 to 262.8 ps (53.3 ps of skew), and at the fast corner in
136.2 to 177.9 ps (41.7 ps).

Sign-off
--------

Only the slack and electrical groups were run on this layout, because the
groups run before it had shown no change in the others::

  PASS  electrical   25 of 25 items passed
  PASS  slack        96 of 96 items passed
  figures: period_ns=1.176 setup_slack_ns=0.053584 hold_slack_ns=0.010514

=================  ============  ============  ============
worst slack        slow (SS)     typical       fast (FF)
=================  ============  ============  ============
setup, func        +53.6 ps      +293.8 ps     +358.9 ps
setup, capture     +53.6 ps      +382.7 ps     +549.5 ps
hold, every mode   +33.8 ps      +21.9 ps      +10.5 ps
=================  ============  ============  ============

``make check-clocks`` passed at every corner: insertion 209.4 to 262.8 ps
and 53.3 ps of skew at the slow corner, 162.7 to 205.4 ps and 42.7 ps at the
typical corner, and 136.2 to 177.9 ps and 41.7 ps at the fast corner. The
views are in ``build/run5/views``.

What failed or went unchecked
-----------------------------

* Global routing overflows by 15 tracks, and detailed routing was started
  with ``ROUTE_ANYWAY=1``.
* The budgets can still drift between global routing and the final layout.
  The margin that this leaves is the hold margin of the repair (15 ps).
* The structure, crossings, clocks, sdc, constrained and exceptions groups
  were not run on this layout. The last four have not reported on any layout
  since the whole sign-off of run2. DRC, LVS, equivalence, gate-level
  simulation and power were not run either.
