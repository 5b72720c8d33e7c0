Release 1.2 trial: where the standard-cell power goes
=====================================================

The trial is release 1.1's RTL with version 2 (``lp/version.patch``), built
by ``make ungated-cts`` in ``build/lp-ungated`` with release 1.2's layout
settings and taken through the clock tree, at commit ``fd07e1d``. Synthesis
gave 65,237 cells and 10,466 registers. After the tree the functional mode
read +45.4 ps of setup at the slow corner and +15.0 ps of hold at the fast
one, and ``clk`` reached its 10,365 registers at 222.4 to 248.6 ps (skew
26.2 ps).

The power table comes from ``make trial-power`` (``scripts/trial_power.py``)
on that tree's database. The netlist with its clock tree ran the bench's
workload (``+test=workload``, 1.176 ns, 134,409 cycles) in the simulator,
every net's activity was written to SAIF, and OpenROAD took every cell's
power at the typical corner with placement parasitics. All 324,328 connected
pins carried simulated activity, the clock tree's pins included, so the trees
behind release 1.1's two clock gates carry only the pulses those gates passed
(1 and 13). The script fails when less than 98% of the pins, or any clock
pin, carry simulated activity, and it was seen to fail on a SAIF file with
its leaf clock nets and every twentieth net removed (91.35%).

The trial was first built with the grade's strip setting. Its routed layout
overflowed the passage south of ``bp0`` (see ``runs/lp-1.rst``), so the table
was taken on the rebuild with ``STRIP_DROP=1.152``.

Totals
------

====================  ==========  ========================  ===========================
part                  trial (mW)  trial routed, sign-off    release 1.0, sign-off (mW)
====================  ==========  ========================  ===========================
registers             10.47       10.47                     10.45
clock gates           0.00        0.00
clock tree            5.36        5.10                      5.68
other logic           4.74        4.73                      4.98
standard cells        20.57       20.30                     21.11
macros, Liberty       31.43       31.43                     31.43
macros, fixed         (13.80)     13.80                     13.80
total                 65.80       65.53                     66.3
====================  ==========  ========================  ===========================

The routed column is sign-off's power check on the trial routed to the end
(``make ungated-gds ROUTE_ANYWAY=1``, seven edges over after the repair, run
for this table only) and ``make lp-cell-power``'s script on it. The fixed
macro figures are the specification's workload figures, which the trial's
table leaves out. A register's power is almost all internal power at its
clock pin, about 0.96 uW a flop at 850 MHz.

Register groups
---------------

Each group's clock power is its registers' power plus its share of the leaf
buffers that clock it. The load rate is the share of cycles after reset in
which the group's load condition in release 1.1 holds, counted on the same
workload by ``tests/power/load_rates.py`` (not from bit toggles). Release 1.1
clocks every group in every cycle, so a group saves about its clock power
times one less its rate, less the gate's own clock pin.

===========================================  =========  ============  ===============  =====================
group                                        registers  clock (mW)    load rate        release 1.2
===========================================  =========  ============  ===============  =====================
history ring, 8 words                        1,024      1.41          0.0047 a word    gate a word
window entries, 32                           1,632      2.41          0.273 to 0.55    gate an entry
probe banks, 4                               512        0.79          0.37 to 0.38     gate a bank
code price tables (ll, ml, of)               696        0.96          0.0005           gate a table
candidate skid rows, 2                       256        0.37          0.055            gate a row
lanes' length prices                         240        0.33          1.0 (see below)  gate, 0.27
SRAM test bypass registers, 12 wrappers      1,026      1.53          0                gate on test mode
repeat bases, 4                              168        0.23          0.068            gate a base
candidate stages c1, c2, c3, ci              878        1.27          0.27             gate a stage
settle and back-pointer registers            144        0.21          0.27             one gate
repeat stages a, b, d and results            626        0.98          0.27, 0.64       gate a stage
jump and landing registers                   232        0.32          0.0006           one gate
next beat, count state                       180        0.26          0.27, 0.30       gate each
traceback hold, walk, read, match            187        0.28          0.03 to 0.27     gate each
traceback queue and output rows              258        0.36          0.015 to 0.029   gate a row
literal and code totals, total logarithms    154        0.22          0 to 0.18        gate each
APB counters                                 164        0.25          1.0 (0.067)      one gate
lookahead, current beat, port registers      391        0.59          1.0              not gated
prep stage and lanes                         415        0.63          1.0              not gated
``m_seq`` output registers                   66         0.09          1.0              not gated
===========================================  =========  ============  ===============  =====================

Rates given as a range cover the group's members. The lanes' length prices
load in every cycle in release 1.1 but change only at a block start (23
cycles of the workload), so release 1.2 loads them in the cycle after their
default select or a length price was written, at the rate of the head's
step. The APB counters also load in every cycle, and their inputs are
nonzero in 6.7% of them. Groups that load in every cycle, and groups under
16 registers, save nothing and stay on the free tree. The 441 groups add up
to 10,546 registers and 14.82 mW. The buffers above the leaves (0.80 mW)
are not shared out.

What was not done
-----------------

The parasitics are placement estimates, the simulation has no cell delays
(so glitch power is left out), and only the workload was simulated, with
one seed. The LVT and SLVT cells were simulated with the RVT models, which
have the same function.
