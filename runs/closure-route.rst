Global route without overflow
=============================

Sign-off 3 and 4 started detailed routing over 3 gcell edges that global
routing left over their adjusted capacity (``ROUTE_ANYWAY=1``). These runs
found the cause on the congestion reports and cleared it. Each run below went
from the floorplan to global routing with ``make grt``, and the last one on to
the final layout with ``make gds views``. Overflow is counted against the
adjusted capacity. Every reported edge still had free tracks.

Cause
-----

The two back-pointer strips are 166.6 um tall in a 170.1 um core and block M2
to M4, so a horizontal wire crosses a strip on M6 or goes round one of its
ends. The congestion reports of sign-off 4's layout put all 3 edges at the
mouth of the 3.4 um channel above the western strip (x 104.3 to 104.9 um,
y 168.2 to 170.4 um)::

  violation type: Horizontal congestion
  comment: capacity:27 usage:29 congestion:2
  bbox = (104.3100, 168.1500) - (104.8800, 168.7200) on Layer -

The placer had put 162 cells in that channel and 161 in the one above the
eastern strip. The nets through the overflowing edges join cells in the
channel with cells on both sides of the strip.

Every change to the floorplan or the netlist gave a new placement, and with
it the overflow moved between the ends of the strips and their edges, where
M6 is the only horizontal layer and a pair of its supply straps takes most of
a gcell row. Four things were found to crowd those passages, and each was
mended where it arose:

* Cells in the channel. Rows are now cut out of any channel narrower than
  5 um between a macro and the core's edge.
* The south passage. With the strips at the south edge, the wires round
  their south ends had only the 1.08 um margin below the core. The strips now
  stand at the north edge, over a 3.4 um channel without rows.
* M6. Over the strips it is the only horizontal layer, and its supply straps
  already take a share. It now keeps no reserve (10% before), and its first
  strap pair starts above the channel under the strips (offset 3.6 um in
  place of 0.513 um), where it had taken the tracks of one gcell row.
* The north pins. Spread along the whole north edge, they pulled the APB and
  test logic to both sides of the western strip, and its wires crowded the
  margin above the strip. They now lie west of it.

Runs
----

All runs carry the RTL with the APB input constants, except sign-off 4.

=========  ======================================  ===============  ============  ============
run        layout                                  first routes,    edges over    edges over
                                                   tracks over      after first   after repair
                                                                    route
=========  ======================================  ===============  ============  ============
signoff-4  sign-off 4                              29,650           3             3
route-1    strips south, channel rows cut          45,133           46            14
route-2    strips south, rows kept                 32,091           14            8
route-3    same, M6 without reserve                27,957           8             7
route-4    strips centred, channels cut, M6 0%     31,944           13            6
route-5    strips north, channel cut, M6 0%        34,673           3             1
route-6    same, M4 reserve 20% in place of 25%    34,579           4             2
route-7    route-5 with the M6 straps moved        25,231           4             1
route-8    same, north pins between the strips     17,889           1             1
route-9    same, north pins west of the strips     31,679           1             0
signoff-5  final layout (port buffers at pins)     31,046           3             0
=========  ======================================  ===============  ============  ============

Each run has a row in ``runs/runs.csv``, with the functional slack at global
route where it was read.

The run with the M4 reserve lowered did worse and was dropped. A run on the
layout of route-1 with the reserve of the channels and the margin below the
core taken away by region adjustments (``route-1-regions``) left 619 edges
over after the first route and 111 after the repair, so the router's region
adjustment was not used. The placement moved with each run, so single runs are compared here,
not trends.

The final layout's global route log, after the mark that the repair stage
writes::

  first route: [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
  Global route after repair

No route after the repair reports an overflowing edge, and detailed routing
started without ``ROUTE_ANYWAY``.

Repair after global routing
---------------------------

The flow's own repair is switched off (``SKIP_INCREMENTAL_REPAIR = 1``), and
the post-route hook repairs with its options written out: ``repair_design``
with no margins, then ``repair_timing`` with a hold margin of 15 ps and
``-skip_size_down -skip_buffer_removal -skip_pin_swap -skip_vt_swap``, each
followed by legalization and an incremental route, then antennas. Capture,
shift and bist are then checked on the routed estimates against the figures
of their own repairs after the tree. On the final layout:

=======  =====================  ====================  ====================================
mode     setup WNS slow / fast  hold WNS slow / fast  against its own repair after the tree
=======  =====================  ====================  ====================================
func     +39.8 / +319.8 ps      +37.3 / +15.0 ps      repaired here
capture  +39.7 / +394.3 ps      +27.7 / +12.9 ps      pass (its own: +31.8 / +378.1 and
                                                      +28.0 / +15.0 ps)
shift                           +27.7 / +12.9 ps      pass (its own: +28.0 / +15.0 ps)
bist     +39.7 / +323.1 ps      +27.7 / +10.0 ps      no own repair, no miss
=======  =====================  ====================  ====================================

The check lets a repaired side lose slack while it still meets, so capture
and shift hold at the fast corner fell from +15.0 to +12.9 ps and still pass.
Shift setup is not listed, since its 10 ns period leaves it over 3.8 ns.

One run failed in the clock tree stage before these (``tree-repair-1``). Its
functional hold repair ended with the estimate after legalizing at -30.9 ps
on a scan input, where the repair's last row read +15.0 ps, and its hold
buffers in front of the history banks took capture setup from +16.9 to
-14.0 ps, so the mode check stopped the flow. A second hold round from the
new estimate and a capture setup repair after the functional one mended both.

Not checked here: detailed routing's own congestion beyond its violation
count, which sign-off's routing check judges.
