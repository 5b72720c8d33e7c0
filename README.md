# Bhujia-LZP

Bhujia-LZP is the cost-optimal LZ77 parser of the compression accelerator's
16 parsers. It takes raw bytes and hash-chain candidates from its match
finder, prices every path through each 4 KiB segment by forward shortest-path
pricing, and sends the cheapest path to the entropy coder as sequences. It is
one flat block in ASAP7 with twelve SRAM macros, scan, memory BIST and an
IEEE 1149.1 TAP. The chip can take three releases of it, all in release 1.0's
outline and with every pin where release 1.0 has it: release 1.1 at 850 MHz,
release 1.2, the same part with its registers clock-gated for less power, and
release 2.0, a part of its own at 1 GHz.

![Release 1.2's final layout: outline, macros, cell density and pins](doc/layout-1.2.png)

The picture is release 1.2's final layout, drawn by `make lp-picture`
(`doc/layout-1.1.png` and `doc/layout-2.0.png` for the others). The routed
layouts of each release are in `runs/`.

## Targets and results

| target | limit | 1.1 | 1.2 | 2.0 |
|---|---|---|---|---|
| core clock `clk`, slow corner (SS, 0.63 V, 100 C) | 1.176 ns (2.0: 1.000 ns) | 1.176 ns | 1.176 ns | 1.000 ns |
| setup slack, slow corner, func and bist | no negative slack | +64.6 ps | +64.3 ps | +17.0 ps |
| hold slack, fast corner, every mode | 8 ps uncertainty | +13.4 ps | +8.5 ps | +11.7 ps |
| timing checks, every mode and corner | no negative slack | 96 of 96 | 96 of 96 | 96 of 96 |
| die area, outline | 48,500 um2, release 1.0's | 48,389 um2 | 48,389 um2 | 48,389 um2 |
| pins | release 1.0's | all 411 | all 411 | all 411 |
| global route after repair | no overflow | none | none | none |
| `clk` insertion, slow corner | 350 ps | 249.3 ps | 297.9 ps | 239.1 ps |
| `clk` skew, slow corner | 80 ps | 27.4 ps | 34.8 ps | 15.9 ps |
| power on the workload, typical corner | 60.0 mW for 1.2 | 65.2 mW | 56.31 mW | 77.0 mW |
| standard-cell power (registers, clock gates, clock tree, other logic) | 14.5 mW for 1.2 | not measured | 11.08 mW | not measured |
| static IR drop at workload power | 2.4% | 1.55% | 1.48% | 1.81% |
| throughput, sustained workload | 3.35 cycles per byte (1.1: 4.0) | 3.28 | 3.28 | 3.28 |
| throughput, back-to-back 4 KiB frames | 3.16 cycles per byte (1.1: 4.0) | 3.10 | 3.10 | 3.10 |
| same outputs as 1.1 on every cycle | every case | | PASS, 10 cases | |
| SLVT share | 35% of instances | 5.60% | 5.64% | 10.41% |
| cells (placed), synthesized | about 65,000 synthesized | 74,282, 65,294 | 77,304, 65,343 | 75,387, 64,727 |
| spare cells | about 1%, within about 50 um | 720 in 36 groups, 50.0 um | 720 in 36 groups, 49.0 um | 720 in 36 groups, 48.4 um |
| scan shift, at-speed capture, BIST through the TAP on the routed netlist | pass | PASS | PASS | PASS |
| metal-only change of two identification bits | every other cell and wire kept | PASS | PASS | PASS |
| coverage, lines and branches | 90% | 97.8%, 96.7% | 97.5%, 95.6% | 97.8%, 96.7% |
| mutants caught, all and control | 85% of 30, 70% of 20 | 26, 17 | 25 (open), 17 | 26, 17 |
| DRC, LVS, routing | clean | clean | clean | clean |
| IDCODE, APB ID | | `0x14C5A001`, `0x4C5A0101` | `0x24C5A001`, `0x4C5A0102` | `0x04C5B001`, `0x4C5A0200` |

The sustained workload is one 40,960-byte frame of generated text (words,
numbers, repeated records, byte runs and a few random bytes) with the
candidates of a hash-chain match finder of depth 32 and offsets and lengths
up to 4,095, at `BLOCK_SEGMENTS` 4, with every input at full rate and the
output always ready. The back-to-back run is eight 4,096-byte frames of such
text, each sent right after the one before, at `BLOCK_SEGMENTS` 32. Both are
counted from the first byte taken to the last sequence sent, in the
testbench's `workload` and `frames4k` cases (`model/gen_cases.py`).

Every column comes from its release's layout of the repaired RTL and its
record run, `make eco-signoff`, `make lp-signoff` and `make grade-signoff`
with `SIGNOFF_ARGS=--record` at commit `d949ef4`, which also ran every own
check of the release on the same layout (`runs/repair-2.rst`; the layouts
and the clock tree figures are those of `runs/repair-1.rst`). Both
throughput runs start 2,000 `clk` cycles after the core reset and take
134,312 and 101,437 cycles. The standard-cell power is `make lp-cell-power`
on release 1.2's run, and the same-outputs row is `make lockstep`.

## Status

**Release 1.0 is signed off** under the release bars at commit `adb9177`,
and its RTL and layout are unchanged (`doc/release.rst`). Its bench has
since gained the `literal_codes` case, which its `apb` run parses
(Bhujia-LZP design review, DR-50).

**Releases 1.1, 1.2 and 2.0 carry the repairs of seven RTL faults** found
after their first hand-off (Bhujia-LZP design review, DR-40 to DR-46), and
capture their scan patterns at speed by launch on capture (DR-47). Each was
laid out again from the repaired RTL, and release 1.1 is now a new layout in
place of its earlier ECO on release 1.0's database. Their record runs at
commit `d949ef4` ended in **SIGNOFF PASS** for release 1.1 and release 2.0
(30 passed each), with every own check passed. Their release runs, `make
eco-release` and `make grade-release` with `SIGNOFF_ARGS=--release` on clean
clones of commit `fc090db`, rebuilt each layout and ended in **SIGNOFF
PASS** (31 passed each, the record included) with the same figures and every
own check passed: **releases 1.1 and 2.0 are signed off** under the release
bars.
Release 1.2 is open on one check only: its bench catches 25 of 30 mutants
of its draw, under the 85% bar. Its other 29 checks and every own check
passed. Each of the five survivors, written into a copy of the RTL, matched
the unmutated RTL on every output in every cycle of the lockstep cases, and
the release notes give for each the reason that it changes no output.

Open items:

* Release 1.2's mutant draw: 25 of 30 caught. The five survivors changed
  no output in lockstep, and by the reasons in the release notes none can;
  sign-off's prover left each undecided, so the bar stays unmet. The row
  stands in `signoff/pending`.
* Release 1.2 has no release run: with its pending row it cannot pass the
  release bars, and it is not signed off.
* Every figure that involves the SRAMs rests on the fakeram views, which have
  one typical Liberty corner and no layout. Macro power counts a disabled
  cycle like an enabled one, so release 1.2 leaves the macros' clocks
  ungated, and its saving is all in the standard cells.
* Fast-corner hold slack is +8.5 ps in release 1.2, above the 8 ps
  uncertainty but small. Release 2.0's setup slack at the slow corner is
  +17.0 ps.

Known weaknesses, with the mutants that survive the bench and why no test
catches them, are listed in the release notes (Bhujia-LZP releases, Known
weaknesses).

## Building

You need the tools that `tools/README.rst` lists (synthesis, place and route,
simulation and equivalence), OpenROAD-flow-scripts with its ASAP7 platform at
`$FLOW_HOME`, OpenROAD, Verilator, Python 3, and the machine's `signoff`
command, which is the project's sign-off. `make picture` also needs
ImageMagick's `convert`.

| command | what it does |
|---|---|
| `make test` | the CI test: the model's self-test, sign-off of release 1.0's RTL and bench with coverage and mutants, the flow through global placement with its checks, equivalence, early sign-off, the Vt share and four-state check, the benches and four-state checks of releases 1.1, 2.0 and 1.2, and the lockstep run of 1.1 against 1.2 |
| `make gds`, `make views`, `make handoff` | release 1.0's layout, its views, and their copy into `views/` |
| `make eco-gds`, `make eco-views`, `make eco-handoff` | release 1.1 in `build/eco/`, its views, and their copy into `views/1.1/` |
| `make lp-gds`, `make lp-views`, `make lp-handoff` | release 1.2 in `build/lp/`, its views, and their copy into `views/1.2/` |
| `make grade-gds`, `make grade-views`, `make grade-handoff` | release 2.0 in `build/grade/`, its views, and their copy into `views/2.0/` |
| `make eco-signoff`, `make lp-signoff`, `make grade-signoff` | a release's sign-off and every own check on its layout |
| `make lockstep` | release 1.1's and 1.2's RTL side by side on every case, every output compared on every cycle |
| `make lp-cell-power` | release 1.2's standard-cell power from its sign-off's power check |
| `make ungated-cts`, `make trial-power` | release 1.2's trial: release 1.1's RTL with version 2 through the clock tree, and its power by register group |
| `make signoff` | a clean rebuild and sign-off of every release: `make signoff-10` (1.0), then `make eco-release` (1.1), `make grade-release` (2.0) and `make lp-release` (1.2) |
| `make eco-NAME`, `make lp-NAME`, `make grade-NAME` | any other target of the release on the patched build, such as `make lp-check-views` |

`make signoff` runs four parts, each from a clean build folder, which share
no build folder, so a release run may be split across clean checkouts of the
same commit, one part each (`make signoff-10`, `make eco-release`, `make
grade-release`, `make lp-release`, each with `SIGNOFF_ARGS=--release`), and
recorded together. A patched release's layout takes about 12 minutes on 8
cores, and the three record runs of `runs/repair-1.rst`, side by side at 5
cores each, took about an hour each with their own checks. The release runs
of releases 1.1 and 2.0 (`runs/repair-2.rst`), side by side at 5 cores each,
took about 105 minutes each from an empty build folder.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the parse, cost model, units, schedule, sizes, clocks, resets, test and floorplan |
| `doc/interface.rst` | ports, APB registers, TAP, resets and what is seen at them |
| `doc/integration.rst` | the chip team's guide: views, pins, clocks, power, resets, test and BIST, each release's differences, and what rests on estimates |
| `doc/release.rst` | each release: what it changed and kept, how it is built, its release run, and the known weaknesses |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `doc/generated/` | scan chain, BIST, pin and spare descriptions written from each layout (`1.1/`, `1.2/` and `2.0/` for those releases) |
| `views/`, `views/1.1/`, `views/1.2/`, `views/2.0/` | each release's abstract, functional timing models and, in `modes/`, the test modes' models |
| `eco/`, `lp/`, `grade/` | releases 1.1, 1.2 and 2.0: patches, constraints, layout hooks and make rules; `eco/database_eco.mk` and its stage scripts are release 1.1's earlier ECO on release 1.0's database, outside the build, and run at commit `cdf4e95` |
| `runs/` | the run table (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`) and a record of each run that decided something |
| `tools/README.rst` | the tools that run each step, with their versions |
