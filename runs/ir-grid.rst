Static drop on VSS
==================

The sign-off run on the layout of run2 failed the static drop on VSS, while VDD
passed::

  fail drop/VSS: 2.8593 % (at most 2.4), 20 mV at u_parse.u_repeat.u_state.u_macro (170.289, 15.024)
  note: static, with ideal supplies: VDD at the 18 points of power.sources; VSS at the 15 points of power.sources

The limit is 2.4% at the workload power (64.6 mW), which is 3% at 1.25 times
that power.

Cause
-----

The current maps showed three separate problems.

* Every VSS bump landed in the middle of an M9 strap, 3 um from the nearest
  VSS M8 strap. Its whole current ran along that one strap to the next via
  stack, which gave the largest segment current of the grid (10.2 mA against
  2.2 mA on VDD). The VDD bumps happened to sit on M8 and M9 crossings of their
  own net.
* The VSS lattice started one pitch in from the block's edge, so no VSS bump
  was closer than 50 um to the lower or left edge. That edge carries the bottom
  row of memories and the port column, where the cell pins dropped 18 mV.
* The repeat-state file (``fakeregfile_64x64``) draws 5.3 mW on 8.4 um by
  28 um. That is 23 mW per 1,000 um2, against 9 or less for every other memory,
  and its M4 pins reached the grid through only two M5 straps of each net. Even
  with a VSS bump 7 um away it dropped 12 mV.

Fix
---

``flow/bumps.tcl`` now places each bump at the M8 and M9 crossing of its own
net nearest to its lattice point. The straps repeat every 10 um, so the 50 um
pitch is kept exactly. The VSS lattice now starts on the block's edge (VSS at
multiples of 50 um, VDD half a pitch away), which snaps to the first VSS
straps 3 um inside the die. VSS has 24 bumps and VDD keeps its 18. The nearest
VDD and VSS bumps are 33 um apart.

``flow/pdn.tcl`` gives the repeat-state file a macro grid of its own, with M5
straps at 1.08 um (a fifth of the core pitch) joined to its M4 pins and to M6.
The other memories keep the core straps. M8 and M9 remain the top supply
layers, and signals stay on M1 to M7.

Iterations
----------

Each variant was solved with ``analyze_power_grid`` on the routed database of
run2, set up as sign-off does it (same instance power, layer resistances and
sources). Drops are at the workload power. In the table, the old lattice has
VSS starting one pitch in, and the new one has it starting on the edge.

========================  ========================  ========  ========
bumps                     M5 over memories          VSS       VDD
========================  ========================  ========  ========
as signed off             core straps               2.86 %    1.93 %
crossings, old lattice    core straps               2.47 %    1.90 %
crossings, new lattice    core straps               1.84 %    1.90 %
crossings, old lattice    1.08 um over all          2.00 %    1.51 %
crossings, new lattice    1.08 um over all          1.37 %    1.51 %
crossings, new lattice    1.08 um, register file    1.38 %    1.52 %
========================  ========================  ========  ========

Dense M5 over all twelve memories gave the same drop as over the register file
alone, and would have taken M5 tracks over the back-pointer strips, where
global routing is already tight. Only the register file was given the dense
straps.

Result
------

The layout was rebuilt from the committed scripts in ``build/ir`` (with
``ROUTE_ANYWAY=1``, because global routing still leaves 6 tracks of overflow at
(216.6, 16.0), as on run2). Detailed routing ended with no violation. The
power grid stage reported::

  [INFO PDN-0001] Inserting grid: register_file - u_parse.u_repeat.u_state.u_macro
  Bumps: 18 on VDD
  Bumps: 24 on VSS

Sign-off of ``power`` and ``ir`` on that layout passed::

  PASS  ir           2 of 2 items passed, 1092 s
  pass drop/VDD: 1.5143 % (at most 2.4), 10.6 mV at u_price.u_code_hist.u_macro (192.625, 160.32)
  pass drop/VSS: 1.4033 % (at most 2.4), 9.82 mV at u_parse.u_repeat.u_state.u_macro (170.265, 15.024)

====================================  ==============  ==============
figure                                run2            this run
====================================  ==============  ==============
power at the workload                 64.6 mW         65.0 mW
VSS drop                              2.86 % (20 mV)  1.40 % (9.8 mV)
VDD drop                              1.93 % (14 mV)  1.51 % (10.6 mV)
VSS bumps                             15              24
VDD bumps                             18              18
largest segment current, VSS          10.2 mA         2.3 mA
largest segment current, VDD          2.2 mA          2.1 mA
====================================  ==============  ==============

The worst VSS point is still the register file, and the worst VDD point is now
the code-history table at the top edge. At 1.25 times the workload power the
larger drop is 1.9%, against a limit of 3%.

What failed or went unchecked
-----------------------------

* The grid stage warns (PDN-0257) that one VSS M2 rail just north of the
  register file, from x = 163.4 um to 179.5 um, has no via up over two strap
  pitches. The same warning appears on run3, which used the grid before this
  change. It is fed at both ends and was left as it is.
* Current density was not judged, because ASAP7 gives no limit.
* Only the power and IR drop checks were run on this layout. DRC, LVS and
  timing sign-off were not.
