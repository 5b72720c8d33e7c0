Hand-off views read back
========================

The views of the final layout were written and read back as the chip will
read them: the LEF abstract in the router, each Liberty model as the only
cell of a top, and each model against flat timing of the routed block. The
layout is that of sign-off 4 (commit ``2d45809``, the same clock figures to
the tenth of a picosecond). ``make views NUM_CORES=4`` ran on it without
starting a layout stage and took 87 s, and again 94 s. A second run gave the
abstract and the three models byte for byte again.

``make views`` now writes the constraints of every mode
(``bhujia_lzp_func.sdc``, ``_shift``, ``_capture`` and ``_bist``), each in a
session of its own on the extracted layout, because a port delay with a
reference pin can't be replaced once read. The abstract and the models begin
with a line that names ``make views`` in place of the router's own header,
and ``make handoff`` copies them into ``views/`` for committing. The
functional, shift, capture and BIST constraints were each read once more on
the netlist and slow SPEF, without an error.

Checks
------

``make check-views`` runs the four checks below in 50 to 60 s, and all
passed at the slow, typical and fast corners. Each was seen to fail on a bad
input.

==================  ===============================================  ==================================================
check               what it reads and judges                         bad input and what it printed
==================  ===============================================  ==================================================
``check-abstract``  the LEF in the router: class and size against    one pin moved 50 um south: ``s_byte_tdata[5] on
                    the die of the final DEF, one pin per port of    M4 at (0.042, 40.924), wanted west edge, M4,
                    the netlist, each pin on the edge and layer      upper``; one pin on M3: ``m_seq_tvalid on M3``;
                    that the pin placement gives, M1 to M7 blocked   a VDD strap moved 2 um: ``3 of 18 bumps of VDD
                    over the die, every bump of ``flow/bumps.toml``  miss a VDD pin``; size and M5 obstruction:
                    on a pin of its own net                          ``fail  no obstruction on M5``
``check-models``    each model in a top that holds only the block,   ``tap_tms`` and the clock flag of ``pclk`` taken
                    with the functional constraints moved to         out: ``1 ports of the netlist have no pin in the
                    virtual clocks at the block's mean insertion:    model``, ``pclk is no clock pin of the model``
                    pins and directions, clock pins, a check on
                    every timed port, no negative slack
``check-arcs``      the routed netlist with the corner's SPEF and    one hold table of ``s_byte_tdata[59]`` raised by
                    libraries under the same top constraints, each   20 ps: ``fail  s_byte in hold 64.2 44.7 -19.6``
                    port's setup and hold slack against the model's
                    within 5 ps
``check-clocks``    as before for ``clk``, now also measuring        ``REPORT_CLOCKS="pclk tck bogus"``: ``fail  no
                    ``pclk`` and ``tck`` into a table                register of bogus found``; ``MAX_SKEW=45``:
                                                                     ``fail  skew at slow: 49.2 ps, limit 45 ps``
==================  ===============================================  ==================================================

Through the model, the worst port slack at the fast corner is +20.5 ps of
hold (``apb_pstrb[1]``) and +20.9 ps on the stream inputs
(``s_byte_tdata[59]``)::

  pass  s_byte in  hold  worst slack     20.9 ps at s_byte_tdata[59]
  pass  scan in    hold  worst slack     23.5 ps at scan_in[11]
  Model check at fast passed

Model against flat timing
-------------------------

Both sides are timed with the same commands: the written functional
constraints, with every port delay that counted from a register's clock pin
moved to a virtual clock whose latency is the mean insertion of the table
below. The tables give the largest difference in each port group, model slack
less flat slack, in ps. A negative figure means that the model is the more
careful of the two.

==============  =======  =======
slow            setup    hold
==============  =======  =======
``s_byte`` in   -3.6     +3.8
``s_cand`` in   -0.4     +0.3
``m_seq`` in    +0.7     -0.7
``apb`` in      -1.1     +0.8
``tap`` in      +0.3     -0.4
``scan`` in     +0.1     -0.2
``s_byte`` out  +0.1     -0.1
``s_cand`` out  -0.8     -0.2
``m_seq`` out   -0.5     -0.3
``apb`` out     -0.6     +0.3
``tap`` out     -0.9     +0.6
``rst_n``       +192.5
==============  =======  =======

