Grade closure: the 1 GHz layout from the trial to the final database
====================================================================

The trial (``runs/grade-trial.rst``) left three things between release 1.1's
logic and a 1.000 ns layout: the ``m_seq_tready`` paths 7.7 ps short after
global route, clk skew of 102.1 ps, and three gcell edges one track over
after the route's repair. No internal path class missed after the repairs,
and no path had a wire share above 16%, so the grade keeps release 1.1's RTL
(with its identification codes) and its schedule. Each run below is
``make grade-gds`` from the floorplan on, 8 threads, with the spares of the
grade's placement hook from run 5 on. The final layout is run 11, at commit
``b8b50de``; its timing needed no ECO stage after routing.
Their rows in the run table are ``grade-1-run4`` to ``grade-1-run10``, with
the figures that this record gives, and ``grade-1`` for run 11.

Clock tree
----------

The latest registers of the trial were the 128 ``b_bytes`` flops of the
repeat path, below ``clknet_5_7__f_clk``. That net had taken the clock pin of
``bp0`` after the tree was built, and its BUFx4f, sized without that pin,
took 97 ps to drive 94 fF. Run 4 gave the drivers of such nets a BUFx12f
where the builder had chosen a weaker buffer, which took skew after global
route from 102.1 to 56.4 ps and setup from -7.7 to +11.3 ps. It was not
enough for run 10, where the clock pins of two history banks loaded
``clknet_5_0__f_clk`` with 121 fF: its BUFx12f drove the net with a slow
edge, the BUFx8 leaf buffers below it took 100 ps, and skew at the final
layout was 77.2 ps. From run 11 each macro clock pin gets a BUFx8 of its own
on that net, in place of the stronger net driver, so a macro is clocked like
the registers of a leaf and loads no leaf's input. Release 1.0's tree keeps
its own arrangement, since its flow does not take this setting.

Pins
----

Runs 5 to 8 left the pins to the release's pin placer, which orders them by
the netlist and moved 410 of the 411 pins along their edges on the grade's
netlist. From run 9 the grade places every pin where release 1.0's abstract
has it, and its sign-off compares the abstract's pins with 1.0's. The pin
table of the grade equals release 1.0's.

Global route
------------

The back-pointer strips block M2 to M4 over nearly the whole core height, so
a wire that crosses one passes over it on M6 or through the passage at one of
its ends. Each overflow after repair was one track on an edge:

=====  ========================================================  ===================  ===========================
run    change                                                    first route          after repair
=====  ========================================================  ===================  ===========================
trial  release floorplan                                         25 edges, 27 tracks  3 edges under bp1
4      stronger drivers on the macro clock nets                  11 edges, 11 tracks  3 edges under bp1
5      mouths under the strips thinned, spares added             9 edges, 10 tracks   3 edges above bp0
6      mouths above the strips thinned as well                   1 edge, 1 track      1 edge above bp0
7      bp0 0.576 um lower                                        1 edge, 1 track      1 edge above bp0
8      bp0 1.728 um lower, rows above it cut                     none                 none
9      release 1.0's pins                                        27 edges, 27 tracks  16 edges west of bp0
10     placement spread further (density addon 0.30)             none                 none
11     a buffer for each macro clock pin                         none                 none
=====  ========================================================  ===================  ===========================

Thinning a mouth holds global placement to 40% density in 10 by 8 um beside
each end of each strip. The placement hook removes those partial blockages
before detailed placement, which rejects them over the fixed tap cells. The
overflow above ``bp0`` came from the north pins: in the grade all 44 APB
address and data registers sit east of ``bp0`` (none in release 1.0), so 167
nets cross ``bp0`` near its north end against 111 near its south end (release
1.0: 121 and 314), all through the 1.08 um margin above the core. Standing
``bp0`` 1.728 um lower gives each of its ends a passage of about 2.8 um, and
the rows left above it are cut as the release cuts those of its southern
channel. ``bp1`` stays where release 1.0 put it.

With release 1.0's pins the APB logic came back west of ``bp0``, and 16 edges
between x = 93 and 105 um, y = 110 and 126 um, in the cells west of the strip,
were one track over after repair. The grade starts at 52.2% in a fixed
outline, so run 10 gave global placement 0.30 in place of 0.20 above its
density floor, which cleared every edge at both routes.

The grade's placement beside release 1.0's: ``runs/grade-1-placement.png``
(run 11) and ``runs/release-1.0-placement.png``.

Timing
------

The repairs keep 20 ps of setup margin in the grade, since capture setup fell
by 23 ps between its repair on the placement's wire estimate and the global
route's estimate in one run. Every mode check of run 11 passed. Figures in
functional mode unless named, from the flow's reports:

=====================================  ============================  ============================
figure                                 after global route (run 11)   final (run 11)
=====================================  ============================  ============================
setup, slow                            +15.1 ps (bist +8.4 ps)       +20.7 ps
hold, slow / fast                      +34.1 / --                    +34.3 / +12.4 ps
capture setup, slow                    +24.7 ps                      --
clk insertion and skew, slow           245.4 to 281.0 ps, 35.6 ps    219.3 to 249.3 ps, 30.0 ps
cells, standard-cell area              --                            74,647, 10,403.9 um2
SLVT share                             --                            9.03% of 74,647 cells
=====================================  ============================  ============================

Utilization at the start was 52.16% (24,733.8 um2 of cells and macros, at
most 56%), with 65,593 synthesized cells (release 1.1: 65,642). The spare
groups are 720 cells in 36 groups, 1.00% of 72,147 placed standard cells, each
logic cell within 82.1 um of a group (median 14.1 um, 95% within 28.4 um).

What was not done
-----------------

No RTL change was made, so no path of the trial's classes needed to be won
back on its own path, and the workload and back-to-back frames run on release
1.1's schedule (3.28 and 3.10 cycles per byte). Runs 4 to 11 ran with the
mode checks' trial switch on, which only turns a failing check into a note;
run 11's checks all passed, and the release run builds without it.
