Bhujia-LZP interface
====================

Bhujia-LZP has three functional interfaces on the core clock ``clk`` (byte
input, candidate input, sequence output), an APB4 slave on ``pclk``, an IEEE
1149.1 TAP on ``tck``, and the scan and test-control ports. Every functional
input and output passes through a boundary flop. This document gives what you
see at these ports, fully enough to build a testbench from it.

Ports
-----

=================  =====  ====  ======  ===========================================
port               dir    bits  clock   use
=================  =====  ====  ======  ===========================================
``clk``            in     1     --      core clock, 850 MHz
``rst_n``          in     1     --      core reset, low active, asynchronous assert
``s_byte_tdata``   in     64    clk     bytes, byte 0 at bits 7:0 comes first
``s_byte_tkeep``   in     8     clk     valid bytes, contiguous from bit 0
``s_byte_tlast``   in     1     clk     last beat of a frame
``s_byte_tvalid``  in     1     clk     beat valid
``s_byte_tready``  out    1     clk     beat accepted when high with ``tvalid``
``s_cand_data``    in     128   clk     four candidates of one position
``s_cand_valid``   in     1     clk     candidate beat valid
``s_cand_ready``   out    1     clk     candidate beat accepted
``m_seq_tdata``    out    64    clk     one sequence
``m_seq_tkeep``    out    8     clk     always ``8'hFF``
``m_seq_tlast``    out    1     clk     last beat of a segment
``m_seq_tvalid``   out    1     clk     sequence valid
``m_seq_tready``   in     1     clk     sequence taken
``pclk``           in     1     --      APB clock, 100 MHz
``presetn``        in     1     --      APB reset, low active
``apb_paddr``      in     12    pclk    byte address
``apb_psel``       in     1     pclk    select
``apb_penable``    in     1     pclk    access phase
``apb_pwrite``     in     1     pclk    write
``apb_pwdata``     in     32    pclk    write data
``apb_pstrb``      in     4     pclk    write strobes
``apb_prdata``     out    32    pclk    read data
``apb_pready``     out    1     pclk    transfer done
``apb_pslverr``    out    1     pclk    transfer error
``tck``            in     1     --      TAP clock, 25 MHz
``trst_n``         in     1     --      TAP reset, low active
``tap_tms``        in     1     tck     mode select
``tap_tdi``        in     1     tck     data in
``tap_tdo``        out    1     tck     data out, changes on the falling edge
``scan_in``        in     16    clk     internal chain inputs
``scan_out``       out    16    clk     internal chain outputs
``scan_bnd_in``    in     1     clk     boundary chain input
``scan_bnd_out``   out    1     clk     boundary chain output
``scan_en``        in     1     --      shift enable
``test_mode``      in     1     --      static, high in every test mode
``test_intest``    in     1     --      static, high for internal test
=================  =====  ====  ======  ===========================================

In functional operation hold ``scan_en``, ``test_mode`` and ``test_intest``
low. The scan inputs are then ignored.

Byte input
----------

``s_byte_*`` follows AXI4-Stream. A frame is the bytes of the beats up to and
including the beat with ``s_byte_tlast``. ``s_byte_tkeep`` marks bytes from
bit 0 upwards without gaps. A beat with ``s_byte_tkeep = 0`` carries no byte,
and is only sent with ``s_byte_tlast`` to end a frame whose bytes have
already been sent. Every frame must hold at least one byte.

Candidate input
---------------

One candidate beat is sent for every byte position of every frame, in
position order, so the beats of a frame of ``N`` bytes are positions 0 to
``N - 1``. The beat for position ``q`` holds four slots, nearest offset first:

=========  ============================  ====================================
bits       field                         meaning
=========  ============================  ====================================
19:0       offset of slot 0              bytes back from ``q``
31:20      length of slot 0              0 marks an empty slot
51:32      offset of slot 1
63:52      length of slot 1
83:64      offset of slot 2
95:84      length of slot 2
115:96     offset of slot 3
127:116    length of slot 3
=========  ============================  ====================================

A slot of length 0 is empty, whatever its offset, and is never counted. Any
other slot with offset 0, an offset larger than ``q``, or a length of 1 or 2
is emptied and counted in ``BAD_SLOTS`` when its position settles. The two
inputs are independent. The parser never waits for a candidate beat ahead of
its byte, and accepts beats of either input ahead of the other within its
buffers (251 candidate beats, counted from the beat of the position being
parsed, and the byte lookahead).

Sequence output
---------------

``m_seq_*`` follows AXI4-Stream. ``m_seq_tdata``, ``m_seq_tlast`` and
``m_seq_tvalid`` come straight from flops and do not change while
``m_seq_tvalid`` is high and ``m_seq_tready`` is low.

=========  ======================================================================
bits       field
=========  ======================================================================
12:0       literal length
25:13      match length, 0 for a sequence of literals only
46:26      offset value: 1 to 3 are repeat codes, ``o + 3`` is the new offset
           ``o``, 0 for literals only
47         the segment ends a block
48         the segment ends the frame
61:49      position within the segment of the sequence's first byte
63:62      zero
=========  ======================================================================

