Release 1.2: record run
=======================

``make lp-signoff SIGNOFF_ARGS=--record`` on commit ``6b19ac0``, on the
final layout of ``runs/lp-1.rst`` (run 3), 01:06 to 02:27 UTC: sign-off's
whole run took 73 minutes at 8 threads and the project's own checks 8 more.
It wrote release 1.2's 16 record rows into ``runs/signoff.csv`` and ended in

::

  SIGNOFF FAIL bhujia_lzp_lp (not signed off): 26 passed; failed: mutants, rtl, sdc, faults;
  not applicable: frozen, antenna, levels, record

Every timing, layout, power, drop, DRC and LVS check passed, with the bench,
coverage, equivalence, crossings and the gate-level simulations.

Results
-------

======================================  ==========================  ==========================
figure                                  release 1.2                 limit
======================================  ==========================  ==========================
setup slack, func and bist, SS/TT/FF    +58.8 / +247.1 / +324.6 ps  no negative slack
setup slack, capture, SS/TT/FF          +58.8 / +374.0 / +424.8 ps
setup slack, shift, SS/TT/FF            +3.82 / +3.87 / +3.90 ns
hold slack, func and bist, SS/TT/FF     +24.9 / +20.8 / +8.8 ps     8 ps uncertainty
hold slack, capture and shift, FF       +11.9 ps
timing checks                           96 of 96 pass
power on the workload, TT               55.96 mW                    60.0 mW
standard-cell power                     10.73 mW                    14.5 mW
static drop                             1.46% (10.2 mV)             2.4%
``clk`` insertion and skew, slow        245.3 to 274.4 ps, 29.0 ps  350 ps, 80 ps
throughput, workload and 4 KiB frames   3.28 and 3.10 cycles/byte   3.35 and 3.16
placed cells, synthesized cells         76,395 and 65,717
utilization at the start, final         52.12%, 54.6%               56% at the start
SLVT share                              5.56%                       35%
coverage, lines and branches            97.5%, 95.6%                90%
die area                                48,389 um2                  48,500 um2
======================================  ==========================  ==========================

Power by part, from ``make lp-cell-power`` on this run: macros 31.43 mW from
their Liberty views and 13.80 mW of fixed workload figures, registers
3.45 mW, 102 clock gates 0.08 mW, clock tree 2.77 mW and other logic
4.43 mW. The insertion and skew are ``make lp-check-clocks`` on the
extracted layout, over the 9,345 ``clk`` registers that the functional mode
clocks. In capture, where every gate can open, all 10,371 read the same
bounds.

Own checks, on the same layout: the frames figure and the pins (all 411
where release 1.0 has them) passed, as did the floorplan and chain check (16
chains of 626 to 627 flops, the boundary chain of 357, 8 lockup latches),
capture paths, external-test paths, scan shift, capture and BIST through the
TAP on the routed netlist, the four-state check, the SLVT share, the spare
table (720 cells in 36 groups, every logic cell within 49.5 um of a group),
the metal-only trial (``id_version[0]`` and ``id_manufacturer[0]`` moved, 2
of 2 nets rewired, 207,845 cells and 78,262 nets compared), the lockstep run
(8 cases, 36.2 s) and the standard-cell power.

What failed
-----------

* ``mutants``: 24 of 30 caught (80%, at least 85%), the same draw as the
  first sign-off. Four survivors are release 1.1's. The two others change
  only when a gated register is clocked, and the mutant check reads the RTL
  without its checks and cannot model the clock gate cell, so they are
  neither seen nor tried for equivalence. The row stands in
  ``signoff/pending`` with a ``tool:`` reason, and the planted faults
  ``gate_scan_enable_inverted``, ``early_job_strobe_widened`` and
  ``gate_closed_in_reset`` keep them in the sign-off (the bench fails on each
  in the simulator; sign-off has not yet run them).
* ``rtl``: the check's reader infers memories (``$mem_v2``) from the eight
  register arrays that release 1.2 writes a row at a time under separate
  gated clocks (the history ring, the probe banks, the skid and frame-end
  rows, the literal totals, the traceback's queue and output rows), cannot
  map them, and falls back to a parser that stops at the first immediate
  assertion. Declaring the eight arrays packed removes the memories from
  that reader (checked on a copy), but gives another netlist (65,715 cells
  in place of 65,729), so it waits for the next layout.
* ``sdc``: ``scan_out[8]`` and ``scan_out[10]`` end chains on test bypass
  registers, which the functional and BIST modes do not clock, so their
  output delays, which counted from the clock's source, were 0.26 ns easier
  than the budget that counts from the mean arrival. ``lp/sdc/`` now sets
  the scan outputs' delays outside shift from the mean arrival, as shift
  does. The layout built with it was byte-identical (DEF, netlist and
  views), and ``signoff run signoff/bhujia_lzp_lp.toml --only
  sdc,constrained,exceptions`` on it (02:28 to 03:37 UTC, 4 threads) passed
  sdc 40 of 40, constrained 33 of 33 and exceptions 3 of 3 (SIGNOFF PARTIAL,
  since the other checks were left out).
* ``faults``: 5 of 8 caught. ``reset_order`` and ``gate_misses_load_term``
  ran on a copy in which the patched sources were made again, since files
  under ``tests/`` had been added after the build, so the fault was gone
  before the check ran. ``loaded_clock_leaf`` failed without the fault,
  because the clock check counted the 1,026 test bypass registers as
  unclocked. The clock check now tells registers behind a gate that the
  mode holds closed from unclocked ones, and reports them
  (``make lp-check-clocks`` on the same layout: 1,026 registers noted, every corner passed).

The own checks ``check-views`` (the same clock check) and
``check-mode-models`` and ``check-mode-arcs`` also failed. The last two
found no insertion table, which a clock check run by hand beside them had
removed and written again. Run again on the same layout, all three passed: the models agree with flat timing within the 5 ps tolerance on every data port at each corner, in func and in each test mode.

What was not done
-----------------

No whole sign-off ran after these fixes, so the mended planted faults were
not run again, and release 1.2 has no release run.
The record's rows may need renewing once the RTL check's fix gives a new
layout.
