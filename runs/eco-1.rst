ECO 1: release 1.1 on the routed layout of release 1.0
======================================================

The ECO was brought up on the final database of release 1.0, rebuilt by
``make gds`` with figures equal to the release run's. ``make eco-gds`` then
ran its stages. The sign-off of the ECO ran first in three partial runs
(``--only`` bench, logic and timing), then whole with ``make eco-signoff
SIGNOFF_ARGS=--record``, and last as a partial run of the timing and frozen
checks after the fixes below. The whole run recorded the ECO's figures in
``runs/signoff.csv``.

Patch
-----

``eco/cone_patch.py`` simulated the netlists synthesized from the RTL of 1.0
and 1.1 with 16 rounds of 1,024 patterns at equal leaf values and found 35
register inputs whose function changed, and 2 new registers::

  cone patch: 54147 and 55159 gates, 11863 and 11869 register inputs
  cone patch: 35 register inputs changed, 2 registers added, 184 gates and 127 leaves in their cones

They are ``apb_prdata[3:0]`` (STATUS bit 0 and the ID version), the
reset pins of the handshake's synchronizers on ``clk``, the set and reset
pins of the ``pclk`` copy of the core's request, the new synchronizer of the
APB reset on ``clk``, and IDCODE capture bits 11:1 and 31:28. The layout
stages then gave:

==============  ================================================================
stage           result
==============  ================================================================
patch           201 cells added, 67 swept, 99 nets left for rerouting
spares          740 cells in 37 groups, 1.01% of 73,085 cells, 15 partners
place           201 cells moved 0.56 um on average and 9.90 um at most
repair          7 cells inserted, every released cell and net held
route           384 nets routed, 0 violations
==============  ================================================================

The whole ECO takes about 90 seconds, and the final stage and GDS 40 more.
The incremental global route starts from the routes of 1.0, which it reads
as 18 tracks over the adjusted capacity, and added no overflow of its own::

  [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 18 tracks. ...
  Route: 384 nets to route

Detailed routing then ended with no violation. The run table gives no
overflow figure for this run, since the incremental route reports none of
its own.

Failures and fixes
------------------

The bench of the first RTL fix found two faults in it. A 0.2 ns pulse of
``presetn`` between two ``pclk`` edges let the ``clk`` end leave reset
before the APB side had cleared its request, which lost the transfer again,
and a pulse of ``rst_n`` with ``clk`` stopped let the ``pclk`` copy of the
core's request drain before the core had reset. The ``clk`` synchronizer of
the APB reset is now held until the APB side has been reset on ``pclk``, and
the ``pclk`` copy is set by the core's reset synchronizer. The two cases are
the bench runs ``handshake_short_apb_reset`` and ``handshake_clk_stopped``.

The partial sign-off runs then failed on five points:

==============  ==============================================  ==========================================
check           what it said                                    fix
==============  ==============================================  ==========================================
crossings       4 crossings with no entry, from each domain's   a reset entry from the two synchronizer
                synchronized reset to the other's synchronizer  outputs, with its reason
frozen          67 changes: the gates that the sweep removed    each named under except, with the reason
parasitics      22 of 75,263 nets with no or partial            the new cells are named with escaped bus
                parasitics, all on the new flops and the        brackets, as the released ones are
                identification nets, though routed
slack           removal in shift: -13.3 / -36.0 / -46.8 ps      the ECO's own constraints per mode bound
                (SS/TT/FF) from ``u_pclk_reset_sync`` to        the two reset crossings and drop their
                ``u_apb_reset_clk_sync``                        removal checks
capture-sim     a crash on the spare flops' open outputs        the test leaves unconnected flops out
==============  ==============================================  ==========================================

The whole run then failed on five more:

* ``constrained``: no bound on the reset crossings, since the bound was
  written from the synchronizer's output pin, which is no start point.
  Written from the flop itself, it binds.
* ``exceptions``: the second pair of exceptions had no comment right above
  it.
* ``check-arcs`` (own check): with the bound from the output pin, the models
  read 57 to 169 ps more slack than flat timing at ``m_seq_tvalid``,
  ``s_byte_tready``, ``s_cand_ready`` and ``apb_pready``. With the bound from
  the flop, every data port agrees within 1.7 ps.
* ``faults``: the planted fault that reports only the request toggle in
  STATUS bit 0 was not caught. With ``clk`` running, the core applies CTRL
  three ``clk`` cycles after the early low read, before any frame can start,
  so the parse output cannot show it. The bench now reads STATUS after the
  pulse with ``clk`` stopped (``handshake_status_phases``), and fails on the
  fault with ``round 1: STATUS 00000002 (pslverr 0) with clk stopped``.
* ``rebuilt``: ``views/1.1/`` was not committed yet.

Figures
-------

From the whole run (``report.json`` of ``bhujia_lzp_eco``), against the
release run of 1.0:

============================  ==================  ==================
figure                        release 1.0         ECO
============================  ==================  ==================
setup slack SS / TT / FF      +61.4 / 284.4 /     +61.4 / 284.3 /
                              349.8 ps            350.0 ps
hold slack SS / TT / FF       +32.3 / 23.1 /      +28.7 / 19.9 /
                              12.0 ps             12.2 ps
cells placed                  73,152              74,046
cell area                     10,333.6 um2        10,426.1 um2
wire length                   768,164 um          770,977 um
power on the workload         66.3 mW             66.4 mW
static drop                   1.55%               1.55%
clk skew SS / TT / FF         47.9 / 40.2 /       47.7 / 40.0 /
                              36.7 ps             36.5 ps
============================  ==================  ==================

The slow-corner hold fell by 3.6 ps on flops of the ``clk`` leaves that took
spare flops, whose nets the router rerouted. The fast-corner hold of the
stream inputs reads 1 to 5 ps lower in flat timing for the same reason: the
flop's clock arrives up to 7 ps later, against 2 ps for the mean arrival that
the port budget counts from.

The run table has a row for each of these runs: ``eco-trial`` for the layout
of the first RTL fix, with the flow's own final figures (its partial
sign-off was stopped after the findings above), ``eco-1`` for the whole run,
and ``eco-check-2`` for the last partial run of the timing and frozen checks
on the fixed layout, which passed them all (slack 96 of 96, constrained 33
of 33, exceptions 3 of 3, frozen 6 of 6, rebuilt 13 of 13).

Not checked in this run: the release bars, which the release run applies.
