Bhujia-LZP design review
========================

The plan was reviewed twice against the requirements by reviewers who had no
part in it. Each row gives a failing case that was shown on the plan, the fix
now in the specification, and the test or run that covers it. Bench runs are
named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - serious
     - A repeat arc of ``p`` is applied when the head has moved on to ``p+1``
       or ``p+2``. With rep0 = 8 over "the cow the cat " length 5 is lost and
       the arc lands two positions late with a back-pointer that does not
       decode.
     - Arcs carry their source. The lane shifts its range and match-length
       prices by the lag. A repeat job copies the 16 bytes of its position at
       settle.
     - ``repeats``, ``workload`` against the model. Assertion that source plus
       length equals the target of every arrival.
   * - DR-2
     - serious
     - A 100-byte candidate at ``p`` restarts the window while the repeat jobs
       of ``p-1`` and ``p`` are in flight. Their arcs land in the new window
       and emit a repeat whose bytes do not match.
     - A long take drops every queued arc and repeat job whose source lies
       before the target.
     - ``edges`` (long match with live repeats at ``p-1`` and ``p``).
       Assertion that no arc from behind the restart point is applied.
   * - DR-3
     - serious
     - A dense segment walks slowly under ``m_seq_tready`` stalls while the
       next segment parses fast. The segment after that overwrites a
       back-pointer that the walk still needs.
     - Segment ``n`` starts only after the walk of ``n-2`` has finished. The
       interlock tracks the one walk in progress. The walk is budgeted at six
       cycles a sequence.
     - ``edges`` (dense, long-match and plain segments) and ``stalls`` with
       ``m_seq_tready`` throttled. Interlock assertion in the traceback.
   * - DR-4
     - serious
     - A 24-byte repeat at rep0 is taken as 16 plus 8 bytes. The second part
       has literal length 0, where code 1 means rep1, so it is coded or
       priced wrongly.
     - Repeat offsets follow RFC 8878, section 3.1.1.5. At literal length 0
       the probes use rep1, rep2 and rep0-1, and rep0 is priced as a new
       offset.
     - ``repeats`` (24-byte repeat, consecutive matches at rep1, rep2 and
       rep0-1). Every run decodes its sequences.
   * - DR-5
     - serious
     - With the write lead counted from the settled head, ``p+1`` and ``p+2``
       settle before ``p``'s probes read, and the input overwrites the word
       of byte ``p-16,320``.
     - The lead counts from the oldest position whose probes have not read,
       in whole words, at most three words ahead.
     - ``history`` (offsets 16,318 to 16,321 at ``p mod 16`` = 14 and 15).
       Assertion that no probe reads a word written after its position
       settled.
   * - DR-6
     - serious
     - At a frame's first positions the initial offsets 1, 4 and 8 probe the
       previous frame or unwritten history. A candidate with offset 0 makes
       every later probe match itself.
     - An arc is issued only with ``1 <= offset <= position``. Each frame
       starts with 1, 4 and 8. Malformed slots are emptied and counted.
     - ``malformed`` (frames that end and start with the same run, malformed
       slots), ``reset_core`` (first frame after reset).
   * - DR-7
     - serious
     - ``rst_n`` falls just after an edge. Ready flops with synchronous reset
       stay high at the next edge, so a beat is counted as accepted and then
       lost. ``apb_pready`` alike.
     - Ready and valid outputs pass through an AND with the reset-released
       flag of a non-scan synchronizer with asynchronous reset, forced high
       by ``test_mode``.
     - ``reset_core``, ``reset_apb``, ``reset_tap``.
   * - DR-8
     - serious
     - A 200-byte candidate at position 10 of a 100-byte frame, taken before
       ``tlast`` is seen, discards beats of the next frame and leaves every
       later frame out of step.
     - A long candidate completes once byte ``p+L-1`` or the frame's last
       byte is in. ``L`` is clipped at the frame end and counted. Beats are
       discarded only up to the frame end.
     - ``malformed`` (byte input held after byte 74, then a second frame,
       CLIPPED of one, the legal edge length 90).
   * - DR-9
     - serious
     - In shift mode ``clk`` and ``pclk`` were asynchronous, so a lockup latch
       between them was untimed and a late ``pclk`` loses a bit.
     - In shift mode both clocks share one waveform with no clock group, and
       every lockup latch is timed. The integration notes ask for one tester
       edge for both.
     - Shift-mode timing at both corners. Scan shift simulation through all
       17 chains on the routed netlist (not yet run).
   * - DR-10
     - serious
     - At 52% and 1.6:1 a core of 7,000 to 8,000 um2 of cells is shorter than
       the 168 um history stack and the 166.6 um strips.
     - Core height fixed at 170.1 um. Width from 52% of the trial netlist.
       Aspect reported, and listed below about 1.55:1. A logic column along
       the west edge.
     - Trial floorplan through global placement with the floorplan check and
       early sign-off in CI.
   * - DR-11
     - serious
     - Back-to-back 4 KiB frames wait at every frame end for the walk and the
       rebuild, giving 4.10 cycles per byte.
     - A frame's first block uses the empty-histogram prices at once. The
       histograms are cleared during the new frame's first segment.
     - ``frames4k``, which prints its cycles per byte.
   * - DR-12
     - minor
     - With two lanes a position takes four cycles, so the workload is well
       over 4.0 cycles per byte.
     - ``LANES`` is the value nearest 50,000 cells among those that meet the
       throughput. The case assumed eight arcs in separate slots. With each
       candidate and repeat code issued as one arc over its range, and the
       repeat codes trimmed to disjoint lengths, two lanes keep three cycles
       a position, so ``LANES = 2``.
     - ``workload`` at ``LANES = 2`` (3.27 cycles per byte), trial synthesis
       at 2, 3 and 4 lanes.
   * - DR-13
     - minor
     - The literal histogram has no write mask, so a count can write back
       over a half that the builder has just cleared.
     - The builder clears the old half while the count pipeline is held.
     - ``workload`` and ``stalls`` (later blocks' literal prices against the
       model).
   * - DR-14
     - minor
     - Candidate order was stated two ways. (5,000, 8) then (40, 20) priced
       lengths 3 to 8 at the far offset.
     - Candidates come nearest first. Each covers the lengths above the
       longest earlier one.
     - ``repeats`` (beats in both orders).
   * - DR-15
     - open
     - ``p``'s repeat arcs and ``p+2``'s literal can hit ``p+3`` in one cycle.
       With one lane an entry the twelve-slot count fails.
     - Each entry ends the cycle with the minimum over every arc that covers
       it. Disjoint issue was chosen: arcs issued in one cycle never share an
       entry, so an entry makes one compare. At two lanes the per-entry
       minimum gave 44,442 engine cells and -118 ps in synthesis, disjoint
       issue 35,943 cells and the same throughput.
     - Window assertion that each entry holds the minimum of the arcs applied
       to it. Placed timing of the window update.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-16
     - serious
     - A long candidate at a segment's last two positions was taken before
       its length was clipped to the segment end, leaving a match of one or
       two bytes that the format cannot code.
     - The length is clipped first. Only a clipped length above 32 is taken
       at once. A shorter one is an ordinary arc, and none issues below
       three bytes.
     - ``edges`` (100-byte candidates at 4094 and 4095).
   * - DR-17
     - serious
     - A block start reached by a literal kept its literal run. Its first
       sequence has literal length 0 in the new block, so the decoder read
       repeat code 1 as the second offset.
     - Every block start counts as literal length zero for repeat codes, the
       repeat update and the literal-length price.
     - ``repeats`` (block start at 4096 reached by a literal).
   * - DR-18
     - serious
     - At literal length 0 with rep0 = 1, the third repeat code means offset
       0, which passed the position test, compared the bytes with themselves
       and won.
     - A repeat arc needs an offset of at least 1 as well.
     - ``repeats`` (frame starting "aaaa" then new data).
   * - DR-19
     - serious
     - A 400-byte candidate waited for byte ``p+399`` while the history
       write limit held the input at ``p+64``, and the candidate buffer
       filled at ``p+256``. The parser hung.
     - The write limit counts from the long candidate's target once it is
       chosen. Bytes and candidate beats of skipped positions are discarded
       as they arrive.
     - ``edges`` and ``workload`` (long candidates with the inputs in step).
   * - DR-20
     - serious
     - With ``m_seq_tready`` registered before the logic sees it, the output
       flops were loaded without knowing whether the last beat was taken.
       A beat was sent twice or lost.
     - ``m_seq_tready`` enables the output registers directly, with a skid
       stage, and is also captured in a boundary flop. It reads as 1 in
       internal test.
     - ``stalls`` (random ``m_seq_tready``) with the bench's stability
       check.
   * - DR-21
     - serious
     - Capture was given on ``clk`` alone, with ``pclk`` left still. A
       stuck-at fault on an input of the ``apb_prdata`` multiplexer was then
       never captured, and neither were the address decoding, the
       configuration registers, the ``pclk`` side of the crossings or, in
       external test, the APB input boundary flops. In internal test the APB
       input flops took the bus, not constants.
     - Each pattern gives the launch and capture pulses on ``clk`` and then
       one pulse on ``pclk`` with ``clk`` held, in internal and external test. Every input
       boundary flop, the APB ones too, captures 1 in internal test. Capture
       mode times the ``pclk`` paths and both crossings.
     - Capture simulation on the routed netlist (``make capture-sim``): no
       unknown bit in the unload, the input constants returned, the same
       unload for unknown and random macro contents and two starting states,
       and planted faults on the ``apb_prdata`` multiplexer and in the parse
       datapath found.

