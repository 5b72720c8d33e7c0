# Bhujia-LZP

Bhujia-LZP is the cost-optimal LZ77 parser of the compression accelerator's
16 parsers. It takes raw bytes and hash-chain candidates from its match
finder, prices every path through each 4 KiB segment by forward shortest-path
pricing, and sends the cheapest path to the entropy coder as sequences. It is
one flat block in ASAP7 at 850 MHz with twelve SRAM macros, scan, memory BIST
and an IEEE 1149.1 TAP.

![Routed layout](doc/layout.png)

**Status: not signed off.** The last whole sign-off run (`make signoff`,
`runs/signoff-2.rst`) ended in SIGNOFF FAIL: 27 checks passed and gatesim
failed on one bench run, whose fix has since passed gatesim alone. The open items are listed below and in
`signoff/pending`.

## Targets and results

Figures come from the final layout (`make signoff`, layout from commit
`e533a64`, sign-off configuration from commit `c4c1a80`) unless the run
column names another. Run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C) | 1.176 ns | setup slack +53.6 ps in func, capture and bist | signoff-2 |
| hold, fast corner | 8 ps uncertainty | hold slack +10.5 ps, every mode | signoff-2 |
| shift mode, 100 MHz | 10 ns | setup +3.82 ns, hold +10.5 ps | signoff-2 |
| timing checks in every mode and corner | no negative slack | 96 of 96 items pass | signoff-2 |
| core clock insertion delay | 350 ps | 262.8 ps slow, 205.4 typical, 177.9 fast | `make check-clocks` on signoff-2's layout |
| core clock skew | 80 ps | 53.3 ps slow, 42.7 typical, 41.7 fast | `make check-clocks` |
| SLVT share | 35% of instances | 5.7% | `scripts/check_vt.py` on the final DEF |
| internal chains | within two flops | 16 chains of 593 to 594 flops, boundary chain of 357, 6 lockup latches | `make check` |
| scan shift through all 17 chains | pattern returns | PASS | `make scan-sim` |
| BIST on the routed netlist through the TAP | no fail, a planted fault found | PASS | `make bist-sim` |
| no unknown control output after reset | none | PASS, 12,448 checks | `make xcheck` |
| outline | about 1.6:1 at 52% | 275.7 x 170.1 um core, 1.62:1, 52.1% at the start | `make check` |
| static IR drop at workload power | 2.4% | 1.51% (VDD), 10.6 mV | signoff-2 (fakeram power is an estimate) |
| DRC, LVS, routing | clean | 0 DRC, LVS pass, 0 router violations | signoff-2 |
| throughput, sustained workload | 4.0 cycles per byte | 3.27 | bench `test=workload` |
| throughput, back-to-back 4 KiB frames | 4.0 cycles per byte | 3.09 | bench `test=frames4k` |
| coverage | 90% lines and branches | 97.7% lines, 96.8% branches | signoff-2 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | signoff-2 |
| placed timing at the trial | within 5% of the period (-59 ps) | -69.7 ps after detailed placement | `runs/trial-2-placement.rst` (miss) |
| synthesized cells | about 50,000 | 63,654 at `LANES = 2` | signoff-2 (miss) |
| power on the workload | | 64.7 mW (macros at their Liberty typical, an estimate) | signoff-2 |

The RTL is frozen at commit `3752b34`. A later RTL change needs a reason from
a report, a review or a failing test.

## Open items

* The whole sign-off run failed gatesim on `test=tap_bist`: the bench's
  planted macro fault did not match the flattened netlist's instance names,
  so BIST found nothing. The match was fixed (commit `e14662d`) and gatesim alone then passed 24 of 24 (`runs/signoff-2.rst`), but a
  whole run has not yet confirmed it, so the block is not signed off.
* Placed timing at the trial misses the 5% bound by 11 ps on the repeat
  compare path (history bank read to mid-block, then the rotators). The
  routed block meets timing. The fix is to register or rotate the probe data
  at the banks.
* The block has 63,654 cells after synthesis at the smallest lane count,
  against the plan's estimate of about 50,000. The outline still comes out
  at 1.62:1 at 52%.
* Global routing leaves 15 to 17 overflowing gcell edges, each with free
  tracks; detailed routing clears them with no violation, but it is started
  over that overflow.
* Figures that involve the SRAMs rest on the fakeram views, which have one
  typical Liberty corner (with a 10% derate), and are estimates.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the parse, cost model, units, schedule, clocks, resets, test and floorplan |
| `doc/interface.rst` | ports, APB registers, TAP, resets and what is seen at them |
| `doc/integration.rst` | clocking, bring-up, test modes and BIST for chip integration |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `doc/generated/` | scan chain and BIST descriptions, written from the layout |
| `runs/` | the run table (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`) and a record of each run that decided something |
| `tools/README.rst` | the tools that run each step, with their versions |

## Building

You need the tools that `tools/README.rst` lists (synthesis, place and route,
simulation and equivalence), OpenROAD-flow-scripts with its ASAP7 platform at
`$FLOW_HOME`, OpenROAD, Verilator, Python 3, and the machine's `signoff`
command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make test` | the test command of CI: the model's self-test; sign-off of lock, design, bench, coverage and mutants; the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, floorplan and scan targets); equivalence of that netlist with the RTL; early sign-off of the placed design; the Vt share and the four-state check |
| `make gds` | the whole layout to the final GDS and DEF in `build/flow/` |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC |
| `make gate-checks` | scan shift through all 17 chains and BIST through the TAP on the routed netlist, and the four-state check of the RTL |
| `make check-clocks` | core clock insertion delay and skew at each corner |
| `make signoff` | a clean rebuild to GDS and views, the whole sign-off and every check above |

`python3 model/gen_cases.py` regenerates the test vectors in `tests/cases/`
from the reference model (`model/`).
