Hand-off views of sign-off 5 read back
======================================

``make check-views`` ran in sign-off 5 (``runs/signoff-5.rst``) on the views
that ``make views`` wrote from its final layout. It read the abstract back in
the router, timed each Liberty model as the only cell of a top, and compared
each model's port arcs with flat timing of the routed block (netlist, that
corner's SPEF and libraries, one session a corner). All passed at the slow,
typical and fast corners::

  Abstract check passed
  Model check: 0 of 3 corners failed
  Arc check: 0 of 3 corners failed
  check-views: all passed

Sign-off's own comparison of the committed abstract and models with the
rebuilt ones passed 4 of 4.

Model against flat timing
-------------------------

The table gives the largest difference, model slack less flat slack, in each
port group, in ps, with the block's derates on. A positive figure is model
slack that flat timing does not have.

===========  =========  =========  =========  =========  =========  =========
group        setup SS   hold SS    setup TT   hold TT    setup FF   hold FF
===========  =========  =========  =========  =========  =========  =========
s_byte in    -0.3       +0.2       -0.2       +0.2       -0.2       +0.1
s_cand in    +0.1       -0.2       +0.1       -0.1       +0.1       -0.1
m_seq in     +0.4       -0.7       +0.3       -0.4       +0.3       -0.3
apb in       +0.9       -1.2       +0.9       -1.2       +1.1       -1.4
tap in       +0.7       -0.9       +0.7       -1.0       +0.8       -1.1
scan in      +0.1       -0.1       +0.1       -0.1       0.0        -0.1
s_byte out   -0.2       -0.4       -0.3       -0.3       -0.1       -0.3
s_cand out   -0.2       +0.1       -0.2       0.0        -0.1       -0.1
m_seq out    -0.5       0.0        -0.4       -0.1       -0.2       -0.3
apb out      -1.7       +0.9       -1.6       +1.0       -1.6       +1.1
tap out      -1.4       +0.9       -1.5       +1.1       -1.7       +1.2
rst_n        +217.1                +171.8                +148.9
===========  =========  =========  =========  =========  =========  =========

Every data port agrees within 1.7 ps. On the layout of sign-off 4
(``runs/views-1.rst``) the stream inputs differed by up to 3.8 ps, and on a
later trial layout by 12.5 ps at ``s_byte_tlast``, whose port buffer stood
126 um from its pin. The model takes a port's net as one pin load, so a long
net behind the pin makes it read hold too well. The port buffers now stand at
their pins.

At ``rst_n`` the model folds the clock insertion of the reset synchronizer
into a setup arc against ``clk``, while the bound on ``rst_n`` in the
constraints ignores clock latency. The model then reads the insertion as
slack. The check notes this port and does not judge it, and the integration
guide says that a reset budget must not be taken from the model.

Not compared: the scan outputs, the test controls, the tied ``m_seq_tkeep``
and the clock pins, and the constraints of the test modes, which have no
model.