Release 1.1
-----------

These faults and gaps were found in release 1.0 after its hand-off, by cases
run on its RTL, its layout and its documents. Release 1.1 fixes each of them
in its RTL patch. The bench runs marked as failing on
1.0 were run on the RTL of 1.0 with the bench of 1.1.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-22
     - serious
     - After an odd number of CTRL transfers, ``presetn`` is pulsed alone
       while the parser is busy. ``cfg_req`` returns to 0 and the resend sets
       it to 1 again before the core is idle, so the core sees no toggle. It
       keeps the old ``BLOCK_SEGMENTS`` while CTRL reads 32 and STATUS bit 0
       reads low.
     - Either reset clears both ends of the handshake. ``presetn`` reaches
       ``clk`` through a synchronizer that is held until the APB side has
       been reset on ``pclk``, so the ``clk`` end never takes a request from
       before the reset.
     - ``handshake_apb_reset`` (fails on 1.0). ``handshake_short_apb_reset``,
       a 0.2 ns pulse of ``presetn`` between two ``pclk`` edges, which failed
       on a first fix that released the ``clk`` end from ``presetn`` itself.
   * - DR-23
     - serious
     - ``rst_n`` is pulsed alone and STATUS is read at once. Bit 0 reads low
       for about two ``pclk`` cycles while the core holds the reset value 32,
       and a frame sent then is parsed with 32.
     - STATUS bit 0 is high while a transfer is pending, while CTRL waits to
       be sent, and while the core asks for CTRL after its reset. The
       ``pclk`` copy of that request is set by the core's reset synchronizer,
       so it also holds while ``clk`` is stopped.
     - ``handshake_core_reset`` (fails on 1.0). ``handshake_clk_stopped``,
       with ``clk`` stopped across the pulse, which failed on a first fix
       that set the copy from ``rst_n`` itself.
   * - DR-24
     - moderate
     - ``rst_n`` is released before ``presetn`` has been low across two
       ``pclk`` edges. The core samples the request flop before it is reset,
       and STATUS bit 0 stays unknown. In silicon the core may apply a random
       ``BLOCK_SEGMENTS``.
     - The fix of DR-22 holds the ``clk`` end of the handshake while
       ``presetn`` is low. The resets may be released in either order.
     - Four-state check, run ``late pclk`` (fails on 1.0).
   * - DR-25
     - minor
     - The IDCODE's manufacturer field is documented as the chip's to set,
       but it is a constant in the gates, and nothing tells release 1.1 from
       1.0.
     - The manufacturer field and a version field drive from pairs of tie
       cells, one of each level side by side, that a metal-only change can
       swap. Release 1.1 is version 1 in the IDCODE and the ID register.
     - ``apb`` and ``tap_bist`` read 0x4C5A0101 and 0x14C5A001. The ECO's
       spare stage places each partner beside its bit.
   * - DR-26
     - moderate
     - The layout has no spare cells, so no later fix can be made in metal
       only.
     - 37 groups of 20 spare cells near every unit and the port logic, with
       gates, inverters, buffers, an AO22 as multiplexer and flops, inputs
       tied and outputs open. The flops hang on the nearest ``clk`` leaf.
     - Spare table written from the layout. Sign-off of the ECO (frozen clock
       tree, clock slew, hold at the fast corner) and the clock check.
   * - DR-27
     - moderate
     - Capture mode holds ``test_intest`` high, so the ports' paths into and
       out of the boundary flops in external test have no timing check.
     - External test has constraints of its own (``extest.sdc``, capture
       with ``test_intest`` low), and a check times every port path in that
       mode at each corner.
     - ``make extest-paths`` on the layouts of 1.0 and 1.1.
   * - DR-28
     - minor
     - The timing models cover the functional mode only. In external test the
       outputs' hold differs from the functional model's by up to 2.8 ps.
     - Models of shift, capture and external test at each corner. The bist
       mode's constraints equal the functional ones and need no model.
     - ``make check-modes``: each model at a top and against flat timing.

