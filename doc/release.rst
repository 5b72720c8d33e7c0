Bhujia-LZP releases
===================

Releases 1.1, 1.2 and 2.0 are the hand-offs of Bhujia-LZP that chip
integration can take, all in release 1.0's outline and with every pin where
release 1.0 has it. Release 1.1 runs ``clk`` at 850 MHz. It is release 1.0
with the fixes of its RTL patch, in a new layout from RTL. Release 1.2 is the
same part as 1.1 with the same function cycle for cycle, in a new layout from
RTL whose registers are clock-gated, so that it spends less power on the
same work. Release 2.0 is the 1 GHz grade of release 1.1, a part of its own
with a new layout.

The RTL of all three carries the repairs of seven faults that were found
after their first hand-off (Bhujia-LZP design review, Repairs of releases
1.1, 1.2 and 2.0), and each was laid out again from it. The record runs of the three layouts are
``make eco-signoff``, ``make lp-signoff`` and ``make grade-signoff`` with
``SIGNOFF_ARGS=--record`` at commit ``d949ef4`` (``runs/repair-2.rst``), and
the README's table gives their figures. Releases 1.1 and 2.0 passed their
release runs, ``make eco-release`` and ``make grade-release`` with
``SIGNOFF_ARGS=--release`` at commit ``fc090db``, with the same figures.
Release 1.2 has none, since its mutant draw is open.

Release 1.0 stays as released at commit ``adb9177``
(``runs/release-1.0.rst``). Its RTL and bench are unchanged, and its layout
rebuilds from them as before.

Release 1.2
-----------

Release 1.2 is release 1.1 with its registers clock-gated: the same function
cycle for cycle, the same part number, pins, outline, macros and test
architecture, at 850 MHz. It is a new layout from RTL, built beside releases
1.0, 1.1 and 2.0 from the same checkout, and the chip takes it in release
1.1's tile without change.

What changed
~~~~~~~~~~~~

The RTL puts 8,624 of the core's registers behind 100 clock gates,
each an integrated clock gate (``lzp_clock_gate``) for a group of registers
that share a load condition. Each gate's enable comes from registers or
shallow logic, every gate passes the clock while ``scan_en`` is high, and
the gates of registers with a synchronous reset are open while it is
asserted. The classes of gate and the tests that cover them are in the
design review (Bhujia-LZP design review, Release 1.2). The enable rates
below are counted on the workload by ``make lp-rates``:

=====================================  =====  =========  ==================
class                                  gates  registers  enable rate
=====================================  =====  =========  ==================
window entries, one an entry           32     1,632      0.273 to 0.550
parser stages and tables               12     1,715      0.002 to 0.274
repeat path stages                     5      601        0.271 to 0.642
input unit rows and stages             22     2,069      0 to 0.398
price builder tables and state         8      961        0 to 0.182
traceback stages and rows              8      460        0.015 to 0.273
APB counters                           1      160        0.067
SRAM wrappers' test bypass registers   12     1,026      0 (test mode only)
=====================================  =====  =========  ==================

Registers that load in every cycle (the prep stage, the lanes, the
lookahead, the ports and the output registers) and groups under 16
registers stay on the free tree. The macros' clocks are not gated, since
the fakeram views charge a disabled cycle like an enabled one and no saving
could be shown. The identification reads version 2, IDCODE ``0x24C5A001``
and ID register ``0x4C5A0102``, and nothing else of the interface changed.
The lockstep run (``make lockstep``) drives release 1.1's and 1.2's RTL
with the same inputs on every case and finds every output port equal on
every cycle, apart from the version bits of the two identification reads.

The power on the workload by part, in mW, from sign-off's power check of each
layout at the typical corner (``make lp-cell-power`` sorts its instances):

=================================  ==============  =============  ======
part                               trial, ungated  release 1.2    change
=================================  ==============  =============  ======
macros, their Liberty views        31.43           31.43          0.00
macros, fixed workload figures     13.80           13.80          0.00
registers                          10.47           3.43           -7.04
clock gates                        0.00            0.08           +0.08
clock tree                         5.10            2.90           -2.20
other logic                        4.73            4.67           -0.06
standard cells                     20.30           11.08          -9.22
total                              65.53           56.31          -9.22
=================================  ==============  =============  ======

