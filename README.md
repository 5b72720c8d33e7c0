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

The picture is release 1.2's final layout, drawn by `make lp-picture`. The
routed layouts of each release are in `runs/`.

## Targets and results

| target | limit | 1.1 | 1.2 | 2.0 |
|---|---|---|---|---|
| core clock `clk`, slow corner (SS, 0.63 V, 100 C) | 1.176 ns (2.0: 1.000 ns) | 1.176 ns | 1.176 ns | 1.000 ns |
| setup slack, slow corner, func and bist | no negative slack | +61.4 ps | +58.8 ps | +14.2 ps |
| hold slack, fast corner, every mode | 8 ps uncertainty | +11.9 ps | +8.8 ps | +12.0 ps |
| timing checks, every mode and corner | no negative slack | 96 of 96 | 96 of 96 | 96 of 96 |
| die area, outline | 48,500 um2, release 1.0's | 48,389 um2 | 48,389 um2 | 48,389 um2 |
| pins | release 1.0's | kept | all 411 | all 411 |
| global route after repair | no overflow | none | none | none |
| `clk` insertion, slow corner | 350 ps | 260.8 ps | 274.4 ps | 249.3 ps |
| `clk` skew, slow corner | 80 ps | 47.7 ps | 29.0 ps | 35.3 ps |
| power on the workload, typical corner | 60.0 mW for 1.2 | 66.4 mW | 55.96 mW | 76.4 mW |
| standard-cell power (registers, clock gates, clock tree, other logic) | 14.5 mW for 1.2 | not measured | 10.73 mW | 23.43 mW |
| static IR drop at workload power | 2.4% | 1.55% | 1.46% | 1.82% |
| throughput, sustained workload | 3.35 cycles per byte (1.1: 4.0) | 3.28 | 3.28 | 3.28 |
| throughput, back-to-back 4 KiB frames | 3.16 cycles per byte (1.1: 4.0) | 3.10 | 3.10 | 3.10 |
| same outputs as 1.1 on every cycle | every case | | PASS, 8 cases | |
| SLVT share | 35% of instances | 5.94% | 5.56% | 9.03% |
| cells (placed), synthesized | about 65,000 synthesized | 73,085, 65,642 | 76,395, 65,717 | 74,647, 65,581 |
| spare cells | about 1%, within about 50 um | 740 in 37 groups, 48.5 um | 720 in 36 groups, 49.5 um | 720 in 36 groups, 82.1 um |
| scan shift, capture, BIST through the TAP on the routed netlist | pass | PASS | PASS | PASS |
| metal-only change of two identification bits | every other cell and wire kept | PASS | PASS | PASS |
| coverage, lines and branches | 90% | 97.8%, 96.7% | 97.5%, 95.6% | 97.8%, 96.6% |
| mutants caught, all and control | 85% of 30, 70% of 20 | 26, 17 | 24 (open), 16 | 26, 17 |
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

Each column comes from its release's own sign-off run on its final layout,
and from the project's own checks on the same layout:

* 1.1: the release run at commit `a311ee8` (`runs/release-1.1.rst`), and
  the clock and spare figures of the ECO's run record `runs/eco-1.rst`.
* 1.2: the record run at commit `6b19ac0` (`runs/lp-signoff-1.rst`). The
  same-outputs row is `make lockstep`, and the standard-cell power is `make
  lp-cell-power` on that run.
* 2.0: the record run `runs/grade-signoff-1.rst` and the release run at
  commit `3d788d0` (`runs/release-2.0.rst`). Its standard-cell power is `make lp-cell-power`'s
  script on a power check of its release layout, and its metal-only change
  `make grade-metal-trial` (`runs/lp-1.rst`). Its spare distance is the
  grade's run record's figure; `eco/spare_table.py`, which counts logic
  cells to the nearest group's centre, reads 47.6 um on the same layout.

## Status

**Releases 1.0, 1.1 and 2.0 are signed off**, each under the release bars:
release 1.0 at commit `adb9177`, 1.1 at `a311ee8` and 2.0 at `3d788d0`
(`doc/release.rst` gives their release runs).

**Release 1.2 is built and recorded, but not yet signed off.** It meets
both power targets: 55.96 mW on the workload (limit 60.0 mW) and 10.73 mW of
standard cells (limit 14.5 mW), against 65.53 and 20.30 mW for release 1.1's
RTL in the same flow (`runs/lp-trial.rst`). Its record run
(`runs/lp-signoff-1.rst`) passed 26 checks, every timing, power and layout
check among them, and failed four, which the open items below take up.

