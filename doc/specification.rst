Bhujia-LZP specification
========================

Bhujia-LZP is one of the 16 LZ77 parsers of the compression accelerator. It
takes raw bytes and hash-chain match candidates from its match finder, prices
every path through each 4 KiB segment of a frame, and sends the cheapest path
to the entropy coder as sequences. It is one flat block in ASAP7, clocked at
850 MHz (1.176 ns) at the slow corner (SS, 0.63 V, 100 C).

The ports, registers and everything that is seen at them are given in the
interface description (Bhujia-LZP interface). This document gives the parse
that the ports must show, the cost model in fixed point, the units and their
schedules, the clocks, resets and test modes, and the floorplan.

Terms
-----

A *frame* is the byte stream up to and including the beat with
``s_byte_tlast``. Its bytes are ``B[0]`` to ``B[N-1]``. A *position* ``q``
lies before byte ``q``, so a frame has positions 0 to ``N``.

A frame is cut into *segments* of 4096 bytes, the last one shorter, and into
*blocks* of ``BLOCK_SEGMENTS`` segments, the last one shorter. A segment is
the unit of traceback. A block is the unit of pricing. Position ``q`` is a
segment start when ``q mod 4096 = 0`` and a block start when
``q mod (4096 * BLOCK_SEGMENTS) = 0``. Segment ends are the next segment
start or ``N``, whichever is less.

An *arc* from position ``q`` covers ``l`` bytes and lands on ``q + l``. A
literal arc has ``l = 1``. A match arc has ``3 <= l`` and an *offset value*
``ofv`` in the format's sense (RFC 8878, section 3.1.1.5): 1 to 3 are repeat
codes and ``o + 3`` is the new offset ``o``.

Parse
-----

The parse is the cheapest path of arcs through each segment, found by
settling positions in order. The result is fully defined by the rules below,
whatever the schedule, so the reference model and the RTL give the same
sequences bit for bit.

Arrival state
~~~~~~~~~~~~~

Each position ``q`` holds one *arrival*: a cost ``cost[q]``, a literal-run
length ``n[q]``, three repeat offsets ``rep[q][0..2]`` and the arc that won.

* Position 0 of a frame: cost 0, ``n = 0``, ``rep = (1, 4, 8)``.
* A segment start inside a frame keeps ``n`` and ``rep`` of its arrival and
  its cost is set to 0. Costs are only compared within one segment.
* A block start is treated as having ``n = 0``, however it was reached. This
  holds for the repeat-code meaning, the repeat-state update and the
  literal-length price of every arc out of it.

The effective run length of ``q`` is ``m = 0`` at a block start and ``n[q]``
elsewhere.

Repeat offsets at a position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three repeat codes at ``q`` mean these offsets:

============  ==================  ==================
code          ``m > 0``           ``m = 0``
============  ==================  ==================
1             ``rep[0]``          ``rep[1]``
2             ``rep[1]``          ``rep[2]``
3             ``rep[2]``          ``rep[0] - 1``
============  ==================  ==================

A code is *usable* at ``q`` when its offset ``o`` satisfies
``1 <= o <= q``, so no arc reads before the frame or reads itself.

After a match arc with offset value ``ofv`` the new state is:

* ``ofv > 3``: ``rep = (ofv - 3, rep[0], rep[1])``;
* code 1 with ``m > 0``: unchanged;
* code 1 with ``m = 0`` or code 2 with ``m > 0``: ``(rep[1], rep[0], rep[2])``;
* code 2 with ``m = 0`` or code 3 with ``m > 0``: ``(rep[2], rep[0], rep[1])``;
* code 3 with ``m = 0``: ``(rep[0] - 1, rep[0], rep[1])``.

A match arrival has ``n = 0``. A literal arc keeps ``rep`` and gives
``n = m + 1``, saturated at 131071.

Arcs out of a settled position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``E`` be the segment end of ``q``. The arcs are:

1. One literal arc to ``q + 1`` when ``q < E``, at
   ``cost[q] + LP(B[q])``.
2. Candidates. Slot ``i`` (0 to 3, nearest first) holds offset ``o_i`` and
   length ``len_i`` after the input stage has emptied malformed slots
   (offset 0, offset above ``q``, length 1 or 2). Its clipped length is
   ``L_i = min(len_i, E - q)``. If some ``L_i > 32`` the position takes the
   long candidate (below) and issues no other arc. Otherwise slot ``i``
   covers lengths ``max(2, L_0, ..., L_{i-1}) + 1`` to ``L_i``. Its offset
   value is the lowest usable repeat code whose offset equals ``o_i``, else
   ``o_i + 3``.
