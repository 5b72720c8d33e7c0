Release 1.1 run
===============

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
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
bar. Release 1.1 is therefore not signed off yet: the record must be renewed
with ``--record`` on this layout and the release run repeated.

Every own check passed on both layouts: floorplan and chains, the view
checks, capture-mode paths, external-test paths, the test-mode models at a
top and against flat timing, scan shift, capture simulation, BIST through
the TAP, the four-state check, the SLVT share and, on 1.1, the spare table
and the metal-only trial. The clone's tracked files were unchanged after the
run, so the committed views, the generated descriptions and the spare table
match the layouts.

Figures of release 1.1 from this run, with release 1.0's in parentheses:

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
The miss left ``signoff/pending``; the release run is repeated on the commit
that holds the new record.