Open items:

* The RTL check: its reader cannot map the register arrays that release 1.2
  writes a row at a time under separate gated clocks. Declaring them packed
  mends that, but gives a new netlist, so it waits for the next layout.
* The mutant draw: 24 of 30 caught (at least 85%). Two survivors change only
  when a gated register is clocked, which the mutant check can neither see
  nor prove. They stand as a `tool:` row in `signoff/pending`, with planted
  faults that fail the bench on each through the RTL's gate checks.
* The scan outputs' budget outside shift is mended (`lp/sdc/`, sdc 40 of 40
  in a partial sign-off run on the same layout), and so are three planted
  faults that ran on sources made again in the run's copy or failed on the
  clock check (`scripts/check_clocks.tcl`); neither has run in a whole
  sign-off yet.
* No release run of release 1.2, and none of all four layouts at one commit
  (`make signoff SIGNOFF_ARGS=--release`).
* Every figure that involves the SRAMs rests on the fakeram views, which have
  one typical Liberty corner and no layout. Macro power counts a disabled
  cycle like an enabled one, so release 1.2 leaves the macros' clocks
  ungated, and its saving is all in the standard cells.
* Fast-corner hold slack is +8.8 ps in release 1.2 (+11.9 in 1.1, +12.0 in
  2.0), above the 8 ps uncertainty but small. Release 2.0's setup slack at
  the slow corner is +14.2 ps.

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
| `make eco-gds`, `make eco-views`, `make eco-handoff` | release 1.1: the ECO on release 1.0's database, its views, and their copy into `views/1.1/` |
| `make lp-gds`, `make lp-views`, `make lp-handoff` | release 1.2 in `build/lp/`, its views, and their copy into `views/1.2/` |
| `make grade-gds`, `make grade-views`, `make grade-handoff` | release 2.0 in `build/grade/`, its views, and their copy into `views/2.0/` |
| `make eco-signoff`, `make lp-signoff`, `make grade-signoff` | a release's sign-off and every own check on its layout |
| `make lockstep` | release 1.1's and 1.2's RTL side by side on every case, every output compared on every cycle |
| `make lp-cell-power` | release 1.2's standard-cell power from its sign-off's power check |
| `make ungated-cts`, `make trial-power` | release 1.2's trial: release 1.1's RTL with version 2 through the clock tree, and its power by register group |
| `make signoff` | a clean rebuild and sign-off of every release: `make signoff-1x` (1.0 and 1.1), then `make grade-release` (2.0) and `make lp-release` (1.2) |
| `make lp-NAME`, `make grade-NAME` | any other target of the release on the patched build, such as `make lp-check-views` |

`make signoff` takes about eight hours on 8 cores, by the parts' last runs:
4 hours 2 minutes for `signoff-1x` and 1 hour 59 minutes for
`grade-release` (`runs/release-2.0.rst`), and about 2 hours for
`lp-release`, whose layout takes 12 minutes and whose record run took 1 hour
21 minutes before three planted faults were added (`runs/lp-signoff-1.rst`). The three
parts share no build folder, so a release run may be split across clean
checkouts of the same commit, one part each (`make signoff-1x`, `make
grade-release`, `make lp-release`, each with `SIGNOFF_ARGS=--release`), and
recorded together.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the parse, cost model, units, schedule, sizes, clocks, resets, test and floorplan |
| `doc/interface.rst` | ports, APB registers, TAP, resets and what is seen at them |
| `doc/integration.rst` | the chip team's guide: views, pins, clocks, power, resets, test and BIST, each release's differences, and what rests on estimates |
| `doc/release.rst` | each release: what it changed and kept, how it is built, its release run, and the known weaknesses |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `doc/generated/` | scan chain, BIST, pin and spare descriptions written from each layout (`1.2/` and `2.0/` for those releases) |
| `views/`, `views/1.1/`, `views/1.2/`, `views/2.0/` | each release's abstract, functional timing models and, in `modes/`, the test modes' models |
| `eco/`, `lp/`, `grade/` | releases 1.1, 1.2 and 2.0: patches, constraints, layout hooks and make rules |
| `runs/` | the run table (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`) and a record of each run that decided something |
| `tools/README.rst` | the tools that run each step, with their versions |