3. Repeats. For each usable code ``r`` with offset ``o`` up to 16,320 (the
   reach of the history), the match length
   ``h_r`` is the number of leading bytes with ``B[q + k] = B[q + k - o]``,
   for ``k`` from 0, at most 16 and at most ``E - q``. The code covers
   lengths 3 to ``h_r``.

A match arc of length ``l`` from ``q`` costs
``cost[q] + LLP(m) + OFP(ofv) + MLP(l)``.

Long candidate
~~~~~~~~~~~~~~

The long candidate is the slot with the largest ``L_i``, the lowest ``i`` on
a tie. It lands on ``t = q + L_i`` as the only arrival there, with cost
``cost[q]``, ``n = 0``, the repeat state after its offset value, and its
back-pointer. Positions ``q + 1`` to ``t - 1`` are never settled and get no
back-pointer. Every arc from a position before ``t`` is dropped, so the next
position to settle is ``t``.

Every well-formed slot whose length, clipped at the next multiple of 4096,
still runs past ``N`` is counted once in ``CLIPPED`` when its position
settles, whether or not it is taken. Slots of
skipped positions are counted in neither ``CLIPPED`` nor ``BAD_SLOTS``.

Arrival update
~~~~~~~~~~~~~~

Each arc into ``t`` carries ``(cost, key)``, where
``key = 8 * (32 - l) + kind`` for ``l <= 32``. ``kind`` is 0 to 2 for repeat
codes 1 to 3, 3 to 6 for candidate slots 0 to 3, also where their offset
value is a repeat code, and 7 for the literal. An arc replaces the arrival at
``t`` when its ``(cost, key)`` is lower, compared as one number with the cost
above the key. The arrival at ``t`` is therefore the minimum over all arcs
into it, in any order. Equal pairs give equal arrivals.

Segments, blocks and frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the segment end ``E`` settles, the segment's path is walked back from
``E`` and sent as sequences, last first.

Sequences
~~~~~~~~~

The walk starts at ``t = E``. While ``t`` is above the segment start:

* A literal arrival at ``t`` with run ``n`` stands for the
  ``k = min(n, t - S)`` literals before ``t``, where ``S`` is the segment
  start. At ``E`` such a run is sent as a sequence with literal length ``k``
  and match length 0. Elsewhere it is the literal length of the match that
  follows it.
* A match arrival at ``t`` with length ``l`` and offset value ``ofv`` is sent
  as a sequence ``(k, l, ofv)`` where ``k`` is the literal count of the
  arrival at ``t - l`` (0 if that is a match arrival or the segment start).

A sequence with match length 0 carries literals only. The entropy coder adds
its literal length to the next sequence of the block, so repeat codes are
read with the literal length counted from the last match of the block.

Prices
------

Prices are in eighths of a bit. The approximate logarithm of ``x >= 1`` is
``LG(x) = 8 * e + f``, where ``e`` is the position of the leading one of
``x`` and ``f`` is the three bits below it (zeros shifted in where ``e < 3``).

For an alphabet of ``A`` symbols whose counts in the previous block are
``c_s`` (saturated at 65535) and ``T`` is the sum of those saturated counts:
``price(s) = LG(T + A) - LG(c_s + 1)``.

===================  ====  ========================================================
table                A     counts
===================  ====  ========================================================
literal ``LP``       256   every byte of the block, skipped ones too
literal-length code  36    code of the literal-length field (bits 12:0) of each
                           sequence with a match
match-length code    53    ``ML`` code of every sequence with a match
offset code          32    offset code of every sequence with a match
===================  ====  ========================================================

Codes follow RFC 8878 (section 3.1.1.3.2.1): the literal-length and
match-length code tables with their extra bits, and offset code
``floor(log2(ofv))`` with as many extra bits. Then:

* ``LLP(m) = price(llcode(m)) + 8 * llbits(m)``, with ``m`` at most 131071;
* ``MLP(l) = price(l - 3)`` for ``l`` from 3 to 32 (codes without extra bits);
* ``OFP(ofv) = price(ofcode) + 8 * ofcode``.

The first block of a frame uses the prices of empty histograms:
``LP = 64``, literal-length codes 41, match-length codes 45, offset codes 40.
Every later block uses the counts of the block before it in the same frame.

