Release 1.1 runs
================

Release 1.1 is signed off by the second release run, on commit ``a311ee8``.
The first, on commit ``c86bc6c``, missed one figure of the record; the
record was renewed in between. The two commits differ only in records,
documents, the run table, the README picture and its drawing script (which
marks the spare groups), and ``eco/eco.mk``'s metal-only trial target, which
calls the ECO's stage runner in place of a copy of it (the same commands).

Their rows in the run table are ``release-1.1`` (the first run),
``record-1.1`` (the record, figures of the exceptions check only) and
``release-1.1-2`` (the second run).

Second run: signed off
----------------------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
``a311ee8`` with an empty build folder, from 04:26 to 06:34 UTC (2 hours 8
minutes, beside a CI run for its first 20 minutes). It rebuilt release 1.0,
signed it off and ran its own checks, then built the ECO on 1.0's final
database, wrote its views, signed it off under its own configuration and ran
its own checks, the metal-only trial included. signoff 1.6d.

Release 1.0::

  PASS  rebuilt      4 of 4 items passed, 3 s
  PASS  slack        96 of 96 items passed, 1046 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       7 of 7 items passed, 202 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bhujia_lzp: 31 passed; not applicable: frozen, antenna, levels

Release 1.1::

  PASS  rebuilt      13 of 13 items passed, 8 s
  PASS  frozen       6 of 6 items passed, 413 s
  PASS  crossings    18 of 18 items passed, 662 s
  PASS  slack        96 of 96 items passed, 983 s
  PASS  equiv        6 of 6 items passed, 1248 s
  PASS  rtl          6 of 6 items passed, 1444 s
  PASS  exceptions   3 of 3 items passed, 2787 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       5 of 5 items passed, 271 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bhujia_lzp_eco: 32 passed; not applicable: antenna, levels

The other checks of both runs passed as well (lock, design, bench,
coverage, mutants, gatesim, size, structure, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, electrical, clocks, sdc,
constrained). Every own check passed on both layouts, and the run ended in
``eco-signoff: all passed`` and ``signoff: all passed``: floorplan and
chains, the view checks (clock insertion and skew, abstract, models at a top
and against flat timing), capture-mode paths, external-test paths, the
test-mode models (9 of 9 at a top, 9 of 9 against flat timing, within 1.7 ps),
scan shift, capture simulation, BIST through the TAP, the four-state check
(3 runs), the SLVT share (5.94% of 74,047 cells on 1.1) and, on 1.1, the
spare table and the metal-only trial (2 nets rewired, every other cell and
net unchanged). The clone's tracked files were unchanged after the run, so
the committed views, the generated descriptions and the spare table match
the layouts.

Every figure of both releases equals the first run's below (setup and hold
slack to 0.1 ps, cells, area, power, drop, frozen figures, coverage and
mutants); release 1.1's excepted endpoints are 1483 in both runs.

First run
---------

``make signoff SIGNOFF_ARGS=--release`` first ran on a clean checkout of commit
``c86bc6c`` with an empty build folder. It rebuilt release 1.0's layout and
views, signed it off under the release bars and ran its own checks, then
built the ECO on 1.0's final database, wrote its views, signed it off under
its own configuration with the release bars and ran its own checks, the
metal-only trial included. The whole run took 2 hours 55 minutes, beside a
CI run for part of it.

Release 1.0 passed as in its own release run, with equal figures::

  PASS  faults       7 of 7 items passed, 278 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bhujia_lzp: 31 passed; not applicable: frozen, antenna, levels

Release 1.1 passed every check but one figure of its record::

  PASS  rebuilt      13 of 13 items passed, 9 s
  PASS  frozen       6 of 6 items passed, 457 s
  PASS  slack        96 of 96 items passed, 1629 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       5 of 5 items passed, 369 s
  FAIL  record       17 of 18 items passed, 0 s
          fail excepted_endpoints: 1483, recorded as 1471 (within 0.02)
  SIGNOFF FAIL bhujia_lzp_eco (not signed off): 31 passed; failed: record; not applicable: antenna, levels

The record was taken in the whole run of ``runs/eco-1.rst``, before the
bounds on the handshake's reset crossings were written from the
synchronizer flops in place of their output pins. Written from the flops,
the bounds and their removal exceptions cover 12 more endpoints, which is
what the record now misses. Every other figure equals the record within its
bar. Release 1.1 was therefore not signed off by this run: the record had to be
renewed with ``--record`` on this layout and the release run repeated.

Every own check passed on both layouts: floorplan and chains, the view
checks, capture-mode paths, external-test paths, the test-mode models at a
top and against flat timing, scan shift, capture simulation, BIST through
the TAP, the four-state check, the SLVT share and, on 1.1, the spare table
and the metal-only trial. The clone's tracked files were unchanged after the
run, so the committed views, the generated descriptions and the spare table
match the layouts.

Figures of release 1.1 from this run, the same as in the second run, with
release 1.0's beside them:

=========================  =========================================  ==========================
figure                     1.1                                        1.0
=========================  =========================================  ==========================
setup slack SS / TT / FF   func and bist +61.4 / 284.6 / 349.7 ps,    +61.4 / 284.4 / 349.8 ps
                           capture +61.4 / 371.1 / 422.2 ps,
                           shift +3.82 / 3.87 / 3.90 ns
hold slack SS / TT / FF    func and bist +28.6 / 20.4 / 11.9 ps,      +32.3 / 23.1 / 12.0 ps
                           capture and shift +28.6 / 20.4 / 13.2 ps
frozen                     947 cells added, 67 removed, 0 resized,    --
                           0 moved, 613 nets rerouted
cells placed               74,047                                     73,152
cell area                  10,426.1 um2                               10,333.6 um2
power on the workload      66.4 mW                                    66.3 mW
static drop                1.55%, 10.9 mV                             1.55%, 10.9 mV
synthesized cells          65,642                                     64,613
coverage                   97.8% lines, 96.7% branches                97.7%, 96.5%
mutants                    26 of 30, 17 of 20 in control              the same
=========================  =========================================  ==========================

Record renewed
--------------

``signoff run signoff/bhujia_lzp_eco.toml --record --only exceptions`` ran on
the layout that this release run built (the clone at ``c86bc6c``, 12 cores,
1,280 s). The exceptions check passed (3 of 3 items) and wrote its three
figures to ``runs/signoff.csv``: 36 exceptions, 1483 excepted endpoints,
51.176 ns of max delays. Only the excepted endpoints changed (1471 before).
The miss left ``signoff/pending``, and the release run was repeated on the
commit that holds the new record, ``a311ee8`` (above).
