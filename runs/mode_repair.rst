Repair in every mode after the clock tree
=========================================

The first whole sign-off (see the run record "Sign-off 1") found the layout
clean in functional mode but not in the test modes. Capture setup missed by
189 ps at the slow corner on the SRAM wrappers' test bypass, shift hold by up
to 110 ps on the pclk to clk synchronizer inputs, and two scan chains ended on
pclk flops, which put a pclk to clk crossing at ``scan_out[6]`` and
``scan_bnd_out``. Seven scan ports met logic without a buffer. The flow had
repaired functional mode only.

This run took the RTL of 07:18 with the scan input budgets of 07:20 through
``make gds BUILD=build/run3 NUM_CORES=6 ROUTE_ANYWAY=1``.

Changes to the flow
-------------------

* The stitch puts the pclk flops of a chain inside it, where they add the
  least wire, with a lockup latch at each change of clock. Every chain now
  begins and ends on a clk flop, and the floorplan check fails a chain that
  does not. Chains 5, 6 and the boundary chain pass from clk to pclk and back,
  with 6 lockup latches in all.
* The stitch puts a buffer between every scan port and its chain.
* After the tree and the functional repair of the clock tree stage, three
  stages each load the layout in a session of their own with one mode's
  constraints. Capture repairs setup and hold, shift repairs hold, and
  functional mode is repaired last. A check then loads capture and shift
  again and fails if a side that its own stage repaired fell below zero or
  further below it. A database is kept after each stage (``4_2_capture.odb``,
  ``4_3_shift.odb``, ``4_4_func.odb``), and the last one goes on to global
  routing.

The first attempt at the last functional repair undid the capture repair.
Left free, that repair resized 23,866 cells, 17,018 of them to another
threshold voltage, and rebuilt 881 cones of logic to mend five endpoints::

  Mode func, before at slow: setup WNS -7.7 ps, TNS -22.8 ps; hold WNS -39.7 ps, TNS -1994.3 ps
  fail  mode capture setup at slow: WNS -135.9 ps, 24.6 ps after its own repair
  [ERROR FLW-0930] Mode capture got worse after the later repairs at 1 checks

The last functional repair and the repair after global routing may now only
upsize and buffer (no downsizing, buffer removal, pin swaps or Vt swaps). The
functional repair then upsized 846 cells and added 25 buffers and 646 hold
buffers, and capture kept its slack. The stitch's search for boundary flops
also goes eight cells deep now, as the floorplan check does, because
placement had left seven cells between ``s_cand_ready`` and its flop.

Figures by stage
----------------

Slack on estimated wires after each stage, in ps. Each stage is timed in its
own mode.

====================  ============  =============  ============  =============
stage                 setup slow    hold fast      before, setup before, hold
====================  ============  =============  ============  =============
tree, functional      +32.8         +15.0
capture               +24.6         +15.0          -185.8        +12.5
shift                                +15.0                       -100.5
functional, last      +27.5         +15.0          -7.7          -41.2
check, capture        +27.5         +15.0
check, shift                         +15.0
global route          +31.6         +15.0
final, extracted      +39.7         +12.0
====================  ============  =============  ============  =============

At the final stage ``clk`` reached its 9,769 registers in 217.1 to 266.5 ps
at the slow corner (49.4 ps of skew) and in 140.2 to 181.6 ps at the fast
corner. The layout has 73,033 cells at 54% utilization, 6 tracks of global
route overflow (routed with ``ROUTE_ANYWAY=1``) and no router violation.

Sign-off
--------

The timing, crossing and electrical groups ran alone on this layout
(``--only slack,electrical,clocks,crossings,structure,sdc,constrained,exceptions``)::

  PASS  structure    7 of 7 items passed
  PASS  crossings    17 of 17 items passed
  FAIL  electrical   24 of 25 items passed
          fail port_buffers: 13 ports meet logic with no buffer or pad between: s_byte_tdata[34], s_byte_tdata[36], ...
  PASS  slack        96 of 96 items passed

=============================  ============  ============
worst slack                    run2          this run
=============================  ============  ============
setup, capture, slow           -189.4 ps     +52.4 ps
hold, shift, slow              -107.8 ps     +30.7 ps
hold, shift, fast              -95.3 ps      +12.8 ps
output hold, shift, slow       -21.0 ps      +125.9 ps
removal, shift, slow           -109.6 ps     +87.9 ps
setup, functional, slow        +28.2 ps      +52.4 ps
hold, functional, fast         +13.7 ps      +12.8 ps
crossings                      6 failures    pass
scan ports without a buffer    7             0
=============================  ============  ============

The removal miss went away with the RTL, which now resets the clk-side
synchronizers from the core's own reset synchronizer.

Hand-off views and clock check
------------------------------

``make views`` wrote the GDS, the LEF abstract, the final netlist, the
functional constraints, and a SPEF and a Liberty model for each of the slow,
typical and fast corners into ``build/run3/views``, each corner in a session
of its own. The constraints for the models leave out the 283
``set_driving_cell`` lines. The fast model's clock-to-output on
``m_seq_tdata[0]`` starts at 205 ps against 342 ps in the slow one.

``make check-clocks`` measured ``clk`` on the extracted layout:

=========  =======================  ========  ==========
corner     insertion                skew      result
=========  =======================  ========  ==========
slow       217.1 to 266.5 ps        49.4 ps   pass
typical    167.5 to 210.6 ps        43.1 ps   pass
fast       140.2 to 181.6 ps        41.4 ps   pass
=========  =======================  ========  ==========

It failed, as it should, with ``MAX_SKEW=45`` (49.4 ps at the slow corner) and
on a copy of the final DEF with the output of one leaf buffer cut
(``2596 registers get no clock``).

What failed or went unchecked
-----------------------------

* Thirteen stream inputs lost their port buffers after placement, so the
  electrical group failed. The next run keeps every port buffer from the
  repairs.
* A later ``make check-clocks`` started a new layout in the same folder
  because two floorplan files had changed in the meantime. It stopped at the
  route's overflow rule, but it overwrote the databases and reports of the
  stages up to global routing. The final layout, the views and the sign-off
  above are from the first run. The clock check no longer builds anything.
* The clocks, sdc, constrained and exceptions groups had not reported after
  35 minutes, and the run was stopped to free the machine for the next
  layout's sign-off. DRC, LVS, equivalence and power were not run on this
  layout.
