Bhujia-LZP integration notes
============================

Bhujia-LZP is delivered as a hard block. This page tells you how to connect,
clock, configure and test it inside the accelerator.

Clocks
------

Tap the chip's core clock spine into ``clk`` at the block's southwest corner,
beside the match finder's own entry. ``pclk`` and ``tck`` enter on the north
edge and are asynchronous to ``clk`` and to each other.

During scan shift, drive ``clk`` and ``pclk`` from one tester edge at
100 MHz. The block times its lockup latches between the two clocks on that
assumption. During capture, pulse ``clk`` at 850 MHz and leave ``pclk``
still.

Resets
------

Each reset may be asserted at any time, with or without its clock running.
Release each one with its clock running for at least three cycles before the
first access. Ready and valid outputs fall as soon as their reset is
asserted.

Bring-up
--------

1. Release ``presetn``, ``rst_n`` and ``trst_n``.
2. Write CTRL with the block size in segments, and wait until STATUS bit 0
   is low.
3. Start the match finder and the entropy coder. Every frame is parsed with
   the CTRL value that was applied before its first byte.

Test modes
----------

=======  ===============  ==================  ===============  ===============================
mode     ``test_mode``    ``test_intest``     ``scan_en``      clocks
=======  ===============  ==================  ===============  ===============================
func     0                0                   0                ``clk`` 850 MHz
shift    1                1                   1                ``clk`` and ``pclk`` 100 MHz
capture  1                1                   0                ``clk`` 850 MHz
bist     0                0                   0                ``clk`` 850 MHz, ``tck`` 25 MHz
=======  ===============  ==================  ===============  ===============================

Hold ``trst_n`` low throughout scan test, so that the TAP stays in
Test-Logic-Reset. For external test of the neighbours, set ``test_intest``
low with ``test_mode`` high.

Memory BIST
-----------

With the parser idle, load BIST_CTRL through the TAP with the start bit and
the twelve macro enables set. Poll BIST_STATUS until its done bit is high,
and read the fail bits. Reset the core through ``rst_n`` before functional
use.
