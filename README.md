# Bhujia-LZP

Bhujia-LZP is the cost-optimal LZ77 parser of the compression accelerator's
16 parsers. It takes raw bytes and hash-chain candidates from its match
finder, prices every path through each 4 KiB segment by forward shortest-path
pricing, and sends the cheapest path to the entropy coder as sequences. It is
one flat block in ASAP7 at 850 MHz with twelve SRAM macros, scan, memory BIST
and an IEEE 1149.1 TAP. Release 2.0 is the same block as a part of its own
at 1 GHz, in release 1.0's outline and pins.

![Final layout: outline, macros, cell density and pins](doc/layout.png)

The picture shows the final layout of release 1.1 without its wires, drawn
by `make eco-picture`: the placement of release 1.0, with the changed logic
and the 37 groups of spare cells (blue) that the ECO added. The routed layout
is in `runs/eco-1-routed.png`.

![Release 2.0's final layout: outline, macros, cell density and pins](doc/layout-2.0.png)

The second picture is release 2.0's final layout, drawn by `make
grade-picture` from the layout of its sign-off: the western back-pointer strip
`bp0` stands in the middle of the core's height, and the 36 spare groups
(blue) were placed by the flow with the logic. The routed layout is in
`runs/grade-routed.png`, and its placement beside release 1.0's in
`runs/grade-1-placement.png` and `runs/release-1.0-placement.png`.

**Status: signed off.** Release 1.1 is a functional ECO on the routed layout
of release 1.0 (`doc/release.rst`): it fixes the configuration handshake and
the reset order, makes the identification fields programmable in metal, adds
spare cells, times external test and models the test modes. `make signoff`
rebuilds release 1.0 from a clean checkout, signs it off, then applies the ECO
and signs that off under its own configuration (`signoff/bhujia_lzp_eco.toml`),
with a frozen table that holds the pins, outline, placement and clock tree of
1.0, and then rebuilds and signs off release 2.0 (`make signoff-1x` does the
first two alone). The ECO's bring-up, with the failures that its sign-off found and their
fixes, is in `runs/eco-1.rst`.

**Release 1.1 is commit `a311ee8`.** Its release run (`make signoff
SIGNOFF_ARGS=--release` on a clean checkout of that commit,
`runs/release-1.1.rst`) ended in SIGNOFF PASS under the release bars for
both release 1.0 (31 checks passed) and release 1.1 (32 checks passed,
frozen, rebuilt views, goals, planted faults and record included), and every
own check passed on both layouts. An earlier release run, on commit
`c86bc6c`, missed one figure of the record, which was then renewed; the run
record gives both.

**Release 1.0 is commit `adb9177`**, whose release run (`runs/release-1.0.rst`)
ended in SIGNOFF PASS under the release bars. Its views stay in `views/`.

**Release 2.0, the 1 GHz grade, is commit `3d788d0`.** It is release 1.1's
function as a part of its own (IDCODE `0x04C5B001`, APB ID `0x4C5A0200`) in
a new layout from RTL, with `clk` at 1.000 ns at the slow corner, in release
1.0's outline and with every pin where release 1.0 has it. Release 1.1's RTL
met 1.000 ns after the layout's repairs, so the grade needed no RTL change
for timing. Its release run (`runs/release-2.0.rst`: `make grade-release
SIGNOFF_ARGS=--release` on a clean checkout of `3d788d0`, and `make
signoff-1x SIGNOFF_ARGS=--release` on a clean checkout of `71ef00d`, which
differs only in the grade's test patch, records and documents) ended in
SIGNOFF PASS under the release bars for release 2.0 (`bhujia_lzp_1g`, 31
checks passed, ten planted faults and the record included), release 1.0 (31)
and release 1.1 (32), and every own check passed on all three layouts. The
trial and the closure runs are in `runs/grade-trial.rst` and
`runs/grade-1.rst`, the record run in `runs/grade-signoff-1.rst`; its
figures are in the section
[Release 2.0, the 1 GHz grade](#release-20-the-1-ghz-grade).

## Targets and results of release 1.1

Figures come from the final layout of release 1.1 and the sign-off in its
release run (`runs/release-1.1.rst`, named release-1.1 below: the signed-off
run on `a311ee8`, whose figures equal those of the first release run on
`c86bc6c`) unless the run column names another. The whole run of
`runs/eco-1.rst` was on an earlier layout of the ECO, with slightly other
figures. Release 1.0's figures are in `runs/signoff-5.rst`. Run records are
in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C) | 1.176 ns | setup slack +61.4 ps (+284.6 typical, +349.7 fast) in func and bist, +61.4 / +371.1 / +422.2 ps in capture | release-1.1 |
| hold, every corner | 8 ps uncertainty | hold slack +28.6 / +20.4 / +11.9 ps (SS / TT / FF), every mode | release-1.1 |
| timing checks in every mode and corner | no negative slack | 96 of 96 items pass | release-1.1 |
| frozen against release 1.0 | pins, outline, placement, clock tree | kept; 947 cells added, 67 removed, 0 moved or resized, 613 nets rerouted | release-1.1 |
| die area (goal) | 48,500 um2 | 48,389 um2: core 278.7 x 170.1 um, die 280.9 x 172.3 um | release-1.1 |
| outline | about 1.6:1 at 52% | 1.64:1, 52.0% at the start | `make check` |
| global route | no overflow | 3 edges over after the first route, none after the repair | `runs/closure-route.rst` |
| core clock insertion delay | 350 ps | 260.8 ps slow, 207.5 typical, 180.6 fast | `make check-clocks` |
| core clock skew | 80 ps | 47.7 ps slow, 40.0 typical, 36.5 fast | `make check-clocks` |
| timing models against flat timing | 5 ps a port | within 1.7 ps on every data port at each corner, in func, shift, capture and external test | `make check-views`, `make check-modes` |
| external test, ports to boundary flops | no negative slack | 360 paths a side, setup +151.3 ps (slow), hold +13.4 ps (fast) | `make extest-paths` |
| spare cells | about 1% of the cells | 740 in 37 groups, 1.01%, each logic cell within 48.5 um of a group | `make spares` |
| metal-only change on the layout | every cell and other wire kept | two identification bits moved, 0 other nets changed | `make eco-metal-trial` |
| SLVT share | 35% of instances | 5.94% | `scripts/check_vt.py` on the final DEF |
| internal chains | within two flops | 16 chains of 626 to 627 flops, boundary chain of 357, 8 lockup latches | `make check` |
| scan shift through all 17 chains | pattern returns | PASS | `make scan-sim` |
| capture of all 17 chains, clk then pclk | no unknown bit, constants and faults seen | PASS, 8 scenarios of 128 patterns | `make capture-sim` |
| BIST on the routed netlist through the TAP | no fail, a planted fault found | PASS | `make bist-sim` |
| no unknown control output after reset, resets in either order | none | PASS in 3 runs (the last releases `rst_n` before `pclk` starts) | `make eco-xcheck` |
| static IR drop at workload power | 2.4% | 1.55% (VSS), 10.9 mV | release-1.1 (fakeram power is an estimate) |
| DRC, LVS, routing | clean | 0 DRC, LVS pass, 0 router violations | release-1.1 |
| throughput, sustained workload | 4.0 cycles per byte | 3.28 | bench `test=workload` |
| throughput, back-to-back 4 KiB frames | 4.0 cycles per byte | 3.10 | bench `test=frames4k` |
| coverage | 90% lines and branches | 97.8% lines, 96.7% branches | release-1.1 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | release-1.1 |
| synthesized cells | about 65,000 | 65,642 (64,613 in release 1.0) at `LANES = 2` | release-1.1 |
| power on the workload | | 66.4 mW (macros at their Liberty typical, an estimate) | release-1.1 |

The block's first size estimate of about 50,000 cells was corrected to about
65,000, since `LANES = 2` is the smallest lane count and meets the
throughput (Bhujia-LZP specification, Sizes and margins).

The RTL of release 1.0 was last changed at commit `3853d0e`. Release 1.1
changes it only through `eco/rtl.patch`, each change with a row in the design
review (Bhujia-LZP design review, Release 1.1).

## Release 2.0, the 1 GHz grade

The grade is built in `build/grade/` from a copy of the sources with the
ECO's patches and then its own (`grade/rtl.patch`: the identification codes
and the design description's 1.000 ns; `grade/tests.patch`: the bench's
expected codes and the gate-level benches' 1.000 ns clock), with its own
constraints per mode (`grade/sdc/`) and layout hooks (`grade/`). Its views
are in `views/2.0/` and its chain, BIST, pin and spare descriptions in
`doc/generated/2.0/`. What changed against release 1.1, and why, is in the
release notes (Bhujia-LZP releases, Release 2.0).

Figures are from the grade's sign-off on its final layout
(`runs/grade-signoff-1.rst`, named grade-signoff-1 below), the same layout as
closure run 11 (`runs/grade-1.rst`), unless the run column names another.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 1.000 ns | setup slack +14.2 ps (+131.5 typical, +191.8 fast) in func and bist, +50.2 / +193.7 / +241.9 ps in capture | grade-signoff-1 |
| hold, every corner | 8 ps uncertainty | +33.8 / +22.5 / +12.0 ps (SS / TT / FF) in func and bist, +13.5 ps fast in capture and shift | grade-signoff-1 |
| timing checks in every mode and corner | no negative slack | 96 of 96 items pass | grade-signoff-1 |
| starting utilization in release 1.0's outline | 56% | 52.16% (24,733.8 um2 of cells and macros) | `make grade-check` |
| pins | release 1.0's | all 411 signal pins where release 1.0's abstract has them | `scripts/compare_pins.py` in `make grade-signoff` |
| global route | no overflow | none at the first route or after the repair | `runs/grade-1.rst` (run 11) |
| core clock insertion delay | 350 ps | 249.3 ps slow, 198.7 typical, 172.6 fast | `make grade-check-clocks` |
| core clock skew | 80 ps | 35.3 ps slow, 31.0 typical, 28.5 fast | `make grade-check-clocks` |
| timing models against flat timing | 5 ps a port | within 1.0 ps on every data port at each corner, in func, shift, capture and external test | `make grade-check-views`, `grade-check-mode-arcs` |
| external test, ports to boundary flops | no negative slack | setup +15.9 ps (slow), hold +14.2 ps (fast) | `make grade-extest-paths` |
| capture paths between `clk` and `pclk` | no negative slack | `clk` to `clk` +43.3 ps setup (slow), +14.0 ps hold (fast) | `make grade-capture-paths` |
| scan shift, capture, BIST through the TAP, four-state check | pass at 1.000 ns | PASS; BIST done read 21.68 us after the start | `make grade-gate-checks` at `fd4a198` |
| SLVT share | 35% of instances | 9.03% of 74,647 | `scripts/check_vt.py` |
| spare cells | about 1% | 720 in 36 groups, 1.00% of 72,147 standard cells; each logic cell within 82.1 um of a group (median 14.1 um) | `runs/grade-1.rst` |
| static IR drop at workload power | 2.4% | 1.82%, 12.8 mV | grade-signoff-1 (fakeram power is an estimate) |
| DRC, LVS, routing | clean | 0 DRC, LVS pass, 0 router violations | grade-signoff-1 |
| throughput, sustained workload at 1.000 ns | 3.35 cycles per byte | 3.28 | grade-signoff-1, bench `test=workload` |
| throughput, back-to-back 4 KiB frames at 1.000 ns | 3.16 cycles per byte | 3.10 | grade-signoff-1, bench `test=frames4k` |
| coverage | 90% lines and branches | 97.8% lines, 96.6% branches | grade-signoff-1 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 (release 1.1's seven survivors) | grade-signoff-1 |
| synthesized cells | 100,000 | 65,581 (release 1.1: 65,642) | grade-signoff-1 |
| cells, standard-cell area | | 74,647, 10,403.9 um2 | grade-signoff-1 |
| power on the workload | | 76.4 mW (66.4 mW in release 1.1; macros 53.0 mW, an estimate) | grade-signoff-1 |

The trial (`runs/grade-trial.rst`, commit `c9a7ffb`) synthesized release
1.1's RTL with the grade's codes at 1.000 ns to 65,593 cells and took it
through global route on the release floorplan: 52.1% at the start, 194
failing endpoints after placement with ideal clocks (window update 152, worst
-148.5 ps; repeat path 26, -102.7 ps; parser others 5; lanes 4; input 3;
ports 2; BIST 2; back-pointer, traceback and price builder none), 20 after
global route (all at `m_seq_tready`, -7.7 ps), 25 edges over at the first
route and 3 after the repair, and `clk` skew 102.1 ps. No path had a wire
share above 16% and every internal class closed after the repairs, so the
RTL and the schedule stayed release 1.1's; the layout changes that closed the
rest are in `runs/grade-1.rst`.

## Open items

* Figures that involve the SRAMs rest on the fakeram views, which have one
  typical Liberty corner (with a 10% derate) and no layout, and are
  estimates.
* Fast-corner hold margin is 11.9 ps in release 1.1 and 12.0 ps in release
  2.0, above the 8 ps uncertainty but small.
* Release 2.0's setup margin at the slow corner is 14.2 ps in sign-off
  (20.7 ps in the flow's own report), on macro timing that is an estimate.
* The metal-only trial (`make eco-metal-trial`) runs on release 1.1's layout
  only; no metal-only change was tried on the grade's layout, although it has
  the same identification pairs and spares.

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
  step checks logic, not timing. Its fault site on the `apb_prdata`
  multiplexer is seen in 82 of 128 random patterns on the layout of release
  1.1 (22 of 128 on 1.0), so another seed or chain order could miss it.
* Timing models. At `rst_n` the models read 149 to 217 ps more slack than
  flat timing, because they fold the reset synchronizer's clock insertion
  into a setup arc, so a reset budget must not be taken from them.
  Constraints that name the block's own cells, such as the bound from
  `trst_n` and the ECO's bounds on the handshake's resets, cannot be applied
  at a top. The bist mode has no model of its own, since its constraints
  equal the functional ones.
* Handshake test. With `clk` running, a STATUS bit 0 that reads low one
  `pclk` cycle early after `rst_n` cannot be seen in the parse output,
  because the core applies CTRL three `clk` cycles later, before a frame can
  start. The bench catches that fault only by reading STATUS while `clk` is
  stopped (`handshake_status_phases`).
* Spare flops. They hang on the nearest `clk` leaves of the kept tree, whose
  nets were rerouted. Hold at the slow corner fell from +32.3 to +28.6 ps.
* Abstract. It blocks M8 and M9 over the whole die and gives the supplies as
  the M9 straps, so the chip reaches them only from bumps above the block.
* Extraction. The three SPEF files come from one set of extraction rules,
  so the corners differ only in their cell libraries.
* Global route. The route clears with little room: the first route leaves 3
  edges one track over, and only the routes after the repair leave none. A
  change to the netlist or floorplan gives a new placement and may bring a
  few edges back. A region adjustment meant to give the cell-free channels
  their full capacity left 111 edges over after the repair, and is not used.
* Identification cells. The ECO's spare stage only warns when it finds
  other than the 15 identification tie cells that the design has, so a
  synthesis that folded one into a constant would leave that bit without a
  partner for a metal-only change, with no failing check (the bench still
  reads the right codes). The release run found 15 and placed 15 partners;
  the metal-only trial re-ties two of them.
* Repair. After the tree, the hold repair's last row once read +15.0 ps where
  the estimate after legalizing read -30.9 ps, so a second hold round runs
  whenever the estimate still misses.
* Resets. The shortest assertions in the interface description are four-state
  figures. The one for `trst_n` cannot be shown in simulation, since the TAP
  sees a falling edge at time zero.
* Grade spares. The flow places the grade's 720 spares with the logic; the
  farthest logic cell is 82.1 um from a group (release 1.1: 48.5 um), though
  95% lie within 28.4 um.
* Grade closure runs. Closure runs 4 to 11 ran with the mode checks' trial
  switch, which turns a failing mode check into a note. The sign-off build of
  the grade ran without it and was byte-identical to run 11.
* Grade pins. Keeping release 1.0's pins puts the APB logic back west of the
  western back-pointer strip, so the grade's placement is spread further than
  release 1.0's (density addon 0.30 in place of 0.20) to clear the route there.
* Grade views. The headers of the grade's generated views name `make views`,
  the release target that `make grade-views` runs on the grade's build.
* Tie outputs. In the grade's layout the repair leaves 40 tie-cell outputs
  that drive more pins than it allows, among them the dont_touch
  identification ties (the version bit 0 tie drives three pins). Every
  electrical check passes on them. Release 1.0's flow does not warn of it.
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
| `doc/release.rst` | releases 2.0, 1.1 and 1.0: what each changed and kept, how each is built, views and known limitations |
| `doc/generated/` | scan chain, BIST, pin and spare cell descriptions, written from the layout and the abstract (release 2.0's in `doc/generated/2.0/`) |
| `views/1.1/` | release 1.1's abstract, functional timing models and, in `modes/`, the test modes' models |
| `views/2.0/` | release 2.0's abstract, functional timing models and, in `modes/`, the test modes' models |
| `views/` | release 1.0's abstract and timing models, written by `make views` |
| `eco/` | the ECO: its RTL and test patches, its stages, constraints and checks |
| `grade/` | release 2.0: its RTL and test patches, constraints per mode, layout hooks and make rules |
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
| `make test` | the test command of CI: the model's self-test; sign-off of lock, design, bench, coverage and mutants; the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, floorplan and scan targets); equivalence of that netlist with the RTL; early sign-off of the placed design; the Vt share and the four-state check; the bench and four-state check of release 1.1; and sign-off of lock, design and bench, the back-to-back frames and the four-state check of release 2.0 on its patched sources |
| `make gds` | the whole layout to the final GDS and DEF in `build/flow/` |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner and the SDC of each mode |
| `make handoff` | copies the abstract and the timing models into `views/` |
| `make check-views` | clock insertion of `clk`, `pclk` and `tck` at each corner, with the limits on `clk`; the abstract read back in the router; each timing model at a top; each model against flat timing |
| `make capture-paths` | capture-mode slack between `clk` and `pclk` flops at each corner |
| `make gate-checks` | scan shift, capture and BIST through the TAP on the routed netlist, and the four-state check of the RTL |
| `make extest-paths`, `make check-modes` | external-test timing at each corner, and the test modes' models against flat timing |
| `make eco-gds`, `make eco-views` | release 1.1: the ECO's stages on release 1.0's database, then its views in `build/eco/views/` |
| `make eco-handoff` | copies release 1.1's abstract and models into `views/1.1/` |
| `make eco-signoff` | the ECO's sign-off and every own check on its layout, the metal-only trial included |
| `make signoff-1x` | a clean rebuild of release 1.0 to GDS and views, its sign-off and checks, then the same for release 1.1 |
| `make grade-gds`, `make grade-views` | release 2.0: the grade's layout in `build/grade/` from its patched sources, then its views in `build/grade/views/` |
| `make grade-handoff`, `make grade-descriptions` | copy the grade's abstract and models into `views/2.0/`, and its chain, BIST, pin and spare descriptions into `doc/generated/2.0/` |
| `make grade-signoff` | the grade's sign-off (`signoff/bhujia_lzp_1g.toml`) and every own check on its layout |
| `make grade-release` | a clean rebuild of the grade, then `make grade-signoff` |
| `make grade-NAME` | any other target above on the grade's build, such as `make grade-check-views` |
| `make signoff` | `make signoff-1x`, then `make grade-release`: all three releases from a clean build |
| `make picture` | the README picture and the routed picture in `runs/` |

`python3 model/gen_cases.py` regenerates the test vectors in `tests/cases/`
from the reference model (`model/`). `python3 scripts/pin_table.py LEF
doc/generated/pins.rst` writes the pin table from the abstract.