Release 2.0
-----------

The plan for release 2.0, the 1 GHz grade of release 1.1, was reviewed before
it was handed over, and each finding below was fixed in the plan (G-1 to G-5).
The rows after them are faults that the grade's own runs found in the flow.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - G-1
     - serious
     - A stage added to the history read, rotate and compare lets the last
       repeat arc land after S+6, so every bank conflict stalls the position
       and the workload passes 3.35 cycles per byte.
     - The schedule of the specification stays. A stage added to the repeat,
       candidate or window path is won back on the same path.
     - The grade needs no RTL change for timing (``runs/grade-trial.rst``),
       so its schedule is release 1.1's: the grade's bench gives 3.28 cycles
       per byte on the workload and 3.10 on back-to-back frames.
   * - G-2
     - serious
     - A parameter in ``rtl/`` for the grade edits release 1.0's RTL, which
       renames cells that 1.1's frozen exceptions name, and the bench would
       run 1.1's logic.
     - The grade's RTL, test and ``design.json`` changes are patches applied
       after the ECO's to a copy (``grade/rtl.patch``,
       ``grade/tests.patch``), with its own constraints (``grade/sdc/``).
     - The release run rebuilds 1.0 and 1.1 beside the grade. ``make test``
       runs the grade's bench on its patched copy.
   * - G-3
     - serious
     - Chain and BIST descriptions at fixed paths: a grade placement
       overwrites 1.x's chains, and the BIST map reads 1.0's RTL.
     - Each build writes its own chain and BIST descriptions
       (``doc/generated/2.0/`` for the grade), the BIST map reads the
       build's RTL, and the grade's gate checks and planted faults read
       these.
     - Scan, capture and BIST simulation of each layout, with the planted
       faults of the grade's sign-off.
   * - G-4
     - serious
     - The outline is fixed and the floorplan check allowed only 52% plus or
       minus 1%, with no room for a faster synthesis.
     - A ceiling of 56% at the start for the grade, judged by the floorplan
       check. The trial measured area and failing paths before any RTL
       change.
     - ``runs/grade-trial.rst``: 52.1% at the start. The floorplan check
       failed at a 50% ceiling.
   * - G-5
     - minor
     - Version 2 for the grade collides with the first metal fix of 1.1, so
       boot code could clock an 850 MHz part at 1 GHz.
     - The grade has part number ``0x4C5B`` and block code ``0x4C5A02``,
       version 0. The version field stays for metal revisions of each part.
     - The grade's bench reads ID ``0x4C5A0200`` and IDCODE ``0x04C5B001``,
       and fails with 1.1's part number planted.
   * - DR-29
     - serious
     - Synthesis could not read the parts of the grade's constraints that
       lie in ``flow/sdc``, warned only, and built the design for area with
       no clock.
     - Synthesis gets every folder of the build's constraints, and the build
       stops when its log shows an unread file or no timed path.
     - The grade trial's first synthesis (64,166 cells for area) and the
       guard seen failing on its log.
   * - DR-30
     - serious
     - The mode repairs, the placement steps and the hooks of the tree and
       the route read ``flow/sdc`` themselves, so they timed the grade at
       1.176 ns.
     - They take the build's constraints (``FLOW_SDC_DIR``, ``MODE_SDC``).
     - The grade trial (written constraints read 1176 ps before the fix).
   * - DR-31
     - moderate
     - A macro clock pin hung after the tree on the net above a leaf loads
       that net with a buffer sized without it. In the grade one BUFx4f took
       97 ps to drive 94 fF, and with stronger drivers the pins of two
       history banks still loaded one net with 121 fF and made its leaves
       100 ps slow, so clk skew reached 102.1 ps after global route and
       77.2 ps at a final layout.
     - In the grade each macro clock pin gets a BUFx8 of its own on that
       net, so the macro is clocked like the registers of a leaf.
     - ``runs/grade-1.rst``: skew 30.0 ps at the final layout. The clock
       check of the grade's sign-off, with its planted loaded leaf.
   * - DR-32
     - moderate
     - The floorplan's tie repair replaces the identification tie cells, so
       the grade's spare step finds none of the 15 to give a partner.
     - The grade's floorplan keeps them, and its spare step stops unless it
       finds exactly 15.
     - The count check failed with 14 and with 0 of 15.
   * - DR-33
     - serious
     - The release's pin placer orders the pins by the netlist, so a new
       layout from the grade's netlist moved 410 of the 411 pins along
       their edges, and the chip could not take the grade in release 1.0's
       tile.
     - The grade places every pin where release 1.0's abstract has it.
     - The grade's sign-off compares its abstract's pins with release 1.0's
       (passes on 1.1, failed on an earlier grade layout).
   * - DR-34
     - moderate
     - The back-pointer strips leave wires that cross them only M6 and the
       passages at their ends. In the grade 167 nets cross ``bp0`` near its
       north end, through the 1.08 um margin above the core, which
       overflowed after repair.
     - The grade stands ``bp0`` lower with the rows above it cut, thins the
       cells at the passages' mouths for global placement, and spreads the
       placement further. On the repaired RTL it takes release 1.2's 1.152 um
       (DR-36).
     - ``runs/grade-1.rst`` and ``runs/repair-1.rst``: no overflow after the
       repair on the final layout.
   * - DR-35
     - moderate
     - The grade's gate-level BIST and four-state benches ran ``clk`` at
       1.176 ns, and its capture bench gave a 0.588 ns capture pulse, as
       release 1.1's do, so BIST through the TAP was not run at the grade's
       period.
     - The grade's test patch sets ``clk`` to 1.000 ns in those three benches
       (``grade/tests.patch``).
     - ``make grade-gate-checks`` on the final layout: BIST done read
       21.68 us after the start (25.48 us at 1.176 ns), scan shift, capture
       and four-state check passed.

