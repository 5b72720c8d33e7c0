Bhujia-LZP releases
===================

Releases 1.1 and 2.0 are the current hand-offs of Bhujia-LZP to chip
integration. Release 1.1 runs ``clk`` at 850 MHz. It is release 1.0's routed
block with a functional ECO, so the placement, the clock tree and the routing
of 1.0 are kept, and only the changed logic, the spare cells and their wires
are new. Release 2.0 is the 1 GHz grade of release 1.1, a part of its own
with a new layout in release 1.0's outline and pins.

Release 2.0 is commit ``3d788d0``. Its release run (``runs/release-2.0.rst``)
is ``make grade-release SIGNOFF_ARGS=--release`` on a clean checkout of that
commit, and ``make signoff-1x SIGNOFF_ARGS=--release`` on a clean checkout of
commit ``71ef00d`` for releases 1.0 and 1.1, which differs from
``3d788d0`` only in the grade's test patch, records and documents. Both ended in
SIGNOFF PASS under the release bars, for release 2.0 (``bhujia_lzp_1g``, 31
checks passed, its ten planted faults and the record included), release 1.0
(31) and release 1.1 (32), and every own check passed on all three
layouts.

Release 1.1 is commit ``a311ee8``. Its release run (``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout, ``runs/release-1.1.rst``) ended
in SIGNOFF PASS under the release bars for 1.0 and for 1.1, and every own
check passed on both layouts. A first release run, on commit ``c86bc6c``,
missed one figure of the record (1471 excepted endpoints recorded before the
last constraint fix, 1483 measured); the record was renewed on that run's
layout before the second.

Release 2.0
-----------

Release 2.0 is the 1 GHz grade of release 1.1: the same function, pins,
outline, macros and test architecture, with the core clock at 1.000 ns at the
slow corner (SS, 0.63 V, 100 C) in place of 1.176 ns. It is a new layout from
RTL, built beside releases 1.0 and 1.1 from the same checkout.

What changed
~~~~~~~~~~~~

The function is release 1.1's. The RTL differs from 1.1's only in the
identification codes, since the grade is another part: the IDCODE part number
is ``0x4C5B`` and the APB block code ``0x4C5A02``, both with version 0, so
the IDCODE reads ``0x04C5B001`` and the ID register ``0x4C5A0200``. Release
1.1's RTL, synthesized at 1.000 ns, met the period after the layout's repairs
(``runs/grade-trial.rst``), so no path needed an RTL change and the schedule
of the specification stands unchanged. The workload runs at 3.28 cycles per
byte and back-to-back 4 KiB frames at 3.10, as in release 1.1.

The layout differs from 1.0's where the grade's runs called for it
(``runs/grade-1.rst``). The western back-pointer strip stands 1.728 um lower,
global placement keeps the cells thinner at the ends of both strips and
spreads them further, each macro clock pin has a clock buffer of its own, and
the spares (720 cells in 36 groups) and the identification partners are
placed by the flow with the rest, with the spare flops on the clock tree that
is built with them. Every pin stands where release 1.0 has it.

How it is built
~~~~~~~~~~~~~~~

The grade's changes to the sources are the patches ``grade/rtl.patch`` (with
the design description's 1.000 ns) and ``grade/tests.patch`` (the expected
identification codes, and ``clk`` at 1.000 ns in the gate-level benches), applied after the ECO's to a copy in
``build/grade/src``. The release's targets build the grade's layout in
``build/grade`` with its own constraints (``grade/sdc/``) and the hooks and
settings of ``grade/grade.mk``. Its sign-off configuration is
``signoff/bhujia_lzp_1g.toml``, named ``bhujia_lzp_1g``, with the locked
limits of the grade.

=========================  =====================================================
command                    what it does
=========================  =====================================================
``make grade-gds``         the grade's layout to its final GDS and DEF
``make grade-views``       its abstract, functional and test-mode timing models
``make grade-handoff``     copies them into ``views/2.0/``
``make grade-signoff``     its sign-off and every own check on its layout
``make grade-release``     a clean rebuild of the grade, then ``grade-signoff``
``make signoff``           releases 1.0 and 1.1 (``signoff-1x``), then the grade
``make grade-NAME``        any other target of the release on the grade's build
=========================  =====================================================

The grade's chain, BIST, pin and spare descriptions are in
``doc/generated/2.0/``, written from its own layout and patched sources, and
its gate-level checks and planted faults read those.

Release 1.1
-----------

What changed
~~~~~~~~~~~~

The ECO fixes the configuration handshake and the reset order, makes the
identification fields programmable in metal, and adds spare cells. Each
change has a row in the design review (Bhujia-LZP design review, Release
1.1).

* Either reset now clears both ends of the configuration handshake, and
  STATUS bit 0 stays high after either reset until the core has applied
  CTRL. Once the bit reads low, the core uses CTRL's current value.
* ``rst_n`` and ``presetn`` may be released in either order.
* The manufacturer field of IDCODE and a version field in IDCODE and the ID
  register come from pairs of tie cells. Release 1.1 reads version 1: ID
  ``0x4C5A0101`` and IDCODE ``0x14C5A001``.
* 740 spare cells in 37 groups lie among the logic, for a later fix in
  metal only.
* External test is timed (``make extest-paths``), and the test modes have
  timing models of their own (``make check-modes``).

How it is built
~~~~~~~~~~~~~~~

