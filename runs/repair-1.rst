Repaired RTL of releases 1.1, 1.2 and 2.0: tests, layouts and sign-off
=======================================================================

Seven faults were found in the RTL of releases 1.1 and 1.2 (Bhujia-LZP
design review, DR-40 to DR-46), and release 2.0 has release 1.1's RTL. The
repair went into release 1.1's RTL patch (``eco/rtl.patch``), on which the
other two build, and release 1.2's patch was rebased onto it. Release 1.1,
until then an ECO on release 1.0's routed database, became a new layout from
RTL with the grade's scripts at 850 MHz, so that each release was laid out
once from the repaired RTL.

Bench
-----

Each fault got a test in release 1.1's bench patch. The bench was run with
sign-off's bench check on release 1.1's sources before and after the repair:

==================================  ====================================================================  ======
run, test                           before the repair                                                     after
==================================  ====================================================================  ======
``stalls``, ``segment_wait``        assertion "back-pointer write hit a segment that waits for its walk"  pass
``malformed``                       first mismatch at beat 1247 (frame 9)                                 pass
``history``, ``in_step``            no progress for 20,000 cycles: 1126 bytes and 1102 candidate beats    pass
``tap_bist``, ``bist_walk``         STATUS reads ``00000002`` with 75 of 75 sequences still to be sent    pass
``reset_core``,                     STATUS reads ``00000005`` during a core reset after snapshot 1        pass
``snapshot_core_reset``
``reset_tap``, ``bist_tap_reset``   BIST_STATUS reads ``0001`` right after a start with ``trst_n`` 1 ns   pass
                                    after the falling edge of ``tck`` in Update-DR
==================================  ====================================================================  ======

The other eleven items passed before and after. The bench of releases 1.2
and 2.0 passed all 17 items on the repaired RTL, the lockstep run of 1.1
against 1.2 passed all ten cases, and the four-state check passed on each.
The seventh fault, the asynchronous clears of ``presetn`` and
``trst_n``, cannot be shown in simulation. The sign-off's crossing check
passes on the repaired RTL with waivers whose reasons hold for every hop, and
it listed the new ``clk`` to ``pclk`` flag until its entry was added.

The bench reads its cases from the project's root. The patched releases' new
cases lie only in their copy of the sources, so the first whole sign-off of
release 1.1 on its new layout failed three bench runs on "cannot open
tests/cases/segment_wait/meta.hex" and the mutant check on the same. The
patched copy's design description now adds ``+cases`` with the copy's folder
to every run.

Layout runs
-----------

Each run is ``make eco-gds``, ``make grade-gds`` or ``make lp-gds`` at 8
threads, unless a count is given. Slack is the flow's final report: setup at
the slow corner, hold at the fast one.

===  ==============================================  ===============  ===============  ===============================
run  change                                          1.1              2.0              1.2
===  ==============================================  ===============  ===============  ===============================
1    release 1.1's RTL before the repair, the        +70.3, +13.7 ps
     grade's scripts at 850 MHz (4 threads)
2    the repair without the ``presetn`` hop          +42.6, +12.1 ps  +38.5, +6.8 ps   2 edges over after repair,
                                                                                       not routed
3    the whole repair                                +64.4, +13.4 ps  +19.6, +13.0 ps  +45.0, +12.7 ps
4    the ``trst_n`` bound to ``clk`` registers       +52.4, +11.9 ps  +0.7, +12.9 ps   2 edges over after repair,
     kept for release 1.0 alone                                                        not routed
5    1.2: the western corners of ``hist2`` and                                         2 edges over, capture hold
     ``hist3`` thinned                                                                 -0.9 ps after global route
6    1.2 trials to global route (4 threads): the                                       0.34: 2 edges over; mouth:
     density addon 0.34, or the mouth of the                                           no overflow
     channel between ``hist2`` and ``hist3``
     thinned
7    2.0 trials (4 threads): setup margin 30 ps,                       1 and 2 edges
     or the density addon 0.34                                         over after repair
8    2.0: ``bp0`` 1.152 um lower; 1.2: the                             +20.9, +11.2 ps  +54.2, +12.7 ps
     channel mouth thinned
===  ==============================================  ===============  ===============  ===============================

Run 4 is the final layout of release 1.1 and run 8 those of releases 2.0 and
1.2. The change of run 4 matched no path in the repaired releases, yet moved
every placement, and the grade and release 1.2 lost what little room they
had. Run 4's grade routed, but with +0.7 ps of setup in the flow, -1.8 ps of
setup on ``m_seq_tready`` to ``u_trace.out_count`` in external test at the
slow corner, and a metal-only trial that moved one other net besides the two
it changed, so it was not taken.

The overflow of release 1.2 in runs 2, 4 and 5 sat in the horizontal edges
at 43.3 to 43.9 um and 84.9 to 86.1 um (and at 12.5 um in run 2), just west
of the southern corners of ``hist2`` and ``hist3``, whose pins face the
channel between them. Thinning the corners alone left both edges. Thinning
the channel's southern mouth, 5 um beyond each bank and 8 um deep, for
global placement only (``lp/macros.tcl``), cleared them. The grade's
overflow in run 7 sat in the passage south of ``bp0`` (104.3 to 105.5 um, 0
to 2.9 um), as release 1.2's did before its strip was stood 1.152 um lower
(design review, DR-36), so the grade now takes the same setting.

