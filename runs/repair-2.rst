Schedule counts, model inputs and sign-off of the repaired releases
===================================================================

Release 1.2's record run on the repaired RTL (``runs/repair-1.rst``) left two
survivors of its mutant draw without a test, and its functional model check
failing on two scan inputs. This record covers the bench's new check, the
model check's list, and the sign-off runs of releases 1.1, 1.2 and 2.0 that
followed. No RTL and no layout changed: the three layouts are those of
``runs/repair-1.rst``.

Mutants of release 1.2's draw
-----------------------------

Each survivor, and mutant 29, was written by hand into a copy of release
1.2's RTL (``make lp-src``) and run with ``make lockstep``'s runner
(``tests/lockstep/run.py``) in place of release 1.2's RTL, against release
1.1's, which compares every output on every cycle of the ten cases:

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - mutant
     - edit in the copy
     - lockstep
   * - 29, ``lzp_parse.sv``, ``head_age[0]`` stuck at 1
     - every read of ``head_age`` takes ``{head_age[1], 1'b1}``
     - first mismatch on ``s_cand_ready`` in 5 of 10 cases (edges,
       frames4k, malformed, repeats, workload); the other 5 match
   * - 30, ``lzp_input.sv:647``, the lookahead's valid term on a step
       stuck at 0
     - ``look_valid_q <= 1'b0`` on a step
     - all 10 match
   * - 3, ``lzp_input.sv:661``, zeroing of bytes past the frame end
     - ``zero_hold[k] = 1'b0`` for all 16 bytes, a wider change than
       the drawn bit
     - all 10 match
   * - 6, ``lzp_lanes.sv:65``, bit 172 stuck at 0 in the arm for entry 20
       from four positions behind the head
     - bit 4 of ``lane_price[lane][20]`` cleared in that arm, both lanes
     - all 10 match
   * - 32, ``lzp_lanes.sv:65``, bit 41 inverted in the arm for entry 4 from
       four positions behind the head
     - bit 1 of ``lane_price[lane][4]`` inverted in that arm, both lanes
     - all 10 match
   * - 9, ``lzp_trace.sv:219``, ``hold_valid`` stuck at 1 in ``hold_go``
     - ``assign hold_go = hold_clear && !read_go``
     - all 10 match

The arms of mutants 6 and 32 were found in the mutant check's netlist. With
bit 41 inverted in all four arms that read it (entries 4 to 7 from four to
one positions behind the head), not only the drawn one, the copy differed
first on ``s_cand_ready`` in 9 of 10 cases, so the equivalence of 32 rests
on the arm for sources four positions behind the head never being
selected.

In the copy of mutant 29 the head moves a cycle early where a position
settles in the cycle after a move, which happens only at a frame's first
position and at a landing. The sequences stay the same, so only the cycle
counts and the ready can show it. The throughput runs measured cycles per
byte only, to two decimals, and their counts depended on the ``clk``
period, since the time between the core reset and the first byte is spent
on the configuration over APB while the price builder sweeps its tables.
The bench of commit ``cc4a345`` on the repaired RTL gave:

=========  ================  ================
period     ``workload``      ``frames4k``
=========  ================  ================
1.000 ns   134,380           101,437
1.100 ns   134,398           101,441
1.176 ns   134,410           101,453
1.250 ns   134,420           101,463
1.500 ns   134,446           101,489
2.000 ns   134,479           101,522
=========  ================  ================

The bench of releases 1.1, 1.2 and 2.0 now starts both runs 2,000 ``clk``
cycles after the core reset: 134,312 and 101,437 cycles at 1.000, 1.176, 1.5
and 2.0 ns alike. A run fails on a count that differs from the
specification's table. With the expected count of ``frames4k`` set to 1 the
run failed on "101453 cycles ... where the schedule gives 1".

The mutant check's own netlist of release 1.2's draw, with every mutant
selectable, was then built with the new bench and run on all twelve runs:

* no mutant: 12 of 12 runs pass;
* mutant 29: ``workload`` fails (134,302 cycles) and ``frames4k`` fails
  (101,430); the other ten pass;
* mutants 3, 6, 9, 30 and 32, and the control survivors 91, 97 and 101: all
  twelve pass.

The bench's twelve runs on the hand-written copy of mutant 29 above gave the
same: ``workload`` failed on "134302 cycles ... where the schedule gives
134312", ``frames4k`` on 101,430 against 101,437, and the other ten passed.

The planted fault ``gate_misses_load_term`` (release 1.2's input count state
without its end-count term), written into a copy of release 1.2's RTL, still
passes the bench's ``workload`` run with the new bench, at 134,312 cycles;
the lockstep run is its test, and failed on four of the ten cases (edges,
malformed, repeats, stalls).

Model check
-----------

``scan_in[9]`` and ``scan_in[11]`` have no setup or hold check in release
1.2's functional model, nor in flat timing of the routed block (``make
lp-check-arcs`` times neither), since their chains begin on SRAM test bypass
registers that are clocked only in test mode. The release now lists them
(``LP_MODEL_NO_PATH``), and the model check requires exactly those to have
none. ``make lp-check-models`` passed at all three corners; with
``scan_in[8]`` and a name that is no port added to the list it failed on
both, and with ``scan_in[11]`` left out it failed on its two checks.