Costs are 21-bit unsigned. No segment reaches 2^21 eighths of a bit, since no
byte costs more than 199 plus the prices of its share of a three-byte match.

Units
-----

===============  =================  ===============================================
unit             module             contents
===============  =================  ===============================================
input stage      ``lzp_input``      byte and candidate ingress, lookahead, history
                                    write, candidate buffer, literal count feed
repeat checker   ``lzp_repeat``     repeat-state store, three probes with rotators,
                                    match-length compare
lanes            ``lzp_lanes``      ``LANES`` arc pricing lanes
window           ``lzp_window``     32 arrival entries, compare and replace
parse control    ``lzp_parse``      settle, arc issue, scoreboard, restart,
                                    position counters
price builder    ``lzp_price``      histograms, ``LG``, literal price table, code
                                    price registers
traceback        ``lzp_trace``      back-pointer store, walk, code counts,
                                    sequence egress
configuration    ``lzp_apb``        APB registers, counters, crossings
identification   ``lzp_id``         a pair of tie cells for each version and
                                    manufacturer bit
test             ``lzp_tap``,       TAP controller and data registers, March C-
                 ``lzp_mbist``      engine for the twelve macros
===============  =================  ===============================================

Schedule
~~~~~~~~

Window entry ``e`` holds the arrival of position ``head + e``, for ``e`` from
0 to 31. A position settles when it is the head and its arrival is final:
every arc that can land on it has been applied. Settling writes the
back-pointer, reads the repeat state of the winning arc's source from the
repeat-state file and derives the position's own, and then issues its arcs.
The next position settles three cycles later at the earliest.

===========  =====================================================================
arc          schedule after the settle in cycle S
===========  =====================================================================
literal      priced in S with the literal price read in S-1, applied in S+1
candidates   offset values S+1, prices S+2, base cost S+3, lane S+4, window S+5
repeats      probe addresses and bank requests S+1, data S+2, data registered at
             the banks and compared S+3, lengths S+4, lane S+5, window S+6
===========  =====================================================================

Arcs are applied against their source with a lag of one to three positions
behind the head, which the lane takes into its range and length prices.
A scoreboard holds ``q + 3`` until every repeat arc of ``q`` has been applied,
so a bank conflict costs cycles and never a wrong cost. The repeat checker's
job stage asks for its history words in its first cycle once the probe stage
has none left to ask for or to land; a read repeated while the probe stage
waits is harmless. Each bank's read data is registered beside the bank a
cycle after the read, so the long wire to the rotators starts at a flop.

Each candidate slot and each repeat code issues one arc over its range of
lengths. The three repeat codes of a position are trimmed to disjoint lengths
before issue: for each length only the cheapest code can win, and at equal
prices the lower code wins by its key, so the trim changes no result. Code 2
always beats code 3, whose offset codes are equal. Arcs issued in one cycle
never share a window entry (disjoint issue), so an entry makes one compare a
cycle. ``LANES = 2`` lanes carry the arcs.

Position ``q`` settles only once bytes up to ``q + 32`` have been received
or the frame's last byte has, so every clip at the frame's end is known when
it is used. A long candidate is handed to the input stage as a jump of its
segment-clipped length. The input stage discards the bytes and candidate
beats of the skipped positions as they arrive, never past the frame end, and
reports the length it moved. While it waits, the history write limit counts
from the target, and words behind the limit stay writable.

At a block end the head waits until every byte before it has been counted
into the literal histogram, and, unless the block ends the frame, until the
builder has loaded the new prices.

Throughput
~~~~~~~~~~

A settled position takes at least three cycles, and a frame of literals
takes 3.0 cycles per byte. The testbench measures two runs from the first byte taken
to the last sequence sent, with both inputs offering a beat every cycle and
``m_seq_tready`` held high:

=====================  ========================================================  ===============  =======
run                    bytes, candidates and block size                          cycles per byte  cycles
=====================  ========================================================  ===============  =======
sustained workload     one 40,960-byte frame of generated text (words, numbers,  3.28             134,312
                       repeated records, byte runs and a few random bytes) with
                       the candidates of a hash-chain match finder of depth 32
                       and offsets and lengths up to 4,095, at
                       ``BLOCK_SEGMENTS = 4``
back-to-back frames    eight 4,096-byte frames of such text, each sent right     3.10             101,437
                       after the one before, at ``BLOCK_SEGMENTS = 32``
=====================  ========================================================  ===============  =======