Release 1.2
-----------

The plan for release 1.2, the power recovery of release 1.1 by clock gating,
was reviewed before it was handed over, and each finding below was fixed in
the plan (P-1 to P-6). The rows after them cover each class of clock gate in
the RTL, and then the faults that release 1.2's own runs found in the flow.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - P-1
     - serious
     - A standard-cell target of 15.0 mW does not imply the locked 60.0 mW,
       since with the macros unchanged at 45.2 mW it gives 60.2 mW.
     - The standard-cell target is 14.5 mW, counting the gates and their
       enable logic. Macro gating stays an extra, reported apart as an
       estimate.
     - Sign-off's ``power_mw`` and ``make lp-cell-power`` on the same run.
   * - P-2
     - serious
     - A gate enable that misses one load term of a stall counter costs a
       cycle a segment, and the bench still reads 3.28 cycles per byte and
       right outputs.
     - A lockstep run of release 1.1's and 1.2's RTL compares every output
       port on every edge of every case.
     - ``make lockstep`` in the CI test. The planted fault
       ``gate_misses_load_term`` (the input count state without its
       end-count term) fails it on four of ten cases (edges, malformed,
       repeats, stalls), while the bench's workload still passes with
       the schedule's 134,312 cycles.
   * - P-3
     - minor
     - A power estimate that takes clock activity from the clock's definition
       charges every gated register at the full rate.
     - The trial takes its activity from a gate-level run of the workload,
       and sign-off's power check runs on the first gated layout.
     - ``runs/lp-trial.rst``; sign-off's power check on the first gated
       layout (``runs/lp-1.rst``).
   * - P-4
     - minor
     - A gate's clock pin (2.14 fF) outweighs what it saves on a small group
       with a high load rate.
     - A group is gated only where the trial shows a saving, normally 16
       registers or more.
     - The trial's table of groups (``runs/lp-trial.rst``).
   * - P-5
     - minor
     - A gate sees the clock a buffer or two early and has its own setup, so
       its enable has 80 to 150 ps less time than a register input.
     - Enables come from registers or shallow logic, and a window entry is
       gated on an early condition, never on the compare result.
     - Sign-off's slack in every mode and corner, clock-gating checks
       included.
   * - P-6
     - minor
     - A load rate taken from bit toggles is about half the rate at which a
       group loads.
     - Each group's rate is counted from its load condition.
     - ``tests/power/load_rates.py`` on the workload, for the trial's
       groups and for every gate of release 1.2.
   * - LP-1
     - class
     - Pipeline stages (the parser's candidate stages, its settle and head
       registers, the repeat path's stages and results, the traceback's hold,
       walk, read and match registers) load on a move that is built from the
       traceback's handshakes and the block-start wait, ten or more levels
       across three units, too late for an enable.
     - Each stage's gate takes an early copy of its move built from
       registers alone (``go_early``, ``settle_early``, ``job_early``,
       ``probe_early``) or the stage's own valid. The exact move stays as
       the data condition inside the gated block.
     - ``make lockstep`` on every case; sign-off's clock-gating checks.
   * - LP-2
     - class
     - A window entry that is gated on its replace result puts the window's
       compare, the slowest path of the design, on a gate enable.
     - An entry's gate opens when the window shifts early, when a lane
       reaches the entry, or for the head entry when the literal arrives.
       The replace select stays a multiplexer inside.
     - ``make lockstep``; the window's own assertions in the bench;
       sign-off's clock-gating checks.
   * - LP-3
     - class
     - Register files (the history ring's words, the probe banks, the
       candidate skid rows, the frame-end rows, the traceback's queue and
       output rows, the repeat bases) load one row at a time.
     - One gate a row, opened by the write strobe and the row's select.
     - ``make lockstep``; ``tests/power/load_rates.py`` on every gate.
   * - LP-4
     - class
     - Tables that change once a block (the code prices, the code and literal
       totals, the total logarithms, the price builder's job state, the
       lanes' length prices) have a synchronous reset, so a gate closed
       during reset would leave them unknown.
     - Their gates open on a write or on the reset. The lanes' length
       prices load in the cycle after their default select or a length
       price was written, the only cycles in which their input changes.
     - ``make xcheck`` and ``make lp-xcheck`` (no unknown control output
       in either reset order); ``make lockstep``.
   * - LP-5
     - class
     - The SRAM wrappers' test bypass registers load only in scan test.
     - Their gates open on ``test_mode``, so they are closed in functional
       and BIST modes.
     - ``make lp-capture-sim`` (capture through the bypass);
       ``make lp-bist-sim``.
   * - LP-6
     - class
     - The APB counters load every cycle in release 1.1, though their inputs
       are zero in most cycles.
     - One gate for the counters, opened while any counter input is
       nonzero.
     - ``make lockstep`` reads every counter halfway and at the end of
       each case.
   * - DR-36
     - moderate
     - With the grade's strip setting (``bp0`` 1.728 um lower), release
       1.2's first layout overflowed the passage south of ``bp0`` by one
       track after repair (5 edges at the first route), with 278 OA332
       cells packed west of the strip's southern end.
     - Release 1.2 stands the strip 1.152 um lower, which leaves passages of
       about 2.3 um at both ends (``STRIP_DROP``). The grade takes the same
       setting since its layout of the repaired RTL, whose southern passage
       overflowed too, and release 1.1 keeps 1.728 um.
     - ``runs/lp-1.rst`` and ``runs/repair-1.rst``: no overflow after the
       repair.
   * - DR-37
     - moderate
     - The metal-only trial found an identification bit by its net's name,
       which a new layout's synthesis renames, so it could not run on the
       grade. A stage that failed was also followed by a summary grep that
       passed, so the recipe went on to the next stage.
     - The retie stage takes the net from the bit's tie cell where the name
       is gone and lists the nets it moves, the layer comparison takes that
       list and the count of moved bits, and a failed stage stops its
       recipe.
     - ``make grade-metal-trial``: 2 of 2 nets rewired, every other cell
       and wire kept. The comparison failed with a count of 3 and with one
       of the two nets left out of the list.
   * - DR-38
     - minor
     - Two scan chains of release 1.2 end on SRAM test bypass registers,
       whose gates are closed outside scan test, so their outputs had an
       output delay in functional and BIST modes with no budget that
       sign-off could match.
     - Release 1.2's sign-off configuration gives the scan outputs the
       budget of the constraints outside shift (4.0 ns) in those modes.
     - Sign-off's ``sdc`` check in release 1.2's record run.
   * - DR-39
     - moderate
     - Three mutants of release 1.2's gates survived the bench, since they
       change only when a register is clocked: a gate's scan enable
       inverted, the repeat path's early job strobe widened, and the reset
       term of a gate's enable inverted.
     - The gate checks in simulation that a closed gate passes no edge
       outside scan shift, each unit that every gate of its reset registers
       is open during reset, and the parser that its early job strobe covers
       the job and leads it only while the trace holds the parser.
     - The bench failed on each of the three with the check's message, and
       passed on release 1.2's RTL in all twelve runs.

Repairs of releases 1.1, 1.2 and 2.0
------------------------------------

These faults were found in the RTL of releases 1.1 and 1.2 by cases run on
it, and release 2.0 has release 1.1's RTL. The repair is in release 1.1's RTL
patch, on which releases 1.2 and 2.0 build, and each release is laid out
again from it. Each bench test below failed on the RTL before the repair and
passes on the repaired RTL of all three releases.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-40
     - serious
     - A segment that ends while the walk before it still sends waits for
       its walk. The next segment settled its first position in the cycle in
       which the trace took the waiting segment's end pointer, and that
       pointer was then written between two walks, onto an address of the
       waiting segment.
     - The parse starts a segment from a registered start test that counts
       an end pointer still in its output register as a waiting segment, and
       the trace holds a pointer of the segment after a waiting one until
       that segment's walk starts.
     - ``segment_wait`` in ``stalls``: the back-pointer assertion fired, and
       without assertions a beat differed from the model.
   * - DR-41
     - serious
     - A frame that ended by a jump and a ``tkeep = 0`` beat let the
       prefetch read the next frame's first candidate beats and clean them
       as positions of the old frame. Position 1 of the next frame used a
       slot that reaches before the frame, and BAD_SLOTS was one short.
     - The prefetched next beat is dropped at a frame wrap.
     - ``malformed``: a beat differed from the model.
   * - DR-42
     - serious
     - With a match finder that sends its two streams in step, a long
       candidate hung the parser. The candidate backlog counted the dropped
       beats of skipped positions until the jump landed, so the candidate
       input stopped, and with it the bytes that the jump waited for.
     - The backlog counts from the discard point.
     - ``in_step`` in ``history``: no progress for 20,000 cycles.
   * - DR-43
     - serious
     - STATUS bit 1 read idle, and the BIST engine took a start, while the
       sequences of a frame still waited for the output. March C- then
       overwrote the back-pointers that the walk had still to read.
     - STATUS bit 1, CYCLES, the CTRL take and the BIST start use one busy
       term, which lasts until the frame's last sequence has been sent and
       counted (Bhujia-LZP interface, APB registers).
     - ``bist_walk`` in ``tap_bist``: STATUS read idle with 75 sequences to
       send.
   * - DR-44
     - moderate
     - A core reset cleared the ``clk`` end of the snapshot handshake but not
       its ``pclk`` end, so after an odd number of snapshots it made a
       snapshot pending, and every counter read answered with an error.
     - The ``clk`` end of the snapshot handshake is reset by ``presetn``
       alone. A core reset leaves the counter registers at the last
       snapshot.
     - ``snapshot_core_reset`` in ``reset_core``: STATUS read ``0x5``.
   * - DR-45
     - moderate
     - BIST_CTRL and the instruction were updated on the rising edge of
       ``tck`` that leaves Update-DR and Update-IR, and ``trst_n`` cleared the
       start and its synchronizer on ``clk``. A ``trst_n`` soon after the
       falling edge in Update-DR lost the start, and BIST_STATUS showed the
       previous result.
     - Both are updated on the falling edge of ``tck``, and the BIST control
       and both ends of its start handshake are reset by the core's reset,
       not by ``trst_n``.
     - ``bist_tap_reset`` in ``reset_tap``: BIST_STATUS read ``0001`` after
       the start.
   * - DR-46
     - serious
     - ``presetn`` cleared the ``clk`` ends of the CTRL and snapshot
       handshakes asynchronously, and ``trst_n`` the BIST start synchronizer,
       while their outputs load registers that those resets do not clear
       (``cfg_block_segments``, the snapshot registers, the BIST engine). A
       reset inside a flop's aperture could leave them partly loaded.
     - ``presetn`` reaches those ends through two ``clk`` flops, so they are
       cleared at a ``clk`` edge, and the ``pclk`` side sends no CTRL until
       they have been cleared. ``trst_n`` reaches only the TAP controller.
     - Simulation cannot show it. Sign-off's ``crossings`` check, with
       waivers whose reasons hold for every hop.
   * - DR-47
     - serious
     - Scan capture gave one ``clk`` pulse after the last shift edge, so
       launch and capture were 10 ns apart. The capture mode's 1.176 ns
       checks were never exercised, and transition faults were not screened.
     - Capture is launch on capture: two ``clk`` pulses one core period
       apart, then the ``pclk`` pulse (Bhujia-LZP specification, Test).
     - ``make capture-sim`` on each release's routed netlist: both edges
       change scan flops, no flop takes an unknown at either edge, and a
       slow-to-rise site on the code count is seen only at speed.

Checks of the repaired releases
-------------------------------

These weaknesses were found in the checks of the repaired releases: one by a
mutant of release 1.2's draw that the bench missed, one by a model check that
failed on a correct model, and one by one-line faults in the trace unit's
literal-length codes that the bench of every release passed.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-48
     - minor
     - Release 1.2's bench passed with the parse's age guard half removed
       (``head_age[0]`` stuck at 1): the parse then settled a frame's first
       position or a jump's landing a cycle early, with the same sequences.
       The throughput runs measured cycles per byte only, and their counts
       varied with the ``clk`` period through the configuration's ``pclk``
       time.
     - The throughput runs start 2,000 ``clk`` cycles after the core reset,
       and each fails on a count that differs from the specification's table
       by a cycle either way (Bhujia-LZP specification, Throughput).
     - ``workload`` and ``frames4k`` fail on that mutant (134,302 and 101,430
       cycles), and the counts are the same from 1.0 to 2.0 ns.
   * - DR-49
     - minor
     - Release 1.2's functional model check failed on ``scan_in[9]`` and
       ``scan_in[11]``, which have no setup or hold check, since their chains
       begin on SRAM test bypass registers that are unclocked outside test
       mode. Flat timing of the routed block has none either.
     - A release lists the inputs that have no check in its functional model,
       and the model check requires exactly those to have none.
     - ``make lp-check-views`` passes; the model check failed with a timed
       input or a name that is no port in the list.
   * - DR-50
     - minor
     - Every release's bench passed with the trace unit's test for
       literal-length code 25, 27, 28, 29 or 30 inverted (``lzp_trace.sv``
       lines 59, 63, 65, 67 and 69 in release 1.0). Each such fault counts
       the runs of its code as the next code and longer runs as its code. No
       case had a block whose matches follow literal runs of those codes,
       then a block of the same frame whose parse turns on their prices. The
       ``history`` case has long runs, but in its one block.
     - The ``literal_codes`` case: seven frames of two blocks at
       ``BLOCK_SEGMENTS`` 1. The first block of each counts runs of one code
       from 25 to 30, code 26 in two frames. The second takes a 3- to 5-byte
       match after a run of that code (of code 25 in the first two frames)
       only where the first block's count makes the match cheaper than its
       literals. The ``apb`` run of every release parses the case in place
       of ``repeats``, which keeps its own run.
     - With each test of codes 25 to 30 inverted alone, ``apb`` fails in
       releases 1.0, 1.1, 1.2 and 2.0, and so does ``edges`` with the test
       of code 26; the other runs pass. The model's self-test requires each
       of those faults to change the parse of a frame of the case.
