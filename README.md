# Bhujia-LZP

Bhujia-LZP is the cost-optimal LZ77 parser of the compression accelerator's
16 parsers. It takes raw bytes and hash-chain candidates from its match
finder, prices every path through each 4 KiB segment by forward shortest-path
pricing, and sends the cheapest path to the entropy coder as sequences. It is
one flat block in ASAP7 at 850 MHz with twelve SRAM macros, scan, memory BIST
and an IEEE 1149.1 TAP.

![Final layout: outline, macros, cell density and pins](doc/layout.png)

The picture shows the final layout without its wires, drawn by `make
picture`. The routed layout is in `runs/signoff-5-routed.png`.

**Status: signed off.** Sign-off 5 (`make signoff`, `runs/signoff-5.rst`)
rebuilt the layout from a clean checkout with the fixed outline and a global
route without overflow, and ended in SIGNOFF PASS with 30 checks passed and
every own check passed.

**Release 1.0 is commit `adb9177`**, the hand-off of that layout with its
views (`doc/release.rst`). Its release run (`make signoff
SIGNOFF_ARGS=--release` from a clean checkout, `runs/release-1.0.rst`) ended
in SIGNOFF PASS under the release bars, with nothing open, the figures equal
to `runs/signoff.csv`, all seven planted faults caught and every own check
passed. Closed: the outline, the global route, the capture of both clock
domains and its test, the views and the integration guide. Open: the figures
that rest on the fakeram views, and the weaknesses below.

## Targets and results

Figures come from the final layout of sign-off 5 (`make signoff
SIGNOFF_ARGS=--record` at commit `16a1804`, `runs/signoff-5.rst`)
unless the run column names another. Run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C) | 1.176 ns | setup slack +61.4 ps (+284.4 typical, +349.8 fast) in func, capture and bist | signoff-5 |
| hold, every corner | 8 ps uncertainty | hold slack +32.3 / +23.1 / +12.0 ps (SS / TT / FF), every mode | signoff-5 |
| timing checks in every mode and corner | no negative slack | 96 of 96 items pass | signoff-5 |
| die area (goal) | 48,500 um2 | 48,389 um2: core 278.7 x 170.1 um, die 280.9 x 172.3 um | signoff-5 |
| outline | about 1.6:1 at 52% | 1.64:1, 52.0% at the start | `make check` |
| global route | no overflow | 3 edges over after the first route, none after the repair | `runs/closure-route.rst` |
| core clock insertion delay | 350 ps | 260.8 ps slow, 207.5 typical, 180.6 fast | `make check-clocks` |
| core clock skew | 80 ps | 47.9 ps slow, 40.2 typical, 36.7 fast | `make check-clocks` |
| timing models against flat timing | 5 ps a port | within 1.7 ps on every data port at each corner | `make check-views` |
| SLVT share | 35% of instances | 6.02% | `scripts/check_vt.py` on the final DEF |
| internal chains | within two flops | 16 chains of 626 to 627 flops, boundary chain of 357, 8 lockup latches | `make check` |
| scan shift through all 17 chains | pattern returns | PASS | `make scan-sim` |
| capture of all 17 chains, clk then pclk | no unknown bit, constants and faults seen | PASS, 8 scenarios of 128 patterns | `make capture-sim` |
| BIST on the routed netlist through the TAP | no fail, a planted fault found | PASS | `make bist-sim` |
| no unknown control output after reset | none | PASS, 18,842 checks in each of 2 runs | `make xcheck` |
| static IR drop at workload power | 2.4% | 1.55% (VDD), 10.9 mV | signoff-5 (fakeram power is an estimate) |
| DRC, LVS, routing | clean | 0 DRC, LVS pass, 0 router violations | signoff-5 |
| throughput, sustained workload | 4.0 cycles per byte | 3.28 | bench `test=workload` |
| throughput, back-to-back 4 KiB frames | 4.0 cycles per byte | 3.10 | bench `test=frames4k` |
| coverage | 90% lines and branches | 97.7% lines, 96.5% branches | signoff-5 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | signoff-5 |
| synthesized cells | about 65,000 | 64,613 (65,240 at RTL freeze) at `LANES = 2` | signoff-5 |
| power on the workload | | 66.3 mW (macros at their Liberty typical, an estimate) | signoff-5 |

The block's first size estimate of about 50,000 cells was corrected to about
65,000, since `LANES = 2` is the smallest lane count and meets the
throughput (Bhujia-LZP specification, Sizes and margins).