The schedule fixes both counts to the cycle. In releases 1.1, 1.2 and 2.0
the testbench starts both runs 2,000 ``clk`` cycles after the core reset, so
that the count does not depend on how long the configuration over APB takes
at a given ``clk`` period, and fails a run whose count differs from the
table's by a cycle either way. Release 1.0's testbench starts them as soon
as ``CTRL`` has been applied and checks only the bound of 4.00 cycles per
byte; its workload took 134,409 cycles at 850 MHz.

A position that a long candidate skips costs about two cycles in these
conditions, against three for a settled one. Its byte is still counted into
the literal histogram, which takes one byte every two cycles, and its
candidate beat is dropped as it arrives, so the candidate input keeps pace
with the bytes during the jump. A lone 8 KiB frame with two 4,095-byte jumps
sends its last sequence 16,501 cycles after its first byte, against 24,611
for 8 KiB of literals, and all of its candidate beats are taken before then.

Sizes and margins
~~~~~~~~~~~~~~~~~

==============================  ==============================================================
size                            derivation
==============================  ==============================================================
window, 32 entries              the longest arc that is not taken at once is 32 bytes
history reach, 16,320 bytes     16 KiB less the four words that the input may write ahead
repeat latency margin           the last repeat arc of ``q`` lands in S+6, and ``q + 3``
                                settles in S+9 at the earliest, which leaves two cycles for
                                bank conflicts before the scoreboard stalls
cost, 21 bits                   4096 bytes at most 199 eighths of a bit each, plus a
                                literal-length and an offset price, stay under 2^21
literal run, 17 bits            a block holds at most 131,072 bytes
candidate buffer, 256 beats     the lookahead of 33 bytes and a beat of 8, with room for the
                                match finder's own lead
walk, 6 cycles a sequence       three read-modify-writes of the code histogram; a segment of
                                4096 bytes has at most 1,366 sequences, 8,196 cycles, so the
                                walk of segment ``n`` ends before segment ``n + 1`` (at least
                                12,288 cycles) has settled
block, about 65,000 cells       ``LANES = 2`` is the smallest lane count and meets the
                                throughput, and gave 65,240 cells after synthesis at RTL
                                freeze (64,613 since the APB input flops capture ones in
                                internal test). The first estimate of about 50,000 cells
                                was corrected to this figure. The design is neither padded
                                nor cut to meet the estimate.
==============================  ==============================================================

Memories
~~~~~~~~

==========  ======================  ===========  ==================================
instances   macro                   unit         use
==========  ======================  ===========  ==================================
4           ``fakeram_256x128``     input        history, 16 KiB, word ``w`` in bank
                                                 ``w mod 4``
2           ``fakeram_256x64``      input        candidate buffer, 256 positions
1           ``fakeregfile_64x64``   repeat       repeat state, by position mod 64
1           ``fakeram7_256x32``     price        literal histogram, two halves
1           ``fakeram7_128x64``     price        code histogram
1           ``fakeram7_256x32``     price        literal price table
2           ``fakeram7_2048x39``    traceback    back-pointers of one segment
==========  ======================  ===========  ==================================

Each frame starts at a 16-byte word of the history. The input stage writes a
word once its bytes are in (or the frame has ended) and only while the word
lies no more than three words after the word of the oldest position whose
probes have not read. Every offset up to 16,320 bytes is then read intact.

Back-pointers of even segments stand at address ``p - 1`` for segment
position ``p`` (1 to 4096), of odd segments at ``4096 - p``. The next
segment writes the addresses that the walk has read. A segment's first write
waits until the walk of the segment two before it has finished.

Clocks and resets
-----------------

=========  ==========================================  ====================================
clock      period                                      contents
=========  ==========================================  ====================================
``clk``    1.176 ns (func, capture, bist), 10 ns       everything but the APB registers
           (shift)                                     and the TAP
``pclk``   10 ns in every mode                         APB interface and registers
``tck``    40 ns in every mode                         TAP controller and data registers
=========  ==========================================  ====================================

The three clocks are asynchronous to each other in func, capture and bist.
In shift, ``clk`` and ``pclk`` share one waveform (10 ns, rising at 0) and
every lockup latch between them is timed. ``tck`` stays asynchronous.

Configuration moves from ``pclk`` to ``clk`` by a request and acknowledge
handshake through two-flop synchronizers and is applied only while the parser
is idle. Counters move back as a snapshot by the same handshake. BIST start
moves from ``tck`` to ``clk`` by a toggle through a synchronizer. BIST
results are static once done, and the TAP captures them only after it has
seen done through a synchronizer.

