Release 1.0 run
===============

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
``adb9177`` with an empty build folder. It rebuilt the layout and the views,
ran the whole sign-off with the release bars and then every own check. The
flow took 10 minutes and the sign-off 50. Under the release bars nothing may
be open, the figures are judged against ``runs/signoff.csv``, and the planted
faults of the scan shift, the capture simulation and BIST through the TAP run
too::

  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  slack        96 of 96 items passed, 1062 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       7 of 7 items passed, 197 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bhujia_lzp: 31 passed; not applicable: frozen, antenna, levels
  signoff: all passed

The report marks the run as a release run. The layout, the views and every
figure equal those of sign-off 5: setup slack +61.4 ps and hold slack
+12.0 ps at their worst corners, die 48,389 um2, 64,613 cells after
synthesis, 66.3 mW and 1.55% static drop. The committed abstract and timing
models equalled the rebuilt ones.

The own checks passed: floorplan and chains, the view checks, capture-mode
paths, scan shift, capture simulation, BIST through the TAP, the four-state
check and the SLVT share. The clone's tracked files were unchanged after the
run, so the generated chain and BIST descriptions match the layout.

Not judged: the figures that rest on the fakeram views, as listed in the
release description (Bhujia-LZP release 1.0, Known limitations).