The RTL, tests, constraints and flow scripts of release 1.0 are unchanged,
so ``make gds`` still rebuilds the database of 1.0. The ECO's RTL and test
changes are the patches ``eco/rtl.patch`` and ``eco/tests.patch``, which
``make eco-src`` applies to a copy of the sources in ``build/eco/src``. The
ECO itself is a sequence of stages on the final database of 1.0, each of
which saves its database:

==============  ===================  ==================================================================
stage           script               what it does
==============  ===================  ==================================================================
patch           ``eco/patch.tcl``    removes the fill, patches in the fan-in cones of the changed
                                     register inputs from the synthesized patched RTL, and sweeps
                                     the gates that drive nothing
spares          ``eco/spares.tcl``   adds the spare groups and the identification partners
place           ``eco/place.tcl``    legalizes the new cells with every released cell locked
repair          ``eco/repair.tcl``   repairs slew and timing with the released cells and nets held
route           ``eco/route.tcl``    routes the nets without wires incrementally, then in detail,
                                     and refills
final           the flow             final report, DEF, GDS and netlist
==============  ===================  ==================================================================

``eco/cone_patch.py`` finds the register inputs whose function changed by
simulating the synthesized netlists of 1.0 and 1.1 with equal values at
every register, port and macro output. The route stage serves a later
metal-only change as it is, because it routes only the nets that have lost
their wires.

The ECO has its own sign-off configuration (``signoff/bhujia_lzp_eco.toml``)
with the same limits as the block's, its own constraints per mode
(``eco/sdc/``), and a frozen table against the final layout of 1.0.

=====================  =========================================================
command                what it does
=====================  =========================================================
``make gds views``     release 1.0's layout and views in ``build/flow/``
``make eco-gds``       release 1.1's layout in ``build/eco/``, after 1.0's
``make eco-views``     release 1.1's views in ``build/eco/views/``
``make eco-handoff``   copies 1.1's abstract and models into ``views/1.1/``
``make eco-signoff``   sign-off of 1.1 and every own check on its layout
``make signoff``       both releases from a clean build folder, each signed off
=====================  =========================================================

What was kept
~~~~~~~~~~~~~

The sign-off compares the final layout of 1.1 with that of 1.0 and holds the
pins, their order on the edges, the outline, the placement and the clock
tree. The only exceptions are the cells that the sweep removed and the new
sinks of the clock tree: the APB reset synchronizer on ``clk`` and the spare
flops. No released cell moved or changed its size.

==========================  =========  =======================================
figure                      1.1        bound
==========================  =========  =======================================
cells added                 947        1,000
cells removed               67         67, the gates of the replaced cones
cells resized               0          0
cells moved                 0          0
nets rerouted               613        759, 1% of the nets
==========================  =========  =======================================

Timing, power and drop moved little. Setup slack is +61.4 ps at the slow
corner as in 1.0. Hold slack at the fast corner is +11.9 ps against 12.0,
and at the slow corner +28.6 ps against 32.3, since the spare flops load the
``clk`` leaves that they hang on. Power on the workload is 66.4 mW against
66.3, and the static drop 1.55% in both.

Views
~~~~~

=============================  ================  =============================================
view                           where             how it is built
=============================  ================  =============================================
abstract (LEF)                 views/1.1/        ``make eco-views``, copied by ``make
                                                 eco-handoff``
functional timing models,      views/1.1/        ``make eco-views``, one session a corner
slow, typical and fast
test-mode timing models        views/1.1/modes/  ``make eco-views``, one session a mode and
(shift, capture, extest)                         corner
GDS, netlist, SPEF, SDC        build             ``make eco-views``
spare cell table               doc/generated     written from the layout by
                                                 ``eco/spare_table.py``
=============================  ================  =============================================

The scan chains, the BIST description and the pins are those of release
1.0, since the ECO adds no scan flop, macro or pin. You use the views as the
integration guide (Bhujia-LZP integration guide) describes.

Known limitations
~~~~~~~~~~~~~~~~~

* The fakeram views of the twelve macros have one typical Liberty corner and
  no layout. Timing through the macros, their power and the drop inside them
  are estimates (Bhujia-LZP integration guide, Estimates).
* At ``rst_n`` the models read 149 to 217 ps more slack than flat timing, so
  a reset budget must not be taken from them.
* The shortest reset assertions are four-state figures, and the one for
  ``trst_n`` comes from the RTL alone.
* The spare flops add load to the ``clk`` leaves that they hang on, and the
  router rerouted those leaves. Hold at the fast corner fell by up to a few
  picoseconds on the flops of those leaves.
* Seven mutants survive the bench, each for a reason given in the README,
  and the other weaknesses listed there stand.

Release 1.0
-----------

Release 1.0 was the first hand-off: the routed block at 850 MHz in ASAP7
with its views. Its release run (``make signoff SIGNOFF_ARGS=--release`` on
commit ``adb9177``, ``runs/release-1.0.rst``) ended in SIGNOFF PASS under
the release bars. Its views stay in ``views/``, built by ``make views`` and
copied by ``make handoff``, and ``make signoff`` rebuilds and signs it off
before the ECO. Its interface differs from 1.1's in the ID register
(``0x4C5A0100``), the IDCODE (``0x04C5A001``), the handshake faults that
1.1 fixes, and the reset order that it required (``rst_n`` held low until
``presetn`` had been low across two rising edges of ``pclk``).
