Bhujia-LZP integration guide
============================

Bhujia-LZP is one of the 16 LZ77 parsers of the compression accelerator,
delivered as a hard block in ASAP7. Each instance takes bytes and candidates
from its match finder on the west edge and sends sequences to the entropy
coder on the east edge. Configuration, test access and the slow clocks come
in on the north edge, and the core clock at the southwest corner. This guide
tells you how to place, clock, power, reset and test the block. Its ports,
registers and TAP are given in the interface description (Bhujia-LZP
interface).

Views
-----

=============  =====================================================  ========================================
view           contents                                               file
=============  =====================================================  ========================================
layout         the routed block                                       ``bhujia_lzp.gds``
abstract       outline, pins and obstructions                         ``bhujia_lzp.lef``
timing models  Liberty at slow (SS, 0.63 V, 100 C), typical (TT,      ``bhujia_lzp_slow.lib``,
               0.70 V, 25 C) and fast (FF, 0.77 V, 0 C)               ``bhujia_lzp_typical.lib``,
                                                                      ``bhujia_lzp_fast.lib``
test models    Liberty of the shift, capture and extest modes at      ``modes/bhujia_lzp_<mode>_<corner>.lib``
               each corner
netlist        the routed netlist, for gate-level simulation          ``bhujia_lzp.v``
parasitics     SPEF of each corner                                    ``bhujia_lzp_slow.spef``,
                                                                      ``bhujia_lzp_typical.spef``,
                                                                      ``bhujia_lzp_fast.spef``
constraints    SDC of each mode (func, shift, capture, bist and       ``bhujia_lzp_func.sdc``,
               extest), as they stand on the layout                   ``bhujia_lzp_shift.sdc``,
                                                                      ``bhujia_lzp_capture.sdc``,
                                                                      ``bhujia_lzp_bist.sdc``,
                                                                      ``bhujia_lzp_extest.sdc``
=============  =====================================================  ========================================

The abstract, the three timing models and the nine test models of release
1.1 are committed in ``views/1.1/``, so you can place and time the block
without running the flow. Those of release 1.0 stay in ``views/``. Those of
release 2.0, the 1 GHz grade, are in ``views/2.0/`` (Release 2.0, the 1 GHz
grade).
``make eco-views`` builds the views of release 1.1 from its layout into
``build/eco/views/``, the test models into its ``modes/`` folder. For release
1.0, ``make views`` builds every view into ``build/flow/views/``.

The abstract obstructs the whole outline on M1 to M9. Route nothing over the
block, and connect its supplies through the bumps (Power).

Pins
----

The tables below are written from the abstract.

.. include:: generated/pins.rst

Clocks
------

=========  =========  ======================================  =====================================
clock      frequency  pin                                     clocks
=========  =========  ======================================  =====================================
``clk``    850 MHz    south edge, at the southwest corner     the core and the BIST engine
``pclk``   100 MHz    north edge                              the APB registers
``tck``    25 MHz     north edge                              the TAP
=========  =========  ======================================  =====================================

Tap the chip's core clock spine into ``clk`` at the southwest corner, beside
the match finder's own entry. The three clocks are asynchronous to each other
in functional operation, and the block handles every crossing between them
itself. Each clock may run slower than rated, in any ratio to the others.

Balance your clock tree with the mean insertion delay below, which runs from
each clock pin to the clock pins of the block's flops. The earliest and
latest flop are given in parentheses.

The figures are in ps, from ``make check-clocks`` on the extracted final
layout of release 1.1.

=========  ======================  ======================  ======================
clock      slow                    typical                 fast
=========  ======================  ======================  ======================
``clk``    232.7 (221.9 to 249.3)  179.7 (172.9 to 190.5)  151.7 (145.0 to 159.8)
``pclk``   109.0 (96.6 to 113.3)   82.6 (73.7 to 85.9)     68.7 (61.8 to 71.4)
``tck``    90.0 (86.8 to 92.8)     66.6 (64.4 to 68.0)     54.7 (52.5 to 56.1)
=========  ======================  ======================  ======================

The timing models were written with propagated clocks, so their setup, hold
and clock-to-output arcs already include the insertion delay inside the
block. Time the block with a model as it is, with no latency added at its
clock pins. The insertion delay above is for balancing only.

Take the budget of ``rst_n`` from the SDC and the netlist, not from a model.

At ``rst_n`` the models read 137 to 207 ps more slack than flat timing,
because they fold the reset synchronizer's clock insertion into a setup arc
against ``clk``.