The sequences of a segment are sent last first. ``m_seq_tlast`` marks the
segment's last beat, which is its first sequence. Segments and frames are
sent in order. The sequences are those of the parse in the specification.

Reading repeat codes. A frame starts with repeat offsets 1, 4 and 8. The
literal length that decides the meaning of a repeat code is the count of
literals since the last match of the block, which adds up the literal lengths
of sequences with match length 0 that come before it. At a block start it is
zero.

APB registers
-------------

Every access takes three ``pclk`` cycles: setup, one wait state, and the
cycle in which ``apb_pready`` is high. ``apb_prdata`` and ``apb_pslverr`` are
valid with ``apb_pready``.

=========  ===========  ====  ==========  ==================================================
address    name         kind  reset       contents
=========  ===========  ====  ==========  ==================================================
0x000      ID           RO    0x4C5A0101  bits 31:8 block code ``0x4C5A01``, bits 7:4 zero,
                                          bits 3:0 version
0x004      CTRL         RW    32          bits 5:0 ``BLOCK_SEGMENTS``, 1 to 32
0x008      STATUS       RO    --          bit 0 CTRL not yet applied, bit 1 parser idle,
                                          bit 2 snapshot pending
0x00C      SNAPSHOT     WO    --          writing 1 to bit 0 copies every counter
0x010      BYTES        RO    0           bytes accepted
0x014      SEQUENCES    RO    0           sequence beats sent
0x018      FRAMES       RO    0           frames whose last beat has been sent
0x01C      BAD_SLOTS    RO    0           candidate slots emptied
0x020      CLIPPED      RO    0           candidate lengths clipped at the frame end
0x024      CYCLES       RO    0           core cycles with the parser busy
=========  ===========  ====  ==========  ==================================================

Bits that the table does not list read 0. The parser is busy from four
``clk`` cycles after a frame's first byte is taken until its last sequence
has been sent and the frame's sequence codes and clipped candidates have been
counted, at most 256 ``clk`` cycles later, and idle otherwise. The codes of a
frame may wait while the code histogram is cleared for the frame before, and
CLIPPED takes one clipped candidate a cycle. STATUS bit 1, CYCLES, the
application of CTRL and the start of memory BIST all use this one
definition.

The ID version is 1 in release 1.1. It was 0 in release 1.0, whose ID read
``0x4C5A0100``.

Release 2.0, the 1 GHz grade, is another part. Its ID reads ``0x4C5A0200``:
block code ``0x4C5A02`` and version 0, its first revision. The version
counts the metal revisions of each part on its own, so software tells the
grade from release 1.x by the block code, never by the version.

Counter registers return the last snapshot. They count on ``clk``, wrap at
2^32 and are cleared by ``rst_n``. A reset of the core alone leaves the
counter registers at the last snapshot and no snapshot pending, so take a
new snapshot to read the cleared counters. The counters are copied at one ``clk``
edge between the SNAPSHOT write's access phase and the fall of STATUS bit 2.
A write to CTRL with ``apb_pstrb[0]`` low leaves it unchanged. A write of 0
or above 32 to CTRL, a CTRL write that sets a bit in a strobed byte above
byte 0, a write to a read-only register, an access to an address that is
not a multiple of 4, and any access to another address answer with
``apb_pslverr`` and change nothing. Such a read returns 0. A read of
SNAPSHOT returns 0 without error. A counter read while a snapshot is pending
answers with ``apb_pslverr``, because the snapshot may be changing.

A new ``BLOCK_SEGMENTS`` reaches the core by a handshake and is applied only
while the parser is idle, so a frame is parsed with one value throughout.
STATUS bit 0 is high from a CTRL write that loads CTRL (``apb_pstrb[0]``
high and no error), or from an assertion of ``rst_n`` or ``presetn``, until
the core has applied the current value of CTRL. Once the bit reads low, the
core uses that value, whichever reset was pulsed and at whatever time. Send
no frame that must use a new value before the bit is low. The parser is not
idle while frames follow each other, so after a CTRL write pause the frames
until STATUS bit 0 reads low.

TAP
---

The TAP controller, its 4-bit instruction register, which captures ``0001``,
and the BYPASS and IDCODE registers follow IEEE 1149.1. The block has no
boundary-scan register, so it has no SAMPLE/PRELOAD or EXTEST instruction.
Its ports are tested through the boundary scan chain from ``scan_bnd_in`` to
``scan_bnd_out`` instead (Bhujia-LZP specification, Test).

===========  =========  =====  ==================================================
instruction  code       bits   data register
===========  =========  =====  ==================================================
IDCODE       0001       32     ``0x14C5A001`` (reset instruction)
BIST_CTRL    1000       13     bit 0 start, bits 12:1 macro enables
BIST_STATUS  1001       14     bit 0 done, bit 1 any fail, bits 13:2 fail per macro
BYPASS       1111       1      captures 0
===========  =========  =====  ==================================================

Every code that the table does not name selects BYPASS.