Record runs
-----------

``make eco-signoff``, ``make grade-signoff`` and ``make lp-signoff`` with
``SIGNOFF_ARGS=--record`` at commit ``d949ef4``, side by side at 5 cores
each, each followed by every own check of the release:

========================================  ===============  ===============  ===============
figure                                    1.1              2.0              1.2
========================================  ===============  ===============  ===============
verdict                                   SIGNOFF PASS     SIGNOFF PASS     SIGNOFF OPEN:
                                                                            mutants
checks passed                             30               30               29
setup slack, slow, func and bist          +64.6 ps         +17.0 ps         +64.3 ps
hold slack, fast, every mode              +13.4 ps         +11.7 ps         +8.5 ps
power on the workload, typical            65.18 mW         77.02 mW         56.31 mW
static drop, VDD and VSS                  1.51%, 1.55%     1.80%, 1.81%     1.41%, 1.48%
coverage, lines and branches              97.8%, 96.7%     97.8%, 96.7%     97.5%, 95.6%
mutants, all and control                  26 of 30,        26 of 30,        25 of 30,
                                          17 of 20         17 of 20         17 of 20
workload cycles                           134,312          134,312          134,312
========================================  ===============  ===============  ===============

The record check is not applicable in a record run, which writes the
record. The power moved by 0.04 to 0.08 mW from the earlier runs, since the
workload now starts later after the reset. Every own check passed on all
three, release 1.2's model check among them (``make lp-check-views``), and
release 1.2's lockstep run (10 cases) and standard-cell power (11.08 mW:
registers 3.43, clock gates 0.08, clock tree 2.90, other logic 4.67).

Release 1.2's open draw is 25 of 30 (83%, at least 85%): the five
survivors of the table above, each undecided by the check's prover. The row
stands in ``signoff/pending``.

``make lp-signoff`` printed "all passed" after SIGNOFF OPEN, since the
sign-off command returns success on an open run. The sign-off targets now
read the verdict from the run's report and count anything but PASS as a
miss (``scripts/signoff_verdict.py``, which failed on release 1.2's report,
on a missing report and on one without a verdict).

Release runs
------------

``make eco-release`` and ``make grade-release`` with
``SIGNOFF_ARGS=--release`` and ``SIGNOFF_CORES=5``, each on its own clean
clone of commit ``fc090db`` with an empty build folder, side by side: a clean
rebuild of the layout from RTL, the whole sign-off under the release bars,
and every own check of the release.

========================================  ===============  ===============
figure                                    1.1              2.0
========================================  ===============  ===============
verdict                                   SIGNOFF PASS     SIGNOFF PASS
checks passed                             31               31
setup slack, slow, func and bist          +64.6 ps         +17.0 ps
hold slack, fast, every mode              +13.4 ps         +11.7 ps
power on the workload, typical            65.18 mW         77.02 mW
static drop                               1.55%            1.81%
coverage, lines and branches              97.8%, 96.7%     97.8%, 96.7%
mutants, all and control                  26 of 30,        26 of 30,
                                          17 of 20         17 of 20
planted faults, items passed              5 of 5           10 of 10
workload cycles                           134,312          134,312
placed cells                              74,282           75,387
own checks                                all passed       all passed
time, layout to last own check            about 105 min    about 107 min
========================================  ===============  ===============

Every figure equals the record run's, and the record check passed (18 of
18). Release 1.2 has no release run, since its pending row fails the
release bars.

