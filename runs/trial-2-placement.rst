Trial 2: placement of the two-lane design
=========================================

Layout ``build/run5`` (flow of commit ``e533a64``, RTL as of the
reset and handshake changes), func mode at the slow corner, 1176 ps, with scan
flops stitched, clock gates in place, 5% derates and 35 ps setup
uncertainty, wires estimated from placement. The flow's own report after
detailed placement reads the constraints from before the scan stitch, so its
worst path (-122 ps) starts at a lockup latch that the crossing bounds do not
yet cover. The figures below come from a timing session that reads the
functional constraints again on the detailed placement.

============================================  ==================
figure                                        value
============================================  ==================
cells after synthesis                         63,255
registers                                     9,942
standard-cell area after scan, at the start   9,294.5 um2
core outline                                  275.8 x 170.1 um
aspect                                        1.62
utilization at the start                      52.0%
worst slack after detailed placement          -69.7 ps
total negative slack                          -1.26 ns
worst slack after the clock tree and repair   +40.4 ps
============================================  ==================

The bound for this stage is 5% of the period (-59 ps), so it is missed by
11 ps. All twelve failing endpoints are the repeat checker's compare
registers (``u_parse.u_repeat.b_equal`` and ``d_equal``)::

  u_input.u_hist0.u_macro/rd_out[16]    239.8 ps   macro read, 10% derate
  _080544_ AO32x1 (wrapper bypass mux)   79.6 ps
  rebuffer8619, rebuffer5267            249.5 ps   about 100 um from the west banks to mid-block
  five AO32/AO221/AO332 rotator levels   294.4 ps
  XOR2, OR4, NOR2, AND4, AO21, AO32      254.2 ps   byte compare and equal flags
  slack                                 -69.7 ps

The probe data crosses from the history banks on the west side to the repeat
checker in the middle of the block before it is rotated. The plan puts the
rotators in the channel between the banks, which would take the wire off this
path. Repair after the clock tree closes it (+40.4 ps), so the routed block
meets timing, but the placement bound stays a listed miss until the probe
data is registered or rotated at the banks.