The trial is release 1.1's RTL before the repair, with version 2, in release
1.2's flow, routed for this table only (``runs/lp-trial.rst``). The release
1.2 column is its record run on the repaired RTL (``runs/repair-2.rst``), and
release 1.1's record run on the same RTL read 65.2 mW. The limits are 60.0 mW
in all and 14.5 mW of standard cells.

The layout takes release 2.0's scripts: release 1.0's pins, the
identification tie cells kept for the spare stage, the spares (720 cells in
36 groups) placed after global placement with their flops on free ``clk``
leaves, a clock buffer for each macro clock pin, and the passages at the
ends of the back-pointer strips thinned for global placement. The western
strip stands 1.152 um lower than in release 1.0, which leaves passages of
about 2.3 um above and below it (``runs/lp-1.rst``), and the southern mouth
of the channel between the northern history banks is thinned as well
(``lp/macros.tcl``, ``runs/repair-1.rst``).

How it is built
~~~~~~~~~~~~~~~

Release 1.2's changes to the sources are patches applied after release 1.1's to
a copy in ``build/lp/src``: ``lp/version.patch`` (version 2),
``lp/tests.patch`` (the bench's expected identification) and
``lp/rtl.patch`` (the clock gates and their checks). The release's targets
build the layout in ``build/lp`` with release 1.1's constraints, which
``lp/sdc/`` takes with the scan outputs' delays outside shift counted from
the mean clock arrival, and the settings of ``lp/lp.mk``, by the same rules as the
grade (``scripts/patched.mk``). Its sign-off configuration is
``signoff/bhujia_lzp_lp.toml``, named ``bhujia_lzp_lp``, with the locked
limits of release 1.2.

=========================  =====================================================
command                    what it does
=========================  =====================================================
``make lp-gds``            release 1.2's layout to its final GDS and DEF
``make lp-views``          its abstract, functional and test-mode timing models
``make lp-handoff``        copies them into ``views/1.2/``
``make lp-signoff``        its sign-off and every own check on its layout, the
                           lockstep run, the standard-cell power and the
                           metal-only trial included
``make lp-release``        a clean rebuild of release 1.2, then ``lp-signoff``
``make lockstep``          release 1.1's and 1.2's RTL side by side on every case
``make lp-cell-power``     the standard-cell power from the sign-off's power check
``make lp-rates``          the enable rate of each gate on the workload
``make ungated-cts``       the trial: release 1.1's RTL with version 2 through
                           the clock tree, in ``build/lp-ungated``
``make trial-power``,      the trial's power by register group, and its groups'
``make trial-rates``       load rates
``make lp-NAME``           any other target of the release on release 1.2's build
=========================  =====================================================

Its chain, BIST, pin and spare descriptions are in ``doc/generated/1.2/``,
written from its own layout and patched sources, and its gate-level checks
and planted faults read those.

How to build each release
~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =====================================  ==========================================
release    build and views                        sign-off
=========  =====================================  ==========================================
1.0        ``make gds views``                     ``make signoff-10`` from a clean build
1.1        ``make eco-gds eco-views``             ``make eco-signoff``, or ``make
                                                  eco-release`` from a clean build
1.2        ``make lp-gds lp-views``               ``make lp-signoff``, or ``make
                                                  lp-release`` from a clean build
2.0        ``make grade-gds grade-views``         ``make grade-signoff``, or ``make
                                                  grade-release`` from a clean build
=========  =====================================  ==========================================

``make signoff`` runs ``signoff-10``, ``eco-release``, ``grade-release`` and
``lp-release`` one after another, each from a clean build folder.

Known limitations
~~~~~~~~~~~~~~~~~

* The saving is counted with the fakeram views, whose clock power is charged
  on every edge, so the macros' share is unchanged and a real memory's
  internal gating would save more.
* The bypass gates close in functional and BIST modes, so the test bypass
  registers and the two chains that end on them are clocked only in scan
  test.
* The gates' enables are timed as clock-gating checks by sign-off. The
  flow's own repair in shift mode reached every gated register in this
  layout, which was checked once on the tree's database and is not checked
  by a script.
* Release 1.2 has no release run (see the README's open items).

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
(``runs/grade-1.rst``, ``runs/repair-1.rst``). The western back-pointer
strip stands 1.152 um lower,
global placement keeps the cells thinner at the ends of both strips and
spreads them further, each macro clock pin has a clock buffer of its own, and
the spares (720 cells in 36 groups) and the identification partners are
placed by the flow with the rest, with the spare flops on the clock tree that
is built with them. Every pin stands where release 1.0 has it.

How it is built
~~~~~~~~~~~~~~~

The grade's changes to the sources are the patches ``grade/rtl.patch`` (with
the design description's 1.000 ns) and ``grade/tests.patch`` (the expected
identification codes, and ``clk`` at 1.000 ns in the gate-level benches), applied after release 1.1's to a copy in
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
``make signoff``           releases 1.0 and 1.1, the grade, then 1.2
``make grade-NAME``        any other target of the release on the grade's build
=========================  =====================================================

The grade's chain, BIST, pin and spare descriptions are in
``doc/generated/2.0/``, written from its own layout and patched sources, and
its gate-level checks and planted faults read those.

Release 1.1
-----------

What changed
~~~~~~~~~~~~

Release 1.1 fixes faults of release 1.0 in its configuration handshake, its
reset order and its test, makes the identification fields programmable in
metal, and adds spare cells. Its RTL also carries the repairs of seven later
faults. Each change has a row in the design review (Bhujia-LZP design
review, Release 1.1, and Repairs of releases 1.1, 1.2 and 2.0).

* Either reset clears both ends of the configuration handshake, and
  STATUS bit 0 stays high after either reset until the core has applied
  CTRL. Once the bit reads low, the core uses CTRL's current value.
* ``rst_n`` and ``presetn`` may be released in either order. ``presetn``
  clears the ``clk`` ends of the CTRL and snapshot handshakes at a ``clk``
  edge, and a core reset leaves the counter registers at the last snapshot.
* STATUS bit 1, CYCLES, the application of CTRL and the BIST start use one
  definition of busy, which lasts until a frame's last sequence has been sent
  and counted (Bhujia-LZP interface, APB registers).
* The TAP updates the instruction and BIST_CTRL on the falling edge of
  ``tck``, and a BIST start that has passed Update-DR runs through a
  ``trst_n``.
* A segment's back-pointers are never overwritten while it waits for its
  walk, a malformed slot of a frame's position 1 is emptied after a frame
  that ended by a jump, and a match finder that sends its two streams in step
  no longer hangs the parser on a long candidate.
* The manufacturer field of IDCODE and a version field in IDCODE and the ID
  register come from pairs of tie cells. Release 1.1 reads version 1: ID
  ``0x4C5A0101`` and IDCODE ``0x14C5A001``.
* 720 spare cells in 36 groups lie among the logic, for a later fix in
  metal only.
* External test is timed (``make extest-paths``), and the test modes have
  timing models of their own (``make check-modes``).

How it is built
~~~~~~~~~~~~~~~

The RTL, constraints and flow scripts of release 1.0 are unchanged, so
``make gds`` still rebuilds the database of 1.0. Its bench has one case more,
``literal_codes``, which the ``apb`` run of every release parses (Bhujia-LZP
design review, DR-50). Release 1.1's RTL and
test changes are the patches ``eco/rtl.patch`` and ``eco/tests.patch``,
which the release's targets apply to a copy of the sources in
``build/eco/src``. Its layout is built in ``build/eco`` by the rules of a
patched build (``scripts/patched.mk``), with release 1.1's constraints
(``eco/sdc/``) and the grade's layout scripts at 850 MHz: release 1.0's
pins, the identification tie cells, the macro placement, the spares placed
after global placement and a clock buffer for each macro clock pin. Its
sign-off configuration is ``signoff/bhujia_lzp_eco.toml`` with the block's
limits.

Release 1.1 was first laid out as an ECO on the routed database of release
1.0. That ECO's make rules (``eco/database_eco.mk``) and stage scripts
(``eco/patch.tcl``, ``eco/spares.tcl``, ``eco/place.tcl``,
``eco/repair.tcl``, ``eco/cone_patch.py``) stay in the tree, outside the
build and CI, and run at commit ``cdf4e95``. The metal-only trial still uses
``eco/retie.tcl``, ``eco/route.tcl`` and ``eco/compare_layers.py``.

=====================  =========================================================
command                what it does
=====================  =========================================================
``make gds views``     release 1.0's layout and views in ``build/flow/``
``make eco-gds``       release 1.1's layout in ``build/eco/``
``make eco-views``     release 1.1's views in ``build/eco/views/``
``make eco-handoff``   copies 1.1's abstract and models into ``views/1.1/``
``make eco-signoff``   sign-off of 1.1 and every own check on its layout
``make eco-release``   a clean rebuild of release 1.1, then ``eco-signoff``
``make eco-NAME``      any other target of the release on release 1.1's build
=====================  =========================================================

Release 1.1's layout of the repaired RTL keeps release 1.0's outline, pins
and macro places, with the western back-pointer strip 1.728 um lower, and
routes with no overflow after repair. Its record run read +64.6 ps of setup
slack at the slow corner, +13.4 ps of hold slack at the fast corner, 65.2 mW
on the workload and 1.55% of static drop (``runs/repair-2.rst``).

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
chains, BIST, pins, spares     doc/generated/    ``make eco-descriptions`` and the placement
                               1.1/              stage
=============================  ================  =============================================

The abstract equals release 1.0's, so release 1.1 takes 1.0's tile and bumps.
You use the views as the integration guide (Bhujia-LZP integration guide)
describes.

Known limitations
~~~~~~~~~~~~~~~~~

* The fakeram views of the twelve macros have one typical Liberty corner and
  no layout. Timing through the macros, their power and the drop inside them
  are estimates (Bhujia-LZP integration guide, Estimates).
* At ``rst_n`` the models read more slack than flat timing, so a reset
  budget must not be taken from them.
* The shortest reset assertions are four-state figures, and the one for
  ``trst_n`` comes from the RTL alone.
* The mutants that survive the bench, and the other weaknesses listed under
  Known weaknesses, stand.

Release 1.0
-----------

Release 1.0 was the first hand-off: the routed block at 850 MHz in ASAP7
with its views. Its release run (``make signoff SIGNOFF_ARGS=--release`` on
commit ``adb9177``, ``runs/release-1.0.rst``) ended in SIGNOFF PASS under
the release bars. Its views stay in ``views/``, built by ``make views`` and
copied by ``make handoff``, and ``make signoff-10``, the first part of ``make
signoff``, rebuilds and signs it off. Its interface differs from 1.1's in the ID register
(``0x4C5A0100``), the IDCODE (``0x04C5A001``), the handshake faults that
1.1 fixes, and the reset order that it required (``rst_n`` held low until
``presetn`` had been low across two rising edges of ``pclk``).

Known weaknesses
----------------

Seven mutants survive the bench of releases 1.1 and 2.0, the same seven in
both draws, with the line numbers of release 1.1's RTL. Each was traced through the RTL, with
temporary probes on a copy of it counting the cases where a count is given,
and none was found to change anything that the specification lets a test
observe:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no test catches it
   * - ``lzp_lanes.sv:65``, one bit of the length-24 match price stuck
     - that price is used only for an arc issued three positions behind the head as the head moves on, which the scoreboard never allows (0 times in 12 runs)
   * - ``lzp_trace.sv:226``, ``hold_valid`` stuck at 1 in ``hold_go``
     - it rewrites the last back-pointer with the same data at the same address
   * - ``lzp_input.sv:595``, zeroing of bytes past the frame end
     - the repeat compare masks every byte at or beyond its limit, which never exceeds the bytes available
   * - ``lzp_sram_64x64.sv:58``, bypass read address captured outside test mode
     - the bypass is used only in test mode, where every read reloads it first
   * - ``lzp_parse.sv:584``, literal price read in the first block
     - the first block uses the default price, and the read is refreshed before a later block uses it
   * - ``lzp_input.sv:438``, jump landing on a block end not seen
     - the head applies the same count test at the same position, so only timing changes
   * - ``lzp_sram_256x32.sv:42``, literal histogram enabled in test mode
     - test-mode reads return the bypass, and every core reset clears the histogram


Release 1.2's RTL has other line numbers, so its draw differs. Its bench
catches 25 of 30 mutants of the whole draw, under the 85% bar, and the row
stands in ``signoff/pending``. ``lzp_parse.sv:1285``, ``head_age[0]`` stuck
at 1, lets the parse settle a frame's first position or a jump's landing a
cycle early with the same sequences; the bench's schedule counts catch it
(Bhujia-LZP specification, Throughput). The five survivors change no output
for the reasons in the table, and the check's prover left each undecided.
Each was written by hand into a copy of the RTL, and the copy matched
release 1.1's RTL, as the unmutated RTL does, on every output in every cycle
of the ten cases of the lockstep run (``runs/repair-2.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no test catches it
   * - ``lzp_input.sv:647``, the lookahead's valid term on a step stuck at 0
     - the register is read only in the cycle after a step, where the parse's
       age guard ignores it, and the next cycle loads it afresh
   * - ``lzp_input.sv:661``, zeroing of bytes past the frame end
     - the repeat compare masks every byte at or beyond its limit, which never exceeds the bytes available
   * - ``lzp_lanes.sv:65``, one bit of the length-24 and one of the length-8
       match price in the arm for sources four positions behind the head
     - an arc is applied at most three positions behind the head, so that arm
       is never selected
   * - ``lzp_trace.sv:219``, ``hold_valid`` stuck at 1 in ``hold_go``
     - it rewrites the last back-pointer with the same data at the same address

The gate mutants of release 1.2, a gate's scan enable
inverted and ``prep_long`` stuck at 0 in the early job strobe, are proved
equivalent by the check, since they change only when a gated register is
clocked, and the gate checks in the RTL fail the bench on each (planted
faults ``gate_scan_enable_inverted`` and ``early_job_strobe_widened``).

Other weaknesses, not mended:

* Production test. The capture simulation runs without delays, so its two
  ``clk`` edges check the logic of launch on capture and sign-off's capture
  mode checks its timing. Its fault site on the ``apb_prdata`` multiplexer is
  seen in 27 of 128 random patterns on the layout of release 1.1, so another
  seed or chain order could miss it.
* TAP data register. In releases 1.1, 1.2 and 2.0 the TAP's shift register
  has no reset, so that ``trst_n`` cannot split an update of BIST_CTRL. It
  stays unknown in scan test, where it feeds only ``tap_tdo`` and BIST_CTRL,
  and the capture simulation leaves it out of the state it watches. A core
  reset clears BIST_CTRL and the done synchronizer on ``tck`` at once, so a
  TAP capture of BIST_CTRL or BIST_STATUS in that ``tck`` cycle may read
  them partly cleared. ``tap_tdo`` drives 0 outside the shift states rather
  than being left inactive.
* Timing models. At ``rst_n`` the models read 137 to 207 ps more slack than
  flat timing, because they fold the reset synchronizer's clock insertion
  into a setup arc, so a reset budget must not be taken from them.
  Constraints that name the block's own cells, such as the bound from
  ``trst_n`` and release 1.1's bounds on the handshake's resets, cannot be applied
  at a top. The bist mode has no model of its own, since its constraints
  equal the functional ones.
* Handshake test. With ``clk`` running, a STATUS bit 0 that reads low one
  ``pclk`` cycle early after ``rst_n`` cannot be seen in the parse output,
  because the core applies CTRL three ``clk`` cycles later, before a frame can
  start. The bench catches that fault only by reading STATUS while ``clk`` is
  stopped (``handshake_status_phases``).
* Abstract. It blocks M8 and M9 over the whole die and gives the supplies as
  the M9 straps, so the chip reaches them only from bumps above the block.
* Extraction. The three SPEF files come from one set of extraction rules,
  so the corners differ only in their cell libraries.
* Global route. The route clears with little room: the first route leaves 3
  edges one track over, and only the routes after the repair leave none. A
  change to the netlist or floorplan gives a new placement and may bring a
  few edges back. A region adjustment meant to give the cell-free channels
  their full capacity left 111 edges over after the repair, and is not used.
* Identification cells. The spare stage only warns when it finds
  other than the 15 identification tie cells that the design has, so a
  synthesis that folded one into a constant would leave that bit without a
  partner for a metal-only change, with no failing check (the bench still
  reads the right codes). The release run found 15 and placed 15 partners;
  the metal-only trial re-ties two of them.
* Repair. After the tree, the hold repair's last row once read +15.0 ps where
  the estimate after legalizing read -30.9 ps, so a second hold round runs
  whenever the estimate still misses.
* Resets. The shortest assertions in the interface description are four-state
  figures. The one for ``trst_n`` cannot be shown in simulation, since the TAP
  sees a falling edge at time zero.
* Grade spares. The flow places the grade's 720 spares with the logic; the
  farthest logic cell is 82.1 um from a group (release 1.1: 48.5 um), though
  95% lie within 28.4 um.
* Grade pins. Keeping release 1.0's pins puts the APB logic back west of the
  western back-pointer strip, so the grade's placement is spread further than
  release 1.0's (density addon 0.30 in place of 0.20) to clear the route there.
* Grade views. The headers of the grade's generated views name ``make views``,
  the release target that ``make grade-views`` runs on the grade's build.
* Tie outputs. In the grade's layout the repair leaves 40 tie-cell outputs
  that drive more pins than it allows, among them the dont_touch
  identification ties (the version bit 0 tie drives three pins). Every
  electrical check passes on them. Release 1.0's flow does not warn of it.
* Code. The five single-port SRAM wrappers repeat one body with other
  widths, the Python runners in ``tests/`` and the DEF readers in ``scripts/``
  repeat small subprocess and parsing shapes, and ``lzp_apb`` takes separate
  crossing resets that now equal its own resets.


Release 1.2 adds these:

* Gate mutants. The sign-off's mutant check removes the RTL's checks and
  cannot model the clock gate cell, so a mutant that changes only when a
  gated register is clocked is neither seen nor proved equivalent. Two such
  mutants survive its draw (a gate's SE pin inverted, and ``prep_long``
  stuck at 0 in the early job strobe), and two more among the control
  mutants (the reset term of the repeat results' and the traceback walk's
  enables inverted). The gate checks in the RTL fail the bench on each in
  the simulator, and the planted faults ``gate_scan_enable_inverted``,
  ``early_job_strobe_widened`` and ``gate_closed_in_reset`` keep them in
  the sign-off. On the repaired RTL the check proves the two of the whole
  draw equivalent.
* Enable width. The gate checks catch a closed gate that passes an edge, a
  gate closed during reset, and a widened early job strobe. A widened
  enable elsewhere costs only power, which no check sees below the sign-off's
  power check.
* Lockstep. ``make lockstep`` compares the RTL of both releases on every
  case with one seed, one clock period and one reset at the start. It does
  not drive scan, test mode, BIST, stopped clocks or resets during a run,
  and it leaves the version bits of the two identification reads out of the
  compare.
* Test bypass. The SRAM wrappers' bypass registers are clocked only in scan
  test. On the layout of the repaired RTL, chain 11 ends on one, so
  ``scan_out[11]`` is constant in functional and BIST modes, and chains 9
  and 11 begin on one, so ``scan_in[9]`` and ``scan_in[11]`` have no setup or
  hold check in the functional timing model. The model check requires exactly
  these two inputs to have none (``LP_MODEL_NO_PATH``), so a new layout whose
  chains begin elsewhere must name its own.
* Trial. The trial's power table takes placement parasitics and a
  simulation without cell delays, so glitch power is left out. Sign-off's
  power check on the routed trial agreed within 0.3 mW in every part.
