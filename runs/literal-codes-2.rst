Literal-length codes 26 to 30 in the literal_codes case
=======================================================

After the ``literal_codes`` case caught the inverted test for literal-length
code 25 (``runs/literal-codes.rst``), the same inversion in the trace unit's
tests for codes 27 to 30 still passed every case of the bench. In release
1.0's ``lzp_trace.sv``, each of these one-line changes alone::

    line 63: end else if (length < 13'd512) begin   -> (!(length < 13'd512))
    line 65: end else if (length < 13'd1024) begin  -> (!(length < 13'd1024))
    line 67: end else if (length < 13'd2048) begin  -> (!(length < 13'd2048))
    line 69: end else if (length < 13'd4096) begin  -> (!(length < 13'd4096))

counts the runs of that code as the next code and longer runs as that code.
The counts price only the next block of the same frame, and the case's
first blocks held runs of 64 to 248 literals only; ``history`` has longer
runs, but in a frame of one block. Commit ``44c4541`` adds five frames to the
case, one for each code from 26 to 30 (Bhujia-LZP design review, DR-50). No
RTL changed.

The frames
----------

Each frame has 8,192 bytes at ``BLOCK_SEGMENTS`` 1 (``model/gen_cases.py``,
``literal_code_frame``, ``LITERAL_CODE_FRAMES``). In the first block every
placed match follows a literal run of the frame's code; in the second, each
site is a run of that code, a 3- to 5-byte match at an offset from 9 to
2,050, 30 literals and a 10-byte match. The first block's runs as the parse
of ``44c4541`` sends them, and the sites of the second block:

=====  ==========================  ==================  ========
code   first-block runs            second-block run    sites
=====  ==========================  ==================  ========
26     128 to 240                  150                 18
27     256 to 481                  300                 11
28     514, 640, 784, 906          600                 6
29     1,049, 1,116, 1,200         1,100               3
30     2,109                       2,100               1
=====  ==========================  ==================  ========

The seeds and first sites were picked among frames whose model parse
changes when the first block's counts are moved as the fault of the frame's
code moves them. The case grows from 2 to 7 frames: 57,344 bytes and 1,796
beats. Regenerating every case at ``44c4541`` rewrote the other cases byte
for byte.

Model
-----

The model's self-test (``make test-model``) now moves the counts as each
fault of codes 25 to 30 does and requires the parse of some frame of the
case to change. At ``44c4541`` the beats of the correct parse that the
faulty parse lacks are:

=====  ==================================================================
fault  frames that change (beats lacking of the frame's beats)
=====  ==================================================================
25     0 (9 of 374), 1 (9 of 230), 2 (10 of 343), 3 (9 of 180),
       4 (4 of 171), 5 (2 of 133), 6 (2 of 365)
26     2 (10 of 343), 3 (9 of 180), 4 (4 of 171), 5 (2 of 133),
       6 (4 of 365)
27     3 (9 of 180), 4 (4 of 171), 5 (2 of 133), 6 (2 of 365)
28     4 (4 of 171), 5 (2 of 133), 6 (2 of 365)
29     5 (2 of 133), 6 (2 of 365)
30     6 (2 of 365)
=====  ==================================================================

A fault of one code also moves the counts of every longer code, so it
changes the frames of the longer codes too. With the code-30 frame left out
of the list, the test failed for code 30, as it should. Codes 29 and 30
each turn one choice of a short match, the least margin of the case.

Bench with each fault
---------------------

On clean clones of ``44c4541``, one for each fault, the line was inverted
and each release's bench was run by sign-off's bench check at three cores
(``signoff run signoff/bhujia_lzp.toml --only lock,design,bench`` for release
1.0, ``make test-eco``, ``make test-grade`` and ``make test-lp`` for releases
1.1, 2.0 and 1.2, which apply the release patches to the same fault; the
inverted line was found in each patched source). Lines 59 and 61, the tests
of codes 25 and 26, were run the same way:

=====  ======  ===================  =================================================
line   code    bench, each release  failing runs, first mismatch
=====  ======  ===================  =================================================
59     25      16 of 17 items       ``apb``: beat 342 (frame 0, segment 1)
61     26      15 of 17 items       ``apb``: beat 905 (frame 2, segment 1);
                                    ``edges``: beat 5,605 (frame 28, segment 2)
63     27      16 of 17 items       ``apb``: beat 1,092 (frame 3, segment 1)
65     28      16 of 17 items       ``apb``: beat 1,273 (frame 4, segment 1)
67     29      16 of 17 items       ``apb``: beat 1,418 (frame 5, segment 1)
69     30      16 of 17 items       ``apb``: beat 1,782 (frame 6, segment 1)
=====  ======  ===================  =================================================

The four releases gave the same items and the same first mismatch for each
fault. In the first mismatch of ``apb`` for lines 61 to 69 the RTL sent one
sequence with the run's literals, the short match's bytes and the 30
literals after it, where the model takes the short match: with code 30, the
model expects 30 literals and a 10-byte match at offset value 304 from
position 2,208, and the RTL sent 2,134 literals and that match from position
104. With line 59 the RTL took a short match that the model does not take,
as in ``runs/literal-codes.rst``.

The tests of the shorter codes were inverted the same way, one at a time,
on clean clones of ``44c4541``. Each fails several runs in every release;
the first mismatches were the same in the four releases:

=====  ==========  ==========================  ==========================================
line   codes       bench                       failing runs
=====  ==========  ==========================  ==========================================
49     0 to 15     12 of 17 items (1.0),       ``workload``, ``stalls``, ``edges``,
                   11 of 17 (1.1, 2.0, 1.2)    ``repeats``, ``apb``; ``reset_core`` too in
                                               1.1, 2.0 and 1.2
51     16 to 19    12 of 17 items              ``workload``, ``stalls``, ``edges``,
                                               ``repeats``, ``apb``
53     20, 21      12 of 17 items              ``workload``, ``stalls``, ``edges``,
                                               ``repeats``, ``apb``
55     22, 23      14 of 17 items              ``workload``, ``edges``, ``apb``
57     24          14 of 17 items              ``workload``, ``repeats``, ``apb``
=====  ==========  ==========================  ==========================================

So every test of the trace unit's literal-length code function fails the
bench of every release when inverted alone. Codes 31 and above need a literal
field of 4,096 or more, which no sequence with a match carries, and the
function has no test of its own for them.

Bench without the faults
------------------------

``.ci/run`` on a clean clone of ``44c4541`` with an empty HOME passed: 11
passed, 0 failed, in 1,821 s (``runs/runs.csv``, row ``literal-codes-2-ci``).
In it, release 1.0's sign-off passed its bench (17 of 17 items), its
coverage (97.69% of lines, 96.54% of branches) and its mutant draw (26 of
30, 17 of 20 of control), the same figures as before the new frames. The
benches of releases 1.1, 2.0 and 1.2 passed 17 of 17 items each. In the
lockstep run of 1.1 against 1.2, ``literal_codes`` sent 1,796 beats from
each and matched on every output in all 198,688 cycles compared. The same
run on a clean clone of ``eab01aa``, which changes only the frame function's
docstring and drops an unused parameter, passed in 1,578 s with the same
bench, coverage and mutant figures (row ``literal-codes-2-ci2``).

Not run
-------

The record and release runs of releases 1.1, 1.2 and 2.0 were not repeated:
their coverage and mutant figures in the README are those of the runs at
``d949ef4``, made before the ``apb`` run parsed the ``literal_codes`` case.
No layout changed.
