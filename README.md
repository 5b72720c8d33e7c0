# Bhujia-LZP

Bhujia-LZP is the cost-optimal LZ77 parser of the compression accelerator's
16 parsers. It takes raw bytes and hash-chain candidates from its match
finder, prices every path through each 4 KiB segment by forward shortest-path
pricing, and sends the cheapest path to the entropy coder as sequences. It is
one flat block in ASAP7 at 850 MHz with twelve SRAM macros, scan, memory BIST
and an IEEE 1149.1 TAP.

![Routed layout](doc/layout.png)

**Status: signed off.** The last whole sign-off run (`make signoff`,
`runs/signoff-4.rst`) ended in SIGNOFF PASS, with 28 checks passed and the
project's own checks all passed. The open items below are misses against the
plan and known weaknesses, not sign-off failures.

## Targets and results

Figures come from the final layout (`make signoff` at commit `c6cbf5d`,
`runs/signoff-4.rst`) unless the run column names another. Run records are
in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C) | 1.176 ns | setup slack +81.3 ps in func, capture and bist | signoff-4 |
| hold, fast corner | 8 ps uncertainty | hold slack +11.3 ps, every mode | signoff-4 |
| shift mode, 100 MHz | 10 ns | setup +3.82 ns, hold +11.3 ps | signoff-4 |
| timing checks in every mode and corner | no negative slack | 96 of 96 items pass | signoff-4 |
| core clock insertion delay | 350 ps | 261.6 ps slow, 209.2 typical, 183.0 fast | `make check-clocks` in signoff-4 |
| core clock skew | 80 ps | 49.2 ps slow, 46.8 typical, 46.9 fast | `make check-clocks` in signoff-4 |
| SLVT share | 35% of instances | 6.15% | `scripts/check_vt.py` on the final DEF |
| internal chains | within two flops | 16 chains of 626 to 627 flops, boundary chain of 357, 6 lockup latches | `make check` |
| scan shift through all 17 chains | pattern returns | PASS | `make scan-sim` |
| BIST on the routed netlist through the TAP | no fail, a planted fault found | PASS | `make bist-sim` |
| no unknown control output after reset | none | PASS, 12,448 checks | `make xcheck` |
| outline | about 1.6:1 at 52% | 278.7 x 170.1 um core, 1.64:1, 52.1% at the start | `make check` |
| static IR drop at workload power | 2.4% | 1.49% (VDD), 10.4 mV | signoff-4 (fakeram power is an estimate) |
| DRC, LVS, routing | clean | 0 DRC, LVS pass, 0 router violations | signoff-4 |
| throughput, sustained workload | 4.0 cycles per byte | 3.28 | bench `test=workload` |
| throughput, back-to-back 4 KiB frames | 4.0 cycles per byte | 3.10 | bench `test=frames4k` |
| coverage | 90% lines and branches | 97.7% lines, 96.8% branches | signoff-4 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | signoff-4 |
| placed timing at the trial | within 5% of the period (-59 ps) | -43.5 ps after detailed placement | `runs/trial-3-placement.rst` |
| synthesized cells | about 50,000 | 65,240 at `LANES = 2` | signoff-4 (miss) |
| power on the workload | | 66.3 mW (macros at their Liberty typical, an estimate) | signoff-4 |

The RTL was last changed at commit `15c5789`, which registers the history
read data at the banks to meet the placement bound. A later RTL change needs
a reason from a report, a review or a failing test.

## Open items

* The block has 65,240 cells after synthesis at the smallest lane count,
  against the plan's estimate of about 50,000 (row `cells` in
  `signoff/pending`). The outline still comes out at 1.64:1 at 52%.
* Global routing leaves 3 gcell edges over their adjusted capacity, each
  with free tracks. Detailed routing clears them with no violation, but it is
  started over that overflow (`ROUTE_ANYWAY=1` in `make signoff`).
* Figures that involve the SRAMs rest on the fakeram views, which have one
  typical Liberty corner (with a 10% derate) and no layout, and are
  estimates.
* Fast-corner hold margin is 11.3 ps, above the 8 ps uncertainty but small.

## Known weaknesses

Seven mutants survive the bench. Each was traced through the RTL, with
temporary probes on a copy of it counting the cases where a count is given,
and none was found to change anything that the specification lets a test
observe:

| mutant | why no test catches it |
|---|---|
| `lzp_lanes.sv:65`, one bit of the length-24 match price stuck | that price is used only for an arc issued three positions behind the head as the head moves on, which the scoreboard never allows (0 times in 12 runs) |
| `lzp_trace.sv:223`, `hold_valid` stuck at 1 in `hold_go` | it rewrites the last back-pointer with the same data at the same address |
| `lzp_input.sv:595`, zeroing of bytes past the frame end | the repeat compare masks every byte at or beyond its limit, which never exceeds the bytes available |
| `lzp_sram_64x64.sv:58`, bypass read address captured outside test mode | the bypass is used only in test mode, where every read reloads it first |
| `lzp_parse.sv:571`, literal price read in the first block | the first block uses the default price, and the read is refreshed before a later block uses it |
| `lzp_input.sv:438`, jump landing on a block end not seen | the head applies the same count test at the same position, so only timing changes |
| `lzp_sram_256x32.sv:42`, literal histogram enabled in test mode | test-mode reads return the bypass, and every core reset clears the histogram |

Other weaknesses, not mended:

* The five single-port SRAM wrappers repeat one body with other widths.
* The TAP and APB driver tasks are copied between `tb/bhujia_lzp_tb.sv`,
  `tests/xcheck/` and `tests/bist_gate/`, and the Python runners in `tests/`
  and the DEF readers in `scripts/` repeat small subprocess and parsing
  shapes.
* `lzp_apb` takes separate crossing resets that now equal its own resets.
* STATUS bit 0 reads unknown in a four-state run when `presetn` is shorter
  than a `pclk` edge (not a control output).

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
command, which is the project's sign-off. `make place-picture` also needs
ImageMagick's `convert`.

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
