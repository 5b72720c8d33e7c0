Sign-off 3: whole run with the probe data registered at the banks
================================================================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout from a clean build
folder at commit ``47cae21`` (RTL commit ``15c5789``), wrote the views, ran the
whole sign-off and the project's own checks. The flow took 10 minutes and
the sign-off 59.

Twenty-seven checks passed. Gatesim passed every run on both netlists (24 of
24, the planted BIST fault now found), and failed only on the list of open
items, whose row for it had nothing left to cover::

  FAIL  gatesim      24 of 25 items passed
        fail pending/*: nothing fails under the pending row bhujia_lzp:gatesim:*: remove the row
  SIGNOFF FAIL bhujia_lzp (not signed off): 27 passed; failed: gatesim

The row has been removed, together with the placement row that trial 3 closed
(``runs/trial-3-placement.rst``). The project's own checks all passed: clock
insertion and skew, scan shift through all 17 chains, BIST through the TAP,
the four-state check and the SLVT share.

=====================================  ==============  ==============  ==============
figure                                 slow (SS)       typical         fast (FF)
=====================================  ==============  ==============  ==============
setup slack, func, capture and bist    +81.3 ps        +284.6 ps       +350.8 ps
setup slack, shift                     +3.82 ns        +3.87 ns        +3.90 ns
hold slack, every mode                 +35.9 ps        +22.3 ps        +11.3 ps
core clock insertion (own check)       261.6 ps        209.2 ps        183.0 ps
core clock skew (own check)            49.2 ps         46.8 ps         46.9 ps
=====================================  ==============  ==============  ==============

=====================================  ==============  ==============
figure                                 sign-off 2      sign-off 3
=====================================  ==============  ==============
cells after synthesis                  63,654          65,240
registers                              9,942           10,464
placed cells                           72,716          75,019
cell area                              10,110 um2      10,423 um2
core                                   275.7 x 170.1   278.7 x 170.1
worst setup slack                      +53.6 ps        +81.3 ps
worst hold slack                       +10.5 ps        +11.3 ps
static drop                            1.51%           1.49% (10.4 mV)
power on the workload                  64.7 mW         66.3 mW
SLVT share                             5.7%            6.15%
cycles per byte, workload              3.27            3.28
cycles per byte, 4 KiB frames          3.09            3.10
=====================================  ==============  ==============

Global routing left 3 gcell edges over their adjusted capacity, each with free
tracks (15 in sign-off 2). No DRC or router violation; LVS passed. Coverage was 97.7% of lines and
96.8% of branches, and 26 of 30 mutants were caught, 16 of 20 in control
logic. The bench then gained a frame that catches one of the control
survivors; sign-off 4 runs it.
