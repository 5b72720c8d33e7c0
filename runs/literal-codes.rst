The literal_codes case and the trace unit's literal-length codes
================================================================

Every release's bench passed with the trace unit's test for literal-length
code 25 inverted (``lzp_trace.sv`` line 59 in release 1.0)::

    old: end else if (length < 13'd128) begin
    new: end else if (!(length < 13'd128)) begin

The fault counts runs of 64 to 127 literals as code 26 and longer runs as
code 25. Those counts price only the next block of the same frame, and no
case had literal runs of 64 or more before matches in a block that another
block follows. Commit ``3108711`` adds the ``literal_codes`` case
(``model/gen_cases.py``, ``literal_code_frame``), parsed by the ``apb`` run of
every release in place of ``repeats``, which keeps its own run (Bhujia-LZP
design review, DR-50). No RTL changed.

The case
--------

Two frames of 8,192 bytes at ``BLOCK_SEGMENTS`` 1, 604 beats in all. In each
first block every placed match follows a literal run of one range: 64 to 124
in the first frame, 128 to 248 in the second. Each second block has 28
sites: 70 literals, a 3- or 4-byte match at one of fourteen offsets from 24
to 2,100, 30 literals and a 10-byte match. The parser keeps the cheaper
arrival at each position, and where the short match ends its arrival pays
the literal-length price of the 70-byte run before it while the literals'
arrival does not. The two differ by less than the first block's counts move
that price, so the counts decide at some sites whether the match is taken.
Regenerating every case at ``3108711`` rewrote the other cases byte for byte.

Where the case runs
-------------------

Three runs on working copies before ``3108711`` decided where the frames go:

* With the frames appended to the ``edges`` case, sign-off's lock check
  failed: 6 of 62 locked files changed, the ``edges`` case's. The frames went
  into a case of their own, which the lock check passes.
* With that case as a thirteenth run of release 1.0's bench (``+test=stalls
  +case=literal_codes +seed=2``), the design check failed on ``bench/runs:
  13 runs (at most 12)``; the bench passed 18 of 18 items, and with the fault
  it failed that run alone at beat 342. Release 1.0's bench takes one test a
  run, so the case went into the ``apb`` run, whose test already takes
  ``+case=``.
* The four-state simulator, run by hand on release 1.0's RTL with the
  ``edges`` test, stopped on an unknown APB read of offset 008 at cycle 163,
  with and without the fault. Sign-off runs release 1.0's bench in two
  states, so every bench figure here comes from sign-off's bench check.

Model
-----

The model's self-test (``make test-model``) counts the sequences of each
frame with the fault's codes and requires the beats to change. At
``3108711``:

* first frame, runs of 64 to 124: 9 of its 374 beats are not among the
  shifted parse's beats;
* second frame, runs of 128 to 248: 9 of its 230 beats are not.

On a copy of the test with first-block runs of 16 to 61, whose codes the
fault leaves alone, the test failed, as it should.

Bench with the fault
--------------------

On a clean clone of ``3108711`` with line 59 inverted as above, each release's
bench was run by sign-off's bench check (``signoff run
signoff/bhujia_lzp.toml --only lock,design,bench`` for release 1.0, ``make
test-eco``, ``make test-grade`` and ``make test-lp`` for the others, which
apply the release patches to the same fault):

=========  =======================  ==============================================
release    bench                    failing run
=========  =======================  ==============================================
1.0        16 of 17 items passed    ``apb``, first mismatch at beat 342
1.1        16 of 17 items passed    ``apb``, first mismatch at beat 342
2.0        16 of 17 items passed    ``apb``, first mismatch at beat 342
1.2        16 of 17 items passed    ``apb``, first mismatch at beat 342
=========  =======================  ==============================================

Beat 342 is beat 94 of frame 0's second segment. The model expects 107
literals and a 10-byte match at offset value 388 from position 1,504; the
faulty RTL sent 30 literals and that match from position 1,581, which only a
match ending there can give. Every other run passed on the fault in every
release, as every run had before the case.

Bench without the fault
-----------------------

``.ci/run`` on a clean clone of ``3108711`` with an empty HOME passed: 11
passed, 0 failed, in 1,770 s (``runs/runs.csv``, row ``literal-codes-ci``).
In it, release 1.0's sign-off passed its bench (17 of 17 items), its
coverage (97.69% of lines, 96.54% of branches) and its mutant draw (26 of
30, 17 of 20 of control). The benches of releases 1.1, 2.0 and 1.2 passed
17 of 17 items each. The lockstep run of 1.1 against 1.2 takes every case
and now has eleven; in ``literal_codes`` both sent 604 beats and
matched on every output in each of the 59,232 cycles compared.

The same run on a clean clone of ``9e01604``, after the model test was
simplified, passed in 1,741 s with the same bench, coverage and mutant
figures (row ``literal-codes-ci2``).

Not run
-------

The record and release runs of releases 1.1, 1.2 and 2.0 were not repeated:
their coverage and mutant figures in the README are those of the runs at
``d949ef4``, made before the ``apb`` run parsed the new case. No layout
changed.