The capture simulation failed on release 1.1's first layout because the
TAP's data shift register, which the repair leaves without a reset, stayed
unknown with ``tck`` held (32 flops at both edges). It feeds only
``tap_tdo`` and BIST_CTRL, so the repaired releases' capture simulation
leaves it out of the state it watches, and says so in its output.

Sign-off
--------

Each release's record run is ``make eco-signoff``, ``make grade-signoff`` or
``make lp-signoff`` with ``SIGNOFF_ARGS=--record`` at commit ``175b3b1``,
the three side by side at 5 cores each. Each ran sign-off and then every own
check of the release on the same layout.

========================================  ===============  ===============  ===============
figure                                    1.1              2.0              1.2
========================================  ===============  ===============  ===============
verdict                                   FAIL: faults     FAIL: faults     FAIL: rtl;
                                                                            open: mutants,
                                                                            faults
checks passed                             29               29               27
setup slack, slow, func and bist          +64.6 ps         +17.0 ps         +64.3 ps
hold slack, fast, every mode              +13.4 ps         +11.7 ps         +8.5 ps
power on the workload, typical            65.22 mW         77.07 mW         56.39 mW
static drop, VDD and VSS                  1.51%, 1.55%     1.80%, 1.81%     1.41%, 1.48%
coverage, lines and branches              97.8%, 96.7%     97.8%, 96.7%     97.5%, 95.6%
mutants, all and control                  26 of 30,        26 of 30,        24 of 30,
                                          17 of 20         17 of 20         17 of 20
synthesized cells                         65,294           64,727           65,343
========================================  ===============  ===============  ===============

The own checks passed on all three layouts, but for one: frames (3.10
cycles per byte), pins (all 411 as in release 1.0's abstract), floorplan,
clock insertion and skew (249.3 and 27.4 ps, 239.1 and 15.9 ps, 297.9 and
34.8 ps at the slow corner), capture and external-test paths, mode models
and arcs (9 of 9 each), scan shift, capture at speed and BIST through the TAP
on the routed netlist, the four-state check, the SLVT share (5.60%, 10.41%,
5.64%), spares (720 in 36 groups, farthest logic cell 50.0, 48.4 and 49.0
um), the metal-only trial (2 of 2 nets rewired, every other cell and net
kept), and for release 1.2 the lockstep run (10 cases) and the standard-cell
power (11.16 mW: registers 3.45, clock gates 0.08, clock tree 2.91, other
logic 4.71). The exception is release 1.2's functional model check (``make
lp-check-views``): 4 port checks have no path through the model, the setup
and hold of ``scan_in[9]`` and ``scan_in[11]``, whose chains begin on the
test bypass registers of ``u_trace.u_bp0`` and ``u_price.u_code_hist``, which
are not clocked in functional mode.

Releases 1.1 and 2.0 failed only ``status_without_request`` and
``handshake_reset_alone``, the planted faults that run the bench: a fault's
copy of a project over 3 GB leaves out built files of over 1 MB, among them
the candidate files of the release's copy of the cases, so the bench failed
with and without the fault. Release 1.2 failed the same two and
``gate_misses_load_term``, whose lockstep run missed the same files, and its
``rtl`` check failed only on its pending row, under which nothing failed
since its arrays are declared packed. With the files named under each
fault's ``needs`` (commit ``bb6efde``) the faults check alone passed: 3 of 3
for release 1.1, 7 of 7 for 2.0, and for 1.2 all 11 planted faults caught.
Release 1.2's ``rtl`` check alone passed 6 of 6 once the row was removed.

Release 1.2's mutant draw differs from release 1.1's, since its lines differ.
Its two gate mutants of the earlier draw (a gate's scan enable inverted,
``prep_long`` stuck at 0 in the early job strobe) are now proved equivalent
by the check. Six survive: four of the known classes and two with no test
yet (``lzp_parse.sv:1285``, ``head_age[0]`` stuck at 1;
``lzp_input.sv:647``, the lookahead's valid term stuck at 0). The row stands
in ``signoff/pending``.

Whole runs of releases 1.1 and 2.0 followed on the files of commit
``0fc9778`` (``signoff run`` of each configuration at 5 cores, side by side),
with the renewed record. Both ended in SIGNOFF PASS with 31 checks passed,
the faults check (3 of 3, 7 of 7) and the record (18 of 18) among them.
Release 1.2 had no whole run after its record run.

========================================  ======================================
part of the work                          not done
========================================  ======================================
release runs                              ``make signoff SIGNOFF_ARGS=--release``
                                          of the repaired releases
release 1.2                               a whole sign-off after the faults and
                                          RTL fixes, tests for its survivors 29
                                          and 30, and its model's scan-input arcs
========================================  ======================================