==============  =======  =======
typical         setup    hold
==============  =======  =======
``s_byte`` in   -3.7     +3.6
``s_cand`` in   -0.3     +0.2
``m_seq`` in    +0.4     -0.4
``apb`` in      -1.0     +0.8
``tap`` in      +0.4     -0.5
``scan`` in     +0.1     -0.1
``s_byte`` out  -0.1     -0.2
``s_cand`` out  -0.7     -0.2
``m_seq`` out   -0.5     0.0
``apb`` out     -0.6     +0.2
``tap`` out     -0.9     +0.6
``rst_n``       +151.4
==============  =======  =======

==============  =======  =======
fast            setup    hold
==============  =======  =======
``s_byte`` in   -3.0     +3.2
``s_cand`` in   -0.2     +0.2
``m_seq`` in    +0.3     -0.3
``apb`` in      -0.8     +0.7
``tap`` in      +0.3     -0.4
``scan`` in     +0.1     -0.1
``s_byte`` out  -0.2     -0.2
``s_cand`` out  -0.2     -0.3
``m_seq`` out   -0.3     -0.3
``apb`` out     -0.6     +0.3
``tap`` out     -0.8     +0.6
``rst_n``       +130.1
==============  =======  =======

The largest data difference is on ``s_byte_tlast`` (hold +3.8 ps at the slow
corner). The model gives each input its whole net as a lumped pin load, so
the neighbour's buffer takes 20.4 ps into the model where it takes 16.9 ps
into the routed wire. The model's hold on the byte stream's inputs is thus up
to 4 ps optimistic, and a top should keep that margin.

``rst_n`` differs by 130 to 193 ps. Its bound is a maximum delay that ignores
clock latency, and the model has turned the reset synchronizer's recovery
check into a setup check against ``clk`` with the clock's insertion there
(about 220 ps at the slow corner) folded in. The top therefore reads the
insertion as slack. With 1,107 ps of flat slack this is harmless, but the
reset budget must not be taken from the model. The check notes it and does
not judge it.

The model's input checks keep the derates that the block was timed with.
Timed without derates, the flat block gains up to 27 ps on the inputs and the
model gains nothing, so a top that uses smaller derates reads the inputs
conservatively. The outputs follow the top's derates and differ by less than
1 ps either way.

Clock insertion
---------------

``make check-clocks`` writes this table beside the views
(``clock_insertion.rst``). Each figure is midway between the early and late
arrival at a register, macros and clock gates left out, and the one
``tck`` register on the falling edge is counted from that edge. The mean is
what the port budgets count from, so it is the figure to balance the chip's
clock to.

======  ========  =========  ========  ========  ========  ======
clock   corner    registers  earliest  mean      latest    skew
======  ========  =========  ========  ========  ========  ======
clk     slow          10294     212.4     223.5     261.6    49.2
clk     typical       10294     162.4     174.7     209.2    46.8
clk     fast          10294     136.1     149.9     183.0    46.9
pclk    slow            115      77.9      83.0      84.5     6.6
pclk    typical         115      59.2      62.9      63.9     4.7
pclk    fast            115      49.7      52.5      53.7     4.0
tck     slow             61      64.0      64.6      66.3     2.3
tck     typical          61      47.8      48.5      49.2     1.4
tck     fast             61      39.7      40.4      40.8     1.1
======  ========  =========  ========  ========  ========  ======

What failed or went unchecked
-----------------------------

* The models are written in functional mode only. Shift, capture and BIST
  have their constraints but no model, and their constraints were only read
  back, not compared.
* The scan outputs (a false path outside shift), the test controls (held by
  case analysis) and the tied ``m_seq_tkeep`` have no arcs and were not
  compared. The clock pins were left out of the comparison, because in the
  flat block their slack is that of internal paths.
* Seven commands that name the block's own cells and pins cannot be applied
  at a top, among them the bound of ``trst_n`` to the core registers.
* The abstract blocks M8 and M9 over the whole die as well as M1 to M7, and
  the supplies are pins on the M9 straps only. The chip can reach them from
  bumps directly above, but cannot route across the block on M8 or M9.
* The three SPEFs come from one set of extraction rules and differ only in
  rounding, so the corners differ in their cell libraries alone.
* The views in ``views/`` are a first version from this layout, and must be
  written again from the final one.
