Release 2.0 run
===============

Release 2.0 is signed off by two release runs on clean checkouts with empty
build folders, made beside each other at 8 threads for the flow:

* ``make grade-release SIGNOFF_ARGS=--release`` on commit ``3d788d0``, from
  15:04 to 17:03 UTC (1 hour 59 minutes), for the grade;
* ``make signoff-1x SIGNOFF_ARGS=--release`` on commit ``71ef00d``, from
  13:06 to 17:08 UTC (4 hours 2 minutes, beside the grade's record run and
  release run and a CI run), for releases 1.0 and 1.1.

``make signoff`` runs the same two targets one after the other. Commit
``71ef00d`` differs from ``3d788d0`` only in the grade's test patch (the
gate-level benches' clock, which releases 1.0 and 1.1 do not read), the
grade's record rows, run records and documents. signoff 1.6d.

Their rows in the run table are ``release-2.0``, ``release-1.0-3`` and
``release-1.1-3``, with sign-off's slack, as the earlier release rows have.

Release 2.0, the grade
----------------------

The run rebuilt the grade from its patched sources, without the mode checks'
trial switch, to the same layout as the record run (every one of its 134
sign-off figures equal, but the simulator's run time)::

  PASS  rebuilt      13 of 13 items passed, 12 s
  PASS  bench        17 of 17 items passed, 1100 s
  PASS  slack        96 of 96 items passed, 1839 s
  PASS  drc          3 of 3 items passed, 4998 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       10 of 10 items passed, 394 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bhujia_lzp_1g: 31 passed; not applicable: frozen, antenna, levels
  grade-signoff: all passed

Every other check passed as well (lock, placement, size, structure, design,
grid, coverage, crossings, lvs, electrical, parasitics, corners, equiv,
power, routing, rtl, ir, gatesim, macros, exceptions, constrained, clocks,
sdc, mutants). The ten planted faults include the three of the release bars.
The own checks on its layout all passed: back-to-back frames 3.10 cycles per
byte (at most 3.16), all 411 pins as in release 1.0's abstract, floorplan
and chains (52.16% at the start), clock insertion and skew at three corners
(``clk`` 214.0 to 249.3 ps and 35.3 ps skew at the slow corner), the
abstract and the models at a top and against flat timing (3 of 3), capture
paths and external-test paths (3 of 3 corners), the test-mode models (9 of
9 at a top, 9 of 9 against flat timing), scan shift, capture simulation,
BIST through the TAP at 1.000 ns (done read 21.68 us after the start), the
four-state check (3 runs), the SLVT share (9.03% of 74,647 cells) and the
spare table (720 cells in 36 groups).

Releases 1.0 and 1.1
--------------------

Release 1.0::

  PASS  rebuilt      4 of 4 items passed, 4 s
  PASS  slack        96 of 96 items passed, 2299 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       7 of 7 items passed, 386 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bhujia_lzp: 31 passed; not applicable: frozen, antenna, levels

Release 1.1::

  PASS  rebuilt      13 of 13 items passed, 10 s
  PASS  frozen       6 of 6 items passed, 860 s
  PASS  slack        96 of 96 items passed, 2156 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       5 of 5 items passed, 375 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bhujia_lzp_eco: 32 passed; not applicable: antenna, levels
  eco-signoff: all passed
  signoff-1x: all passed

Every own check passed on both layouts, the metal-only trial included (2 nets
rewired). The figures equal those of release 1.1's release run: setup
+61.4 ps at the slow corner for both, hold +12.0 ps (1.0) and +11.9 ps (1.1)
at the fast corner, 66.3 and 66.4 mW, drop 1.55%.

After both runs the clones' tracked files were unchanged, so the committed
views (``views/``, ``views/1.1/``, ``views/2.0/``), the generated
descriptions and the spare tables match the rebuilt layouts.

Figures of release 2.0
----------------------

=========================================  =========================================
figure                                     value
=========================================  =========================================
setup slack, slow / typical / fast         +14.2 / +131.5 / +191.8 ps (func, bist)
setup slack in capture                     +50.2 / +193.7 / +241.9 ps
hold slack, slow / typical / fast          +33.8 / +22.5 / +12.0 ps (func, bist);
                                           +13.5 ps fast in capture and shift
``clk`` insertion, skew (slow)             214.0 to 249.3 ps, 35.3 ps
cells, standard-cell area                  74,647, 10,403.9 um2
synthesized cells                          65,581 (release 1.1: 65,642)
utilization at the start                   52.16%
SLVT share                                 9.03%
power on the workload, typical corner      76.4 mW
static drop at the workload power          1.82%, 12.8 mV
throughput                                 3.28 cycles per byte (workload),
                                           3.10 (back-to-back 4 KiB frames)
IDCODE, APB ID                             ``0x04C5B001``, ``0x4C5A0200``
=========================================  =========================================