The ``clk`` end of the handshake, its request synchronizers and acknowledge
flops, is reset by either reset, so both ends restart together. ``presetn``
reaches ``clk`` for this through a two-flop synchronizer
(``u_apb_reset_clk_sync``) whose reset is held until the APB side has been
reset on ``pclk``, so the ``clk`` end never takes a request from before the
reset. The core's request for CTRL after its own reset is set from the
core's reset synchronizer, also while ``clk`` is stopped.

``rst_n`` and ``presetn`` are asserted asynchronously and released
synchronously by a non-scan synchronizer in their own domain, whose output
is the domain's reset-released flag and the synchronous reset of the
domain's scan flops. The ready and valid outputs of a domain are ANDed with
its flag, so they fall as soon as the reset is asserted. ``test_mode``
forces every flag high. The scan flops take their reset from the
synchronizer in every mode, so in scan test a reset reaches them two clock
cycles after its port is asserted. ``trst_n`` resets the TAP directly, as
IEEE 1149.1 asks.

What a reset of one domain does to the others is given in the interface
description (Resets). After ``rst_n`` the core uses ``BLOCK_SEGMENTS = 32``
until it has applied CTRL again.

Test
----

Production test compares the scan-out streams of all 16 parsers bit by bit,
so every flop must capture the same value in every good parser.

* Boundary chain. The flops of all functional ports form one chain from
  ``scan_bnd_in`` to ``scan_bnd_out``. With ``test_intest`` high every input
  boundary flop, of the streams and of the APB, captures 1 and
  ``m_seq_tready`` reads as 1 inside. With ``test_mode`` high and
  ``test_intest`` low (external test) the input boundary flops capture their
  ports, and the stream output and ready flops capture 1. The APB output
  flops capture from the registers in both.
* Internal chains. The other scan flops of ``clk`` and ``pclk`` form 16
  chains whose lengths differ by two flops at most, ordered by placement
  after global placement, with a lockup latch wherever a chain passes from
  one clock to the other.
* No flop captures an unknown. With ``test_mode`` high each SRAM wrapper
  returns its registered write data XORed with its registered address in
  place of the macro's output. The TAP is held in Test-Logic-Reset by
  ``trst_n``, so its outputs into the core are constant.
* The synchronizers, the spare flops, and the TAP controller and its
  registers stay off the chains.
* Every chain begins and ends on a ``clk`` flop. The ``pclk`` flops sit
  inside chains, with a lockup latch at each change of clock. The ASAP7 scan
  flop has only an inverted output, so each chain's inversion parity is
  recorded in the chain description.
* Memory BIST tests all twelve macros at once with March C- at 850 MHz,
  started and read through the TAP.

Each scan test begins with a set-up. ``test_mode`` is high, ``test_intest``
high for internal and low for external test, and ``trst_n`` low throughout.
``rst_n`` and ``presetn`` are held low for at least 640 cycles of ``clk``
and ``pclk`` pulsing together with ``scan_en`` high, then high for three
more. Every chain is then filled from its scan input before the
synchronizers are released, so that no synchronizer samples an unknown scan
flop. A shorter reset left the configuration handshake's synchronizers
unknown, and with them 15 APB flops.

A pattern is shifted in at 100 MHz with ``scan_en`` high and ``clk`` and
``pclk`` from one tester edge. It is then captured at speed by launch on
capture. ``scan_en`` falls, and ``clk`` gives two pulses one core period
apart. At the first pulse (launch) the ``clk`` flops take their functional
inputs, and at the second (capture) they take what those changes reach one
period later, so every path between ``clk`` flops is tested at the rated
period. One pulse on ``pclk`` follows with ``clk`` held. ``scan_en`` then
rises, and the pattern is shifted out with the next one. The functional
inputs hold known values throughout.

The times below count from the rising edge of the last shift cycle.

=========================  ===========  ==============================================
step                       time         rule
=========================  ===========  ==============================================
``scan_en`` falls          7 ns         at least 3 ns before the launch edge
launch edge on ``clk``     10 ns        high for half a core period
capture edge on ``clk``    11.176 ns    one core period (1.176 ns) after the launch edge
edge on ``pclk``           21.176 ns    at least 10 ns after the capture edge
``scan_en`` rises          28.176 ns    after ``pclk`` has fallen
first unload edge          33.176 ns    at least 5 ns after ``scan_en`` rises
=========================  ===========  ==============================================