IDCODE holds the version in bits 31:28 (1 in release 1.1), the part number
``0x4C5A`` in bits 27:12, the manufacturer field in bits 11:1 and a 1 in
bit 0. Release 2.0 has the part number ``0x4C5B`` and version 0, so its
IDCODE reads ``0x04C5B001``. The manufacturer field is zero as delivered, for the chip to set to
its JEDEC code (Bhujia-LZP integration guide, Identification). Update-DR of
BIST_CTRL with bit 0 set starts the March C- test of the enabled macros.
The instruction register and BIST_CTRL are updated on the falling edge of
``tck`` in Update-IR and Update-DR. The engine takes a start only while the
parser is idle, and you must reset the core afterwards. The
macro bits are, from bit 0: the four history banks, the two candidate banks,
the repeat-state file, the literal histogram, the code histogram, the literal
price table and the two back-pointer macros.

Where requests meet
-------------------

=============================  ==================================================
shared resource                outcome
=============================  ==================================================
history bank, write and probe  The write goes first. The probe reads in a later
                               cycle, and always reads the written word.
back-pointer macro, parse      The walk's read goes first. A write of the next
write and walk read            segment never overtakes the walk's address.
literal histogram, count and   The count is held while the builder clears a half.
builder clear
code histogram, walk count     The build starts after the walk's last count. The
and builder                    walk waits while the histogram is being cleared.
window entry hit by several    The entry keeps the lowest ``(cost, key)`` over its
lanes in one cycle             stored arrival and all of them.
=============================  ==================================================

None of these changes the sequences. They change only when the sequences
appear.

Resets
------

Each reset is asserted asynchronously. ``rst_n`` and ``presetn`` are
released on their own clocks through two-flop synchronizers, and ``trst_n``
resets the TAP directly. ``presetn`` also reaches ``clk`` through a second
two-flop synchronizer and two more ``clk`` flops, which reset the ``clk``
ends of the CTRL and snapshot handshakes at a ``clk`` edge and are held
until the APB side has been reset on ``pclk``. No CTRL value is sent to the
core until those ends have been reset, so with ``clk`` stopped STATUS bit 0
stays high after ``presetn`` until ``clk`` runs.
``rst_n`` and ``presetn`` may be applied and released in either order.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - reset
     - effect
   * - ``rst_n``
     - ``s_byte_tready``, ``s_cand_ready`` and ``m_seq_tvalid`` fall at once.
       Frames in progress and queued sequences are lost. The counters and the
       core's copy of ``BLOCK_SEGMENTS`` return to their reset values, while
       the counter registers keep the last snapshot and STATUS bit 2 keeps its
       value. STATUS bit 0 is high from the assertion, also while ``clk`` is
       stopped, until the core has applied CTRL again. A BIST start or run is
       cancelled, and BIST_CTRL and BIST_STATUS return to zero. APB and TAP
       keep working.
   * - ``presetn``
     - ``apb_pready`` falls at once. APB registers return to their reset
       values, the counter registers read 0 and STATUS bit 2 stays low until
       the next SNAPSHOT write, and STATUS bit 0 is high until the core has
       applied CTRL's reset value, which it does once ``clk`` has run and the
       parser is idle. A frame in progress keeps
       its configuration. STATUS bit 1 may read 0, busy, for up to four
       ``pclk`` cycles after the release, also with the parser idle.
   * - ``trst_n``
     - The TAP returns to Test-Logic-Reset with IDCODE selected. A
       ``trst_n`` after the rising edge of ``tck`` that enters Update-DR of
       BIST_CTRL leaves that update to take effect at the falling edge. A BIST
       start that has passed Update-DR runs to its end, and BIST_STATUS
       reads zero until it is done, since BIST_CTRL and the start are
       cleared by ``rst_n``, not by ``trst_n``. The core and APB are
       unaffected.

No port accepts a transfer while the logic behind it is in reset. In the
first cycle after a reset ends, a port may accept a transfer.

A falling edge of ``rst_n`` or ``presetn`` clears the synchronizers that it
drives at once, and a falling edge of ``trst_n`` clears the TAP at once,
with no clock running. A synchronizer output stays low up to the second
rising edge of its clock after its release, and the logic behind it is reset
at every rising edge while it is low, so a later pulse of any length resets
the domain once the clock runs. A reset that is low from power-up has no
falling edge, and in a four-state simulation only a rising edge of its clock
during the assertion clears the synchronizer or the TAP. Each reset must
therefore be held low for at least this long:

=============  ===============================  ====================================================
reset          shortest assertion               logic out of reset
=============  ===============================  ====================================================
``rst_n``      across one rising edge of        after the second rising edge of ``clk`` that follows
               ``clk``                          the release
``presetn``    across one rising edge of        after the second rising edge of ``pclk`` that follows
               ``pclk``                         the release
``trst_n``     across one rising edge of        at the release, and TMS is obeyed from the next
               ``tck``                          rising edge of ``tck``
=============  ===============================  ====================================================

After ``presetn``, the ``clk`` ends of the CTRL and snapshot handshakes
leave reset at the fourth rising edge of ``clk`` after the APB side has.

Hold ``tap_tms`` high while ``trst_n`` is released, so that the TAP stays in
Test-Logic-Reset whatever the release time.