Every data port of the functional model and of each test model agrees with
flat timing within 1.4 ps at each corner (``make eco-check-views`` and the
mode checks of release 1.1's sign-off on its layout).

Power
-----

The block is fed from bumps on a lattice with a pitch of 50 um for each rail.
VSS bumps lie at multiples of 50 um from the block's lower-left corner, and
VDD bumps half a pitch away in both directions, which puts 24 VSS and 18 VDD
bumps on the outline. Each bump lands on the nearest crossing of an M8 and an
M9 strap of its own net. Below the M8 and M9 mesh, the grid has M5 and M6
straps and M1 and M2 rails. The abstract shows VDD and VSS as the M9 straps.

The figures below come from the sign-off of release 1.1.

===================================================  ==========  =================
figure                                               value       limit
===================================================  ==========  =================
power on the workload, typical corner                65.2 mW
static drop at the workload power, 10.9 mV           1.55%       2.4% of the supply
===================================================  ==========  =================

Resets
------

Each reset may be asserted at any time, with or without its clock running,
and the ready and valid outputs behind it fall at once. Hold each reset low
at least as long as the interface description gives (Resets). The resets may
be applied and released in either order, so they need no controller that
orders them. After the release, run each clock for at least three cycles
before the first access.

Bring-up
--------

1. Start ``clk``, ``pclk`` and ``tck``, and release ``presetn``, ``rst_n``
   and ``trst_n`` in any order.
2. Write CTRL with the block size in segments, and wait until STATUS bit 0
   is low. The core then uses the value in CTRL.
3. Start the match finder and the entropy coder. Every frame is parsed with
   the CTRL value that was applied before its first byte.

After any later reset, wait again until STATUS bit 0 is low before you send
a frame that depends on CTRL.

CTRL is applied only while the parser is idle. The parser is not idle while
frames follow each other, so after a later CTRL write pause the frames until
STATUS bit 0 reads low.

In functional operation hold ``test_mode``, ``test_intest`` and ``scan_en``
low.

Test
----

=========  ===============  ===============  ===========  ============  ==========================================
mode       ``test_mode``    ``test_intest``  ``scan_en``  ``trst_n``    clocks
=========  ===============  ===============  ===========  ============  ==========================================
func       0                0                0            any           ``clk`` 850 MHz
shift      1                1 or 0           1            0             ``clk`` and ``pclk`` 100 MHz, one edge
capture    1                1 or 0           0            0             one pulse of ``clk``, then one of ``pclk``
bist       0                0                0            1             ``clk`` 850 MHz, ``tck`` 25 MHz
=========  ===============  ===============  ===========  ============  ==========================================

Scan test
~~~~~~~~~

The block has 17 scan chains: 16 internal chains from ``scan_in[i]`` to
``scan_out[i]``, and the boundary chain from ``scan_bnd_in`` to
``scan_bnd_out`` through the flops of every functional port. The chain
description (Scan chains), written from the layout, gives the length,
clocks, lockup latches and inversion parity of each chain and the order of
its flops.

Set up once:

1. Set ``test_mode`` high, and ``test_intest`` high for internal test or low
   for external test. Hold ``trst_n`` low throughout, so that the TAP stays
   in Test-Logic-Reset.
2. With ``clk`` and ``pclk`` running together and ``scan_en`` high, hold
   ``rst_n`` and ``presetn`` low for at least 640 cycles, then high for at
   least three more. The chains are then filled before the synchronizers
   are released, and no synchronizer samples an unknown flop.

Then, for each pattern:

1. Shift with ``scan_en`` high, ``clk`` and ``pclk`` driven from one tester
   edge at 100 MHz. The lockup latches between the two clocks are timed on
   that waveform.
2. Set ``scan_en`` low at least 3 ns before the next step.
3. Give two pulses on ``clk`` one core period apart (1.176 ns from rising
   edge to rising edge), each high for half a period, with ``pclk`` held.
   The first pulse launches and the second captures.
4. Give one pulse on ``pclk``, with ``clk`` held, rising at least 10 ns after
   the second ``clk`` edge.
5. Set ``scan_en`` high after ``pclk`` has fallen, wait at least 5 ns, and
   unload, which can overlap the next load.

The two ``clk`` pulses must reach the ``clk`` pin with the insertion, duty
cycle and jitter of the functional clock, because capture mode times every
path between ``clk`` flops at the core period with the functional clock's
uncertainty (35 ps for setup).

The ``clk`` flops take both ``clk`` pulses and the ``pclk`` flops the
``pclk`` pulse, so the ``pclk`` capture sees the ``clk`` flops after the
second ``clk`` pulse. In internal test every input boundary flop (stream and
APB inputs) captures 1. In external test the input boundary flops capture the
ports and the stream output boundary flops capture 1. Hold the functional
inputs at known values from the last shift edge to the ``pclk`` pulse.

External test is timed in the extest mode (``flow/sdc/extest.sdc``), which
is capture with ``test_intest`` low. ``make extest-paths`` checks the setup
and hold of every path from a port to a boundary flop and from a boundary
flop to a port at each corner, on the extracted layout.

=====================================  ==========  ==========
figure, on the layout of release 1.1   value       corner
=====================================  ==========  ==========
paths in each direction                360         each
worst setup slack                      +152.8 ps   slow
worst hold slack                       +14.7 ps    fast
=====================================  ==========  ==========

To time a test mode at your top, take that mode's model (Views). The shift
and capture models have the same arcs, and none on the functional inputs.
The bist mode needs no model of its own, since its constraints at the
hand-off equal the functional ones.

Time external test with the extest model, because the functional model was
optimistic at output hold in external test by up to 2.8 ps on the layout of
release 1.0.

Memory BIST
~~~~~~~~~~~

The BIST engine tests the twelve macros at once with March C- at 850 MHz. It
is started and read through the TAP, whose instruction register is 4 bits
long and captures ``0001``.

===============  ======  ====  =================================================================
instruction      code    bits  data register
===============  ======  ====  =================================================================
IDCODE           0001    32    ``0x14C5A001``, selected after reset
BIST_CTRL        1000    13    bit 0 start, bits 12:1 macro enables
BIST_STATUS      1001    14    bit 0 done, bit 1 any fail, bits 13:2 fail of each macro
BYPASS           1111    1     every other code too
===============  ======  ====  =================================================================

IDCODE ``0x14C5A001`` holds version 1, part number ``0x4C5A`` and a
manufacturer field of zero (Identification). The memory BIST description
(Memory BIST), written from the layout, gives the macro of each enable and
fail bit.

1. Hold ``test_mode``, ``test_intest`` and ``scan_en`` low, run ``clk`` at
   850 MHz and release ``trst_n``. Reset the core with ``rst_n`` and send no
   frame, so that the parser is idle.
2. Bring the TAP to Run-Test/Idle, load BIST_CTRL and scan in ``0x1FFF``
   (start, with all twelve macros enabled). The test starts at the falling
   edge of ``tck`` in Update-DR.
3. Load BIST_STATUS and scan it until bit 0 is high.
4. Read the result. Bit 1 is high when any macro failed, and bit ``k + 2``
   when the macro of enable bit ``k`` failed.
5. Reset the core with ``rst_n`` before functional use.

The engine makes ten accesses to each address, one a cycle, over 2,048
addresses when a back-pointer macro (enable bit 10 or 11) is enabled, and
over 256 otherwise. All twelve macros take 20,480 cycles (24.1 us at
850 MHz), and the eleven smaller ones alone 2,560 cycles (3.0 us). The done
bit reaches the TAP two ``tck`` edges later. On the routed netlist, with
BIST_STATUS scanned every 0.8 us, done was read 25.5 us after the start.

BIST_STATUS reads zero from a start until that run is done, and its fail bits
hold until the next start. The engine takes a start only while the parser is
idle, which it is at most 256 ``clk`` cycles after the last sequence of the
frames taken has been sent (Bhujia-LZP interface, APB registers). A start
that it does not take leaves BIST_STATUS at zero. A ``trst_n`` after
the start does not stop the test, and BIST_STATUS reads its result once it
is done.

Metal-only changes
------------------

The layout of release 1.1 can take a later fix in its metal layers alone.
The identification bits can be tied the other way, and spare cells lie
among the logic.

Identification
~~~~~~~~~~~~~~

The manufacturer field of IDCODE and the version field of IDCODE and ID are
driven from named tie cells. Each bit has a pair of cells side by side,
``u_high`` (``TIEHIx1_ASAP7_75t_R``, pin H) and ``u_low``
(``TIELOx1_ASAP7_75t_R``, pin L), and its net connects to exactly one cell of
the pair.

================================  =======  ======================  ===================  ==========================
pair                              ``K``    net                     bits                 tie in release 1.1
================================  =======  ======================  ===================  ==========================
``u_id.g_manufacturer[K].u_bit``  0 to 10  ``id_manufacturer[K]``  IDCODE ``K + 1``     ``u_low``
``u_id.g_version[K].u_bit``       0 to 3   ``id_version[K]``       IDCODE ``28 + K``,   ``u_high`` for ``K = 0``,
                                                                   ID ``K``             ``u_low`` for 1 to 3
================================  =======  ======================  ===================  ==========================

The cells and their nets are dont_touch. To change a bit:

1. Clear dont_touch on the pair and on the net.
2. Move the net from the output pin of its cell to that of the other cell,
   and delete the net's wiring.
3. Run the route stage of a change (``eco/route.tcl``). It routes every net
   that has no wire, and refills nothing when no site was freed.
4. Write the views again, as ``make eco-views`` does.

The placement and every other wire stay as they are. ``make eco-metal-trial``
does this for two bits on a copy of the layout, with ``eco/retie.tcl`` for
the first two steps, and checks that every cell, fill included, and every
other net are unchanged.

Spare cells
~~~~~~~~~~~

The layout of release 1.1 holds 720 spare cells in 36 groups of 20, which
is 0.97% of its placed standard cells. The groups are placed after global
placement where the logic sits, near every unit and the port logic, and every
logic cell has a group within 50.0 um (11.4 um at the median), by
``eco/spare_table.py`` in release 1.1's sign-off. Every group holds the same
cells, which the table below counts by kind. The library has no
multiplexer, so use an AO22x1 with an inverter as one.

The TIELOx1 of a group ties every input of its cells, and their outputs are
left open. Every spare cell and its tie net are dont_touch. Each spare flop
hangs on a ``clk`` leaf net of the tree, which was built with them. A spare
is named ``spare_<unit>_<n>_<kind>_<i>``. The table is written from the
layout by ``eco/spare_table.py`` (``make eco-descriptions``).

.. include:: generated/1.1/spares.rst

To fix the logic in metal only, map the change onto named spares, leave each
gate that it replaces in place with its inputs tied, and run the route and
view steps as for an identification bit.

Release 2.0, the 1 GHz grade
----------------------------

Release 2.0 is another part with release 1.1's function: the same outline,
pins, macros, supplies, resets, modes and test access, in a new layout that
runs ``clk`` at 1 GHz. Everything above holds for it, except what this
section gives. Its views are committed in ``views/2.0/`` (abstract,
functional models at each corner, and the test modes' models in
``views/2.0/modes/``), and its chain, BIST, pin and spare descriptions in
``doc/generated/2.0/``. ``make grade-views`` builds every view of the grade,
the layout, netlist, SPEF and SDC included, into ``build/grade/views/``.

What differs for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ===================================  ===================================
item                       release 1.1                          release 2.0
=========================  ===================================  ===================================
``clk`` in func and bist   850 MHz (1.176 ns)                   1 GHz (1.000 ns)
``clk`` launch to capture  1.176 ns (850 MHz)                   1.000 ns (1 GHz)
IDCODE                     ``0x14C5A001``: part ``0x4C5A``,     ``0x04C5B001``: part ``0x4C5B``,
                           version 1                            version 0
APB ID register            ``0x4C5A0101``                       ``0x4C5A0200``
outline, pins, supplies    release 1.0's                        unchanged: every pin where release
                                                                1.0's abstract has it
power on the workload      65.2 mW                              77.0 mW
static drop                1.55%                                1.81%
spare cells                720 in 36 groups                     720 in 36 groups
=========================  ===================================  ===================================

Read the part number before you raise ``clk`` above 850 MHz: a part that
reads ``0x4C5A`` is not timed at 1 GHz. The version field of each part
starts at its first revision and counts that part's metal revisions.

The pins of the grade equal release 1.0's, so the grade drops into the same
tile and takes the same bumps (``make grade-signoff`` compares the grade's
abstract with release 1.0's). Time it with the models in ``views/2.0/``,
since its internal paths and clock insertion are its own.

Clock insertion of the grade, in ps, from the clock check on its extracted
final layout:

=========  ======================  ======================  ======================
clock      slow                    typical                 fast
=========  ======================  ======================  ======================
``clk``    229.3 (223.2 to 239.1)  179.6 (174.5 to 189.3)  154.2 (147.9 to 164.3)
``pclk``   57.6 (55.0 to 58.7)     44.0 (41.3 to 45.4)     37.2 (34.1 to 38.8)
``tck``    90.7 (88.9 to 94.5)     67.5 (65.8 to 70.0)     55.6 (54.0 to 57.1)
=========  ======================  ======================  ======================

The figures are from ``make grade-check-clocks`` on the grade's sign-off
layout (the grade's sign-off record). Its models agree with flat timing
within 1.5 ps on every data port at each corner, in func and in each test
mode.

Memory BIST at 1 GHz takes 20,480 ``clk`` cycles for all twelve macros
(20.5 us) and 2,560 for the eleven smaller ones (2.6 us). On the grade's
routed netlist at 1.000 ns, with BIST_STATUS scanned every 0.8 us, done was
read 21.7 us after the start.

Its identification cells are the same 15 pairs as in release 1.1, with
every version bit tied to ``u_low``. The grade's sign-off runs the metal-only
trial on its layout (``make grade-metal-trial``), which moves two bits to
their other tie cell and keeps every other cell and wire.
Its spare cells are of release 1.1's kinds and are placed by the flow with
the logic, each spare flop on the ``clk`` leaf that the tree built for it;
the table is in the spare description of the grade
(``doc/generated/2.0/spares.rst``).

Release 1.2, clock gating
-------------------------

Release 1.2 is the same part as release 1.1 with the same function, cycle
for cycle, in a new layout whose registers are clock-gated, so that it
spends less power on the same work. Everything above holds for it, except
what this section gives. Its pins and outline are release 1.1's, so it drops
into the same tile and takes the same bumps (``make lp-signoff`` compares its
abstract with release 1.0's). Its views are committed in ``views/1.2/``, and
its chain, BIST, pin and spare descriptions in ``doc/generated/1.2/``.
``make lp-views`` builds every view, the layout, netlist, SPEF and SDC
included, into ``build/lp/views/``.

=========================  ===================================  ===================================
item                       release 1.1                          release 1.2
=========================  ===================================  ===================================
``clk``                    850 MHz (1.176 ns)                   unchanged
IDCODE                     ``0x14C5A001``: part ``0x4C5A``,     ``0x24C5A001``: part ``0x4C5A``,
                           version 1                            version 2
APB ID register            ``0x4C5A0101``                       ``0x4C5A0102``
outline, pins, supplies    release 1.0's                        unchanged: every pin where release
                                                                1.0's abstract has it
power on the workload      65.2 mW                              56.31 mW
standard-cell power        not measured                         11.08 mW
static drop                1.55%                                1.48%
spare cells                720 in 36 groups                     720 in 36 groups
=========================  ===================================  ===================================

The version field tells the two apart. Both run the same software, since
every register, bit and cycle of the interface is the same. Time release 1.2
with the models in ``views/1.2/``, since its internal paths and clock
insertion are its own:

=========  ======================  ======================  ======================
clock      slow                    typical                 fast
=========  ======================  ======================  ======================
``clk``    278.9 (263.1 to 297.9)  213.0 (201.5 to 232.6)  178.4 (168.6 to 198.3)
``pclk``   137.1 (131.3 to 139.1)  103.5 (98.9 to 105.2)   85.5 (81.5 to 87.2)
``tck``    89.0 (87.8 to 90.8)     66.4 (65.6 to 67.6)     54.9 (53.8 to 56.4)
=========  ======================  ======================  ======================

The figures are from ``make lp-check-clocks`` on release 1.2's sign-off
layout. In scan test every clock gate passes the clock while ``scan_en`` is
high, so every register shifts, and in capture the gates follow their
functional enables. At the capture edge a gate follows the enable that the
launch edge left, and the paths into the gates' enables are timed at the core
period as clock-gating checks. The SRAM wrappers' test bypass registers are clocked in
scan test only. On release 1.2's layout chain 11 ends on such a register,
so ``scan_out[11]`` does not toggle in functional or BIST mode, and chains 9
and 11 begin on one, so the functional timing model has no setup or hold
check at ``scan_in[9]`` and ``scan_in[11]``. Memory BIST runs as in release
1.1.

Estimates
---------

The fakeram views of the macros have one typical Liberty corner and no
layout. These figures therefore rest on estimates:

* Macro timing. Every path through a macro, in all three timing models, uses
  the macros' typical delays, derated by 10% each way in place of the 5% of
  the cells.
* Macro power. The power on the workload counts each macro at its fakeram
  Liberty figures and at a fixed figure that sign-off adds for each instance
  (0.6 to 2.0 mW, 13.8 mW for the twelve).
* Macro drop. The static drop is solved up to the macros' supply pins, with
  their estimated power, so the drop inside a macro is not known.
