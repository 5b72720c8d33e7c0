Release 1.2: from the first gated layout to sign-off
====================================================

Release 1.2's RTL gates the register groups that the trial
(``runs/lp-trial.rst``) showed to save power. Each run below is ``make
lp-gds`` on release 1.2's build (``build/lp``) at 8 threads, started from the
stage that changed.

==========  ========================================  ========================================================
run         change                                    result
==========  ========================================  ========================================================
1           the first gated RTL, through the tree     76,460 cells; setup +64.5 ps (slow), skew 30.9 ps
2           the lanes' length prices and the          5 edges over at the first route, 1 after the repair;
            64 x 64 wrapper's bypass gated too        detailed routing not started
3           ``bp0`` 1.152 um lower in place of        no overflow at either route; setup +50.2 ps (slow),
            1.728 um                                  hold +12.7 ps (fast), skew 25.5 ps
==========  ========================================  ========================================================

Run 2's overflow sat in the passage south of ``bp0``: horizontal edges at
104.3 to 105.5 um, 1.1 to 2.9 um at the first route, and one vertical edge
at 100.3 um, 16.5 um after the repair (25 wires for 24 tracks). The grade stands the
strip 1.728 um lower than release 1.0, which leaves that passage 1.7 um high
and the northern one 2.8 um, since the grade's nets crossed the strip mostly
near its north end. In release 1.2 the southern passage overflowed instead,
with 794 cells placed in the 15 um west of the strip and within 20 um of the
core's south edge, 278 of them OA332 cells. The crossings at each end were
not counted. At 1.152 um (24 M4 pitches) both passages are about 2.3 um
high, and run 3 routed with no overflow. The trial overflowed by 7 edges
after repair at the same setting and was routed only for its power table.

Run 3 is the final layout. Its netlist is unchanged by the later RTL change,
which adds checks for simulation only (``make lp-synth`` gave the same
netlist, byte for byte), so no stage after synthesis ran again.

First sign-off
--------------

Sign-off's whole run on run 3's layout (``make lp-signoff``, stopped during
its planted faults) passed every check but two:

* ``mutants``: 24 of 30 caught (80%, at least 85%). Two of the six
  survivors were new and came from the gates: the scan enable inverted at
  one gate's SE pin, and ``prep_long`` stuck at 0 in the early job strobe.
  A third, the reset term inverted in the repeat results' enable, survived
  among the control mutants. Each changes only when a register is clocked,
  so no output shows it. Release 1.2's RTL now checks each in simulation
  (Bhujia-LZP design review, DR-39), and the bench fails on each of the
  three with the check's message.
* ``sdc``: ``scan_out[8]`` and ``scan_out[10]`` had an output delay in
  functional and BIST modes and no budget, because their chains end on the
  price builder's test bypass registers, whose gates are closed there. The
  sign-off configuration now gives the scan outputs the constraints' budget
  outside shift (DR-38).

Power on the workload was already under both limits there: the power
check's instance table gave 31.43 mW of Liberty macro power, 3.45 mW of
registers, 0.08 mW of clock gates and 4.43 mW of other logic, with about
2.8 mW of clock tree by cell name.

Record run
----------

The record run on run 3's layout is in ``runs/lp-signoff-1.rst``: 26 checks
passed, every timing, power and layout check among them, and the mutant
draw, the RTL check, the scan outputs' budget and three planted faults
failed, each with its cause and what was done about it.

The grade's metal-only trial
----------------------------

The grade's layout had no metal-only trial. ``make grade-metal-trial`` on a
clean checkout of ``6042703`` (with the grade rebuilt by ``make grade-gds``,
whose DEF and netlists were byte-identical to the release run's and whose
GDS differed only in its date stamps) moved ``id_version[1]`` (net
``_017101_``) and ``id_manufacturer[0]`` (net ``_017337_``) to their high
tie cells and routed the two nets:

::

  Retie: id_version[1] (net _017101_) now on u_id.g_version\[1\].u_bit.u_high
  Retie: id_manufacturer[0] (net _017337_) now on u_id.g_manufacturer\[0\].u_bit.u_high
  Route: 2 nets to route
  cells: 205242 compared
  nets: 76522 compared, 2 of 2 changed nets rewired
  compare_layers: PASS

The same comparison failed when it was told to expect three rewired nets,
and when one of the two nets was left out of its list.

The grade's standard-cell power
-------------------------------

Sign-off's power check alone on the grade's release layout
(``signoff run signoff/bhujia_lzp_1g.toml --only power``) gave 76.39 mW, as
in its release run, and ``scripts/cell_power.py`` sorted it into macros
(36.68 mW from Liberty, 16.28 mW fixed), registers 12.36 mW, two clock gates
0.00 mW, clock tree 5.55 mW and other logic 5.52 mW: 23.43 mW of standard
cells. The script failed it against 14.5 mW, as it failed the ungated trial
of release 1.2 (20.30 mW), which stands for a release 1.2 with every gate
held open.

What was not done
-----------------

Release 1.2 has no release run, and ``make signoff`` was not run with four
layouts at one commit.
