Bhujia-LZP release 1.0
======================

Release 1.0 is the first hand-off of Bhujia-LZP to chip integration: the
routed block at 850 MHz in ASAP7, its views, and the descriptions that the
chip needs to place, clock, power and test it. The RTL is that of commit
``3853d0e``. The release is the commit on which the release run ran, which
its record (``runs/release-1.0.rst``) and the README name.

Verdict
-------

The release run is ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout: the whole layout rebuilt, the whole sign-off with the release bars,
under which nothing may be open and the figures are judged against
``runs/signoff.csv``, the slow planted faults included, and every own check.
Its verdict is recorded in ``runs/release-1.0.rst``. The layout is that of
sign-off 5, which passed with the same flow (``runs/signoff-5.rst``).

Views
-----

=============================  =========  =============================================
view                           where      how it is built
=============================  =========  =============================================
abstract (LEF)                 views/     ``make views``, copied by ``make handoff``
timing models, slow, typical   views/     ``make views``, one session a corner, copied
and fast (Liberty)                        by ``make handoff``
GDS, netlist                   build      ``make views``
SPEF, slow, typical and fast   build      ``make views``
SDC of func, shift, capture    build      ``make views``, one session a mode
and bist
scan chain description         doc/       written from the placed layout by
                               generated  ``scripts/scan_chains.py``
BIST description               doc/       written from the placed layout by
                               generated  ``scripts/bist_map.py``
pin table                      doc/       written from the abstract by
                               generated  ``scripts/pin_table.py``
=============================  =========  =============================================

Sign-off compares the committed abstract and models with the ones that the
run rebuilds. ``make signoff`` builds every view from a clean build folder.
You use them as the integration guide (Bhujia-LZP integration guide)
describes.

Known limitations
-----------------

* The fakeram views of the twelve macros have one typical Liberty corner and
  no layout. Timing through the macros, their power and the drop inside them
  are estimates (Bhujia-LZP integration guide, Estimates).
* The timing models cover the functional mode. Take the test modes from the
  SDC of each mode on the netlist and SPEF.
* At ``rst_n`` the models read 149 to 217 ps more slack than flat timing, so
  a reset budget must not be taken from them.
* No test mode times external test, so the input ports' paths in external
  test are not timed.
* The shortest reset assertions are four-state figures, and the one for
  ``trst_n`` comes from the RTL alone.
* The global route clears with little room. A change to the netlist or the
  floorplan may bring a few overflowing edges back.
* Seven mutants survive the bench, each for a reason given in the README,
  and the other weaknesses listed there stand.