=================  ==============  ===================================================
flops              pulses          what they capture
=================  ==============  ===================================================
``clk`` flops      launch,         at the launch edge, the logic from the loaded flops
                   capture         of both clocks, the bypass of every SRAM and the
                                   constant TAP outputs. At the capture edge, the same
                                   logic after the launch.
``pclk`` flops     ``pclk``        the logic from the ``clk`` flops after the capture
                                   edge and from the loaded ``pclk`` flops
synchronizers      their own       one stage further at each edge of their clock, the
                                   first stage from a scan flop, a port or a constant
TAP flops          none            nothing, the controller held in Test-Logic-Reset by
                                   ``trst_n``
=================  ==============  ===================================================

Every value taken at the launch edge is known because each source is a loaded
flop, a port held at a known value, a constant of the test mode, or a
synchronizer that was reset in the set-up and has sampled only such sources
since. The launch edge changes only scan flops, synchronizer stages and the
latches of the clock gates, each to a value of those sources, so the sources
of the capture edge are known in the same way, and so are those of the
``pclk`` edge after it. The rest of the block stays known too:

* The SRAM macros are disabled while ``test_mode`` is high, and at both edges
  each wrapper returns its bypass, which is held in scan flops. The macro
  contents therefore reach no flop.
* Each clock gate latches its enable while ``clk`` is low. The enables are
  made from scan flops and synchronizers, so a gated flop either takes an edge
  or keeps its value, and which it does is known. At the capture edge a gate
  follows the enable that the launch edge left.
* A lockup latch follows the ``clk`` flop before it while ``clk`` is low, and
  feeds only a scan input, which is not selected while ``scan_en`` is low.
* The TAP is held in Test-Logic-Reset by ``trst_n`` and ``tck`` is held low,
  so its outputs into the core are constant. Its data shift register has no
  reset and may stay unknown, but it feeds only ``tap_tdo`` and, on ``tck``,
  BIST_CTRL.

Capture mode times every path between ``clk`` flops at the core period with
``scan_en`` low, which is the path from the launch edge to the capture edge.
The ``clk`` to ``pclk`` crossings are bounded to one ``pclk`` period (10 ns),
which the ``pclk`` edge keeps after the capture edge, and the ``pclk`` to
``clk`` crossings to one ``clk`` period. Nothing else is launched at speed:
the ``pclk`` flops change only at shift edges and at the ``pclk`` edge, the
tester holds the functional and scan inputs, and ``tck`` and the resets are
held. ``scan_en`` is a constant in every mode and is not timed, so the
protocol leaves it 3 ns before the launch edge and 5 ns before the first
unload edge.

Floorplan
---------

The core is 170.1 um tall (630 rows), set by the 168 um history stack and the
166.6 um back-pointer strips standing upright. Its width, 278.7 um (5,162
sites), was set at RTL freeze by 52% starting utilization of the standard
cells after scan plus the 15,094 um2 of macros, and is now fixed. The die is
280.9 x 172.3 um. Data flows west to east:

* West. A logic column along the west edge holds the port flops and the
  ingress. East of it the history banks stand in two stacked pairs, the banks
  of a pair mirrored so that their pins face a shared channel with the probe
  rotators. The candidate buffer sits beside them, close to the ``s_cand``
  pins.
* Middle. The repeat-state file, the lanes and the window, between the two
  back-pointer strips, whose pins face the window. The strips stand at the
  north edge. The 3.4 um channel at their south end has no rows and is left
  to the wires that pass round them, because the strips block M2 to M4.
* East. The traceback between the eastern strip and the east edge, next to
  the ``m_seq`` pins.
* North. APB registers, TAP and BIST engine behind the north-edge pins,
  which lie west of the western back-pointer strip. The price builder's
  three macros sit north of the lanes.

Pins: ``s_byte_*`` and ``s_cand_*`` on the west edge, ``m_seq_*`` on the east
edge, APB, TAP, scan, test control, ``pclk``, ``tck`` and the resets on the
north edge west of the western strip, ``clk`` at the southwest corner.
Signals route on M1 to M7. The
power grid has M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh fed
from bumps at a 50 um pitch for each rail. VSS bumps lie at multiples of
50 um from the block's lower-left corner and VDD bumps half a pitch away in
both directions, each on the nearest M8 and M9 crossing of its own net. The
repeat-state file, which draws about four times the current density of any
other macro, has M5 straps at 1.08 um over it.

Spare cells lie in 37 groups among the logic, near every unit and the port
logic (Bhujia-LZP integration guide, Spare cells).
