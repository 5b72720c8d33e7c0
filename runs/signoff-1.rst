Sign-off 1: first whole sign-off on a routed layout
===================================================

Layout ``build/run2`` from commit ``f0e9203`` (two lanes, 63,255 cells after
synthesis), made with ``make gds`` and judged by the whole sign-off command
(``signoff run signoff/bhujia_lzp.toml -D build=build/run2``). The run took
49 minutes.

Twenty checks passed: lock, design, bench, coverage, size, placement, grid,
macros, routing, drc, lvs, equiv, rtl, parasitics, corners, clocks, sdc,
exceptions, power and goals. Functional timing met at every corner.

===========================  ===========  ===========  ===========
figure                       slow (SS)    typical      fast (FF)
===========================  ===========  ===========  ===========
setup slack, func            +28.2 ps     +260.0 ps    +328.3 ps
hold slack, func             +35.3 ps     +22.9 ps     +13.7 ps
setup slack, capture         -189.4 ps    +236.7 ps    +426.5 ps
hold slack, shift            -109.6 ps    -103.2 ps    -98.1 ps
===========================  ===========  ===========  ===========

Other figures: clock latency 239 ps and skew 65 ps at the slow corner,
power 64.6 mW on the workload, static drop 2.86% on VSS, no router or DRC
violation, 73,650 placed cells in a core of 275.8 x 170.1 um.

The failures and what followed::

  FAIL  slack        setup/capture/SS: -0.189 ns, u_input.u_hist3.bypass_addr_q[5] -> u_parse.u_repeat.d_equal[25]
                     hold/shift/SS: -0.108 ns, u_apb.cfg_req -> u_apb.u_cfg_sync.stage[0]
                     removal/shift/SS: -0.110 ns, u_pclk_reset_sync.stage[1] -> u_apb.u_snap_sync.stage[1]/RESETN
  FAIL  crossings    reset/rst_n: rst_n reaches u_apb.bad_slots_count[0] ... in func mode
                     unlisted: u_apb.*_snapshot (clk) -> u_apb.apb_prdata (pclk), 203 crossings
                     qualified/u_apb.transfer_q: scan_out[6] takes u_apb.transfer_q
  FAIL  ir           drop/VSS: 2.8593 % (at most 2.4), 20 mV at u_parse.u_repeat.u_state.u_macro
  FAIL  mutants      all: 24 of 30 caught (at least 26)
  FAIL  gatesim      test=tap_bist: the injected macro fault was not found in the netlist
  FAIL  structure    lockup latches and m_seq_tkeep not listed
  FAIL  electrical   7 scan ports meet logic with no buffer
  FAIL  constrained  17 scan inputs have no set_input_delay outside shift

The flow repairs the functional mode only, so capture-mode paths through the
SRAM test bypass and shift-mode paths between ``clk`` and ``pclk``, which are
asynchronous in every other mode, were never repaired. That stage now runs
for those modes too.

Synthesis had built the test-mode reset bypass
(``test_mode ? rst_n : synchronized``) with a consensus term, so the raw
``rst_n`` still reached the counters structurally in functional mode. The
bypass was taken out: the logic takes its reset from its own domain's
synchronizer in every mode. The APB's clk-side synchronizers were reset from
the pclk domain, which gave the removal miss; they now take the core's reset.

The netlist flattener of the gate-level runs prefixes instance names, so the
injected fault matched no macro there; the target now matches as a suffix.
Chains 6 and the boundary chain ended on ``pclk`` flops, which makes a
``pclk`` to ``clk`` crossing at the scan output; chains now end on ``clk``
flops. The drop, the mutants and the scan port buffers are being worked on.