The RTL was last changed at commit `3853d0e`, which makes the APB input
flops capture ones in internal test, as every other input boundary flop does.
A later RTL change needs a reason from a report, a review or a failing test.

## Open items

* Figures that involve the SRAMs rest on the fakeram views, which have one
  typical Liberty corner (with a 10% derate) and no layout, and are
  estimates.
* Fast-corner hold margin is 12.0 ps, above the 8 ps uncertainty but small.
* Nothing is listed in `signoff/pending`.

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

* Production test. The capture simulation runs without delays, so its clk
  step checks logic, not timing. Its fault on the `apb_prdata` multiplexer
  is seen in 22 of 128 random patterns, so another seed or chain order could
  miss it. No test mode times external test: capture mode holds
  `test_intest` high, so the input ports' paths in external test are not
  timed.
* Timing models. They are written for the functional mode only. The shift,
  capture and bist constraints of the views were read back once but not
  compared with flat timing. At `rst_n` the model reads 149 to 217 ps more
  slack than flat timing, because it folds the reset synchronizer's clock
  insertion into a setup arc, so a reset budget must not be taken from it.
  Constraints that name the block's own cells, such as the bound from
  `trst_n`, cannot be applied at a top.
* Abstract. It blocks M8 and M9 over the whole die and gives the supplies as
  the M9 straps, so the chip reaches them only from bumps above the block.
* Extraction. The three SPEF files come from one set of extraction rules,
  so the corners differ only in their cell libraries.
* Global route. The route clears with little room: the first route leaves 3
  edges one track over, and only the routes after the repair leave none. A
  change to the netlist or floorplan gives a new placement and may bring a
  few edges back. A region adjustment meant to give the cell-free channels
  their full capacity left 111 edges over after the repair, and is not used.
* Repair. After the tree, the hold repair's last row once read +15.0 ps where
  the estimate after legalizing read -30.9 ps, so a second hold round runs
  whenever the estimate still misses.
* Resets. The shortest assertions in the interface description are four-state
  figures. The one for `trst_n` cannot be shown in simulation, since the TAP
  sees a falling edge at time zero.
* Code. The five single-port SRAM wrappers repeat one body with other
  widths, the Python runners in `tests/` and the DEF readers in `scripts/`
  repeat small subprocess and parsing shapes, and `lzp_apb` takes separate
  crossing resets that now equal its own resets.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the parse, cost model, units, schedule, sizes, clocks, resets, test and floorplan |
| `doc/interface.rst` | ports, APB registers, TAP, resets and what is seen at them |
| `doc/integration.rst` | the chip team's guide: views, pins, clocks, power, resets, test and BIST, and what rests on estimates |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `doc/release.rst` | release 1.0: its commit, verdict, views and known limitations |
| `doc/generated/` | scan chain, BIST and pin descriptions, written from the layout and the abstract |
| `views/` | the abstract and the timing models that integration takes, written by `make views` |
| `runs/` | the run table (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`) and a record of each run that decided something |
| `tools/README.rst` | the tools that run each step, with their versions |

## Building

You need the tools that `tools/README.rst` lists (synthesis, place and route,
simulation and equivalence), OpenROAD-flow-scripts with its ASAP7 platform at
`$FLOW_HOME`, OpenROAD, Verilator, Python 3, and the machine's `signoff`
command, which is the project's sign-off. `make picture` and `make
place-picture` also need ImageMagick's `convert`.

| command | what it does |
|---|---|
| `make test` | the test command of CI: the model's self-test; sign-off of lock, design, bench, coverage and mutants; the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, floorplan and scan targets); equivalence of that netlist with the RTL; early sign-off of the placed design; the Vt share and the four-state check |
| `make gds` | the whole layout to the final GDS and DEF in `build/flow/` |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner and the SDC of each mode |
| `make handoff` | copies the abstract and the timing models into `views/` |
| `make check-views` | clock insertion of `clk`, `pclk` and `tck` at each corner, with the limits on `clk`; the abstract read back in the router; each timing model at a top; each model against flat timing |
| `make capture-paths` | capture-mode slack between `clk` and `pclk` flops at each corner |
| `make gate-checks` | scan shift, capture and BIST through the TAP on the routed netlist, and the four-state check of the RTL |
| `make signoff` | a clean rebuild to GDS and views, the whole sign-off and every check above |
| `make picture` | the README picture and the routed picture in `runs/` |

`python3 model/gen_cases.py` regenerates the test vectors in `tests/cases/`
from the reference model (`model/`). `python3 scripts/pin_table.py LEF
doc/generated/pins.rst` writes the pin table from the abstract.
