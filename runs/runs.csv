run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,cells
trial-1-placement,detailed placement,-157.9,-21866.0,,,,13428.1,54,105599
first_route,detailed route,22.6,0.0,15.0,315,0,14419.9,54,106999
m6_reserve,final,23.0,0.0,11.8,12,0,14416.3,54,106540
signoff-1,final,23.0,0.0,12.6,6,0,10160.7,54,73650
trial-2-placement,detailed placement,-69.7,-1259.4,,,,9294.5,52,
mode_repair,final,39.7,0.0,12.0,6,0,10042.7,54,73033
port_buffers,final,44.9,0.0,11.5,10,0,10043.4,54,72468
ir-grid,final,53.1,0.0,12.0,6,0,10313.6,55,74154
port_budgets,final,46.3,0.0,11.0,15,0,10109.9,54,72716
signoff-2,final,53.6,0.0,10.5,15,0,10109.9,54,72716
trial-3-register-only,detailed placement,-11.9,-31.3,,,,,52,
trial-3-placement,detailed placement,-43.5,-247.9,,,,9559.1,52,
signoff-3,final,81.3,0.0,11.3,3,0,10423.2,54,75019
signoff-4,final,81.3,0.0,11.3,3,0,10423.2,54,75019
tree-repair-1,clock tree repair,-14.0,-39.2,-30.9,,,10297.7,54,74310
route-1,global route,-67.8,-2212.8,15.0,14,,10505.9,55,75868
route-1-regions,global route,,,,111,,,,
route-2,global route,,,,8,,,,
route-3,global route,,,,7,,,,
route-4,global route,,,,6,,,,
route-5,global route,,,,1,,,,
route-6,global route,,,,2,,,,
route-7,global route,,,,1,,,,
route-8,global route,,,,1,,,,
route-9,global route,40.0,0.0,15.0,0,,10485.8,54,75180
signoff-5,final,61.4,0.0,12.0,0,0,10333.6,54,73152
release-1.0,final,61.4,0.0,12.0,0,0,10333.6,54,73152
eco-trial,final,44.1,0.0,8.8,,0,10426.1,54,74046
eco-1,final,61.4,0.0,12.2,,0,10426.1,54,74046
eco-check-2,final,61.4,0.0,11.9,,,10426.1,54,74047
release-1.1,final,61.4,0.0,11.9,,0,10426.1,54,74047
release-1.1-2,final,61.4,0.0,11.9,,0,10426.1,54,74047
record-1.1,sign-off record (exceptions only),,,,,,,,
grade-trial,global route,-7.7,-37.9,35.4,3,,10540.8,52,76375
grade-1-run4,global route,11.3,,,3,,,,
grade-1-run5,global route,,,,3,,,,
grade-1-run6,global route,,,,1,,,,
grade-1-run7,global route,,,,1,,,,
grade-1-run8,global route,,,,0,,,,
grade-1-run9,global route,,,,16,,,,
grade-1-run10,final,,,,0,,,,
grade-1,final,20.7,0.0,12.4,0,0,10403.9,54,74647
grade-signoff-1,final,14.2,0.0,12.0,0,0,10403.9,54,74647
release-2.0,final,14.2,0.0,12.0,0,0,10403.9,54,74647
release-1.0-3,final,61.4,0.0,12.0,0,0,10333.6,54,73152
release-1.1-3,final,61.4,0.0,11.9,,0,10426.1,54,74047
grade-gates-1,gate-level simulation at 1.000 ns (passed),,,,,,,,
lp-trial,clock tree,45.4,0.0,15.0,,,10322.2,54,74224
lp-1-run1,clock tree,64.5,0.0,11.6,,,10510.3,55,76460
lp-1-run2,global route (stopped: 1 edge over after repair),,,,1,,,,
lp-1-run3,final,50.2,0.0,12.7,0,,10528.3,55,76395
lp-trial-routed,final (routed past 7 edges over for its power table),47.2,0.0,12.6,7,,10367.5,,74736
lp-signoff-1,final,58.8,0.0,8.8,0,0,10528.3,55,76395
grade-metal-trial,metal-only change on the grade's layout (passed),,,,,,,,
lp-sdc-check,partial sign-off of sdc constrained and exceptions (passed),,,,,,,,
lp-signoff-dev,whole sign-off of run 3 (stopped during its planted faults: mutants 24 of 30 and sdc failed),50.2,0.0,12.7,0,0,10528.3,55,76395
grade-rebuild-1,final (the grade rebuilt from a clean clone: DEF and netlists byte-identical),,,,0,,,,
grade-power-1,sign-off power check alone on the grade's release layout (76.39 mW; 23.43 mW of standard cells),,,,,,,,
repair-eco-trial,final (release 1.1's RTL before the repair with the grade's scripts at 850 MHz; flow's report),70.3,0.0,13.7,0,,,,
repair-lp-4,global route (release 1.2 on the repaired RTL; 2 edges over after repair; not routed),,,,2,,,,
repair-grade-7,global route (release 2.0 trials with a 30 ps setup margin or a 0.34 density addon; 1 and 2 edges over),,,,1,,,,
repair-eco,record sign-off of release 1.1's layout of the repaired RTL (failed the bench faults on missing case files),64.6,0.0,13.4,0,0,10350.7,54,74282
repair-grade,record sign-off of release 2.0's layout of the repaired RTL (failed the bench faults on missing case files),17.0,0.0,11.7,0,0,10495.9,54,75387
repair-lp,record sign-off of release 1.2's layout of the repaired RTL (mutants 24 of 30 open; faults and rtl passed alone),64.3,0.0,8.5,0,0,10645.0,55,77304
repair-2,final (releases 1.1 and 2.0 on the repair without the presetn hop; flow's report; release 1.2 not routed with 2 edges over),42.6,0.0,12.1,0,,,,
repair-3,final (all three on the whole repair; flow's report for release 1.1; 2.0 +19.6/+13.0 and 1.2 +45.0/+12.7),64.4,0.0,13.4,0,,,,
repair-4,final (trst_n bound kept for release 1.0 alone; release 1.1's final layout; 2.0 routed at +0.7 ps but missed extest by 1.8 ps; 1.2 not routed),52.4,0.0,11.9,0,,,,
repair-5,global route (release 1.2 with the western corners of hist2 and hist3 thinned; 2 edges over; capture hold -0.9 ps),,,,2,,,,
repair-6,global route (release 1.2 trials: density addon 0.34 left 2 edges over; the channel mouth thinned left none),44.6,0.0,15.0,0,,,,
repair-8,final (release 2.0 with bp0 1.152 um lower and release 1.2 with the channel mouth thinned; flow's report for 2.0; 1.2 +54.2/+12.7),20.9,0.0,11.2,0,,,,
repair-faults,partial sign-off of the faults alone after naming the case files (1.1 3 of 3; 2.0 7 of 7; 1.2 11 of 11 caught),,,,,,,,
repair-lp-rtl,partial sign-off of release 1.2's RTL check alone after its pending row was removed (6 of 6 passed),,,,,,,,
repair-eco-whole,whole sign-off of release 1.1 on the files of 0fc9778 (SIGNOFF PASS; 31 passed),64.6,0.0,13.4,0,0,10350.7,54,74282
repair-grade-whole,whole sign-off of release 2.0 on the files of 0fc9778 (SIGNOFF PASS; 31 passed),17.0,0.0,11.7,0,0,10495.9,54,75387
repair-ci,make test on a clean clone of 6f62cbc (11 passed; 1793 s at 3 cores beside three sign-offs) and its release steps again on 95abe60 (4 passed),,,,,,,,
repair2-eco,record sign-off of release 1.1 at d949ef4 with the schedule counts (SIGNOFF PASS; 30 passed; every own check passed),64.6,0.0,13.4,0,0,10350.7,54,74282
repair2-grade,record sign-off of release 2.0 at d949ef4 with the schedule counts (SIGNOFF PASS; 30 passed; every own check passed),17.0,0.0,11.7,0,0,10495.9,54,75387
repair2-lp,record sign-off of release 1.2 at d949ef4 with the schedule counts (SIGNOFF OPEN; 29 passed; mutants 25 of 30 open; every own check passed),64.3,0.0,8.5,0,0,10645.0,55,77304
repair2-ci,make test on a clean clone of fc090db with an empty HOME (11 passed; 625 s),,,,,,,,
repair2-eco-release,release run of release 1.1 on a clean clone of fc090db: layout rebuilt and whole sign-off (SIGNOFF PASS; 31 passed; every own check passed),64.6,0.0,13.4,0,0,10350.7,54,74282
repair2-grade-release,release run of release 2.0 on a clean clone of fc090db: layout rebuilt and whole sign-off (SIGNOFF PASS; 31 passed; every own check passed),17.0,0.0,11.7,0,0,10495.9,54,75387
repair2-ci2,make test on a clean clone of 872eebf with an empty HOME (11 passed; 1247 s on a machine just started),,,,,,,,
repair2-ci3,make test on a clean clone of 7a3c817 with an empty HOME (11 passed; 1365 s),,,,,,,,
literal-codes-ci,make test on a clean clone of 3108711 with an empty HOME (11 passed; 1770 s),,,,,,,,
literal-codes-fault,bench of releases 1.0; 1.1; 2.0 and 1.2 on a clean clone of 3108711 with the test for literal-length code 25 inverted (each 16 of 17 items; apb fails at beat 342),,,,,,,,
literal-codes-edges,lock check of release 1.0 on a working copy with the frames appended to the edges case (lock FAIL: 6 of 62 locked files changed),,,,,,,,
literal-codes-13th-run,lock; design and bench checks of release 1.0 on a working copy with the case as a thirteenth run (design FAIL: 13 runs; at most 12; bench 18 of 18; with the fault that run fails at beat 342),,,,,,,,
literal-codes-4state,edges test of release 1.0 in the four-state simulator by hand (FAIL with and without the fault: unknown APB read of 008 at cycle 163),,,,,,,,
literal-codes-ci2,make test on a clean clone of 9e01604 with an empty HOME (11 passed; 1741 s; release 1.0 mutants 26 of 30),,,,,,,,
literal-codes-2-fault,bench of releases 1.0; 1.1; 2.0 and 1.2 on clean clones of 44c4541 with the test for literal-length code 27; 28; 29 or 30 inverted alone (each 16 of 17 items; apb fails at beats 1092; 1273; 1418 and 1782),,,,,,,,
literal-codes-2-fault-25-26,bench of releases 1.0; 1.1; 2.0 and 1.2 on clean clones of 44c4541 with the test for literal-length code 25 or 26 inverted alone (code 25: 16 of 17 items; apb at beat 342; code 26: 15 of 17; apb at beat 905 and edges at beat 5605),,,,,,,,
literal-codes-2-ci,make test on a clean clone of 44c4541 with an empty HOME (11 passed; 1821 s; release 1.0 mutants 26 of 30),,,,,,,,
literal-codes-2-fault-0-24,bench of releases 1.0; 1.1; 2.0 and 1.2 on clean clones of 44c4541 with the test for literal-length codes 0-15; 16-19; 20-21; 22-23 or 24 inverted alone (each fails workload; apb and one to four other runs),,,,,,,,
literal-codes-2-ci2,make test on a clean clone of eab01aa with an empty HOME (11 passed; 1578 s; release 1.0 mutants 26 of 30),,,,,,,,
literal-codes-2-eco-bench,bench of release 1.1 on the working copy after the site lists were simplified (make test-eco: 17 of 17 items; four-state check passed; cases unchanged),,,,,,,,
literal-codes-2-ci3,make test on a clean clone of f6123db with an empty HOME (11 passed; 1267 s),,,,,,,,
