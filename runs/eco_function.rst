Release 1.1 function: model, test cases, accuracy and bench
===========================================================

Release 1.1 gives every record with usable moments its Es/No and margin,
and puts the record's lock state in bit 0 of the margin. The estimator RTL
change is ``eco/01-rtl.patch``. This record covers the two patches that
follow it and the function checks of the patched copy:

* ``eco/02-model.patch``: the reference model's estimator drops the lock
  state from validity, clamps the margin at -32,766 and sets bit 0 from the
  lock state. The case generator's coverage checks read the lock bit where
  they meant "locked". The accuracy script writes the 1.1 page with a
  "lock bit set" column, checks it with no pending row, and has a lock bit
  sweep (``--lock-sweep``).
* ``eco/03-bench.patch``: the ``lock`` run gains a QPSK carrier at 2 dB on
  lane 0, one at 0 dB on lane 1 and a silent carrier (every sample zero) on
  lane 1. Each run now states, apart from the model's words, the report
  states that the testbench must see (``tests/cases/NAME.state``: no
  estimate, an estimate, an estimate with the lock bit set or clear), and
  the testbench checks them in the packets that it has matched. The
  estimator unit test also rejects an inverted lock bit and fails when the
  vectors miss one of the margin encodings.

``make eco-cases`` regenerates the copy's ``tests/cases`` after
``make eco-src`` (about 6 s, the same files on every run). The committed
``tests/cases`` stay those of release 1.0. Every figure below comes from
commit ``400ad2a`` with ``THREADS = 4``, except where a run names another.
The commit after it changes one comment of the case generator.

Model against the RTL
---------------------

``make eco-unit`` runs the estimator unit test on the patched RTL with
20,000 vectors of the patched model, and the model's self-tests. Every
vector matched bit for bit. The vectors gave 16,704 valid margins with the
lock bit set, 876 with it clear, 119 clamped at the low end (``0x8002`` or
``0x8003``) and 731 at the high end. A copy with one Es/No value changed and
a copy with the lock bit of one valid margin inverted both failed (case 99,
``expected 184f 17bc``, got ``184f 17bd``).

Testbench
---------

The ``lock`` run grew from 17,439 to 27,043 cycles. Its carriers below the
lock threshold read an estimate in every record (QPSK at 2 dB from 0.9 to
3.8 dB with records of 256 symbols, at 0 dB from -3.4 to 2.2 dB), with the
lock bit clear in every one. The 8PSK carrier 0.02 turn per symbol off
reads its estimate with the lock bit clear in all 36 records, and the silent
carrier reads "no estimate" in all 36. The runs of the other carriers are
drawn as before. Every other run has the stimulus of release 1.0. Only its
expected packets change, because every margin now carries the lock bit.

===================================== ========================================
check                                 result
===================================== ========================================
``make eco-bench-sim`` (simulator)    PASS, 12 runs, 6 s
sign-off ``bench``                    PASS, 16 of 16 items, 12 runs, 22 s
sign-off ``coverage``                 PASS, 98.62% of lines (2,069 of
                                      2,098), 98.10% of branches (1,241 of
                                      1,265)
sign-off ``mutants``, all modules     PASS, 28 of 30 caught, 1 equivalent
sign-off ``mutants``, control logic   PASS, 17 of 20 caught, 1 equivalent
===================================== ========================================

The sign-off figures come from::

    signoff run signoff/esno_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out <scratch>/so-gate

which ``make eco-gate`` also runs, and which took 8 minutes. The
survivors are the five of release 1.0, with the same reasons
(``runs/function.rst``). Every carrier-stage mutant of the draw is caught.
The bank tag mutant of ``carrier_stage.sv`` (number 14) changes only a lock
bit (``blocks``, report word 43, margin ``1038`` read as ``1039``), and the
ring detector and bank switch mutants (12 and 104) change the Es/No of an
unlocked carrier through its derotated magnitudes.

Failing runs:

* The first gate run had two extra runs, ``low_esno`` and ``unlocked``. The
  design check failed (``14 runs (at most 12)``) and every bench run failed
  with ``cannot open tests/cases/workload.state``: the sign-off's bench
  starts in the project's root, so the testbench had read release 1.0's
  committed cases. The testbench now reads its cases from ``CASES_DIR``,
  which ``eco/design.json`` sets to the copy, and the two cases moved into
  the ``lock`` run.
* Model with the lock bit inverted (in a scratch copy): the case generator
  refused the ``lock`` run (``packet 0 carrier 0 reads unlocked, not
  locked``). Cases written without its check failed the testbench on the
  patched RTL at the first report word (``expected 141613b205480548, got
  141613b305480549``).
* The same cases against a scratch copy of the RTL with the lock bit
  inverted too: every word matched the expected packets, and the stated
  states failed (``packet 0 carrier 0: esno 0548 margin 0548 is not an
  estimate with the lock bit set``, 6 errors, ``BENCH FAIL``).

Accuracy
--------

``doc/accuracy-1.1.rst`` is written by the patched ``model/accuracy.py``
(2 minutes at 4 jobs). ``make eco-accuracy`` first checked it with no pending
row::

    PASS  doc/accuracy-1.1.rst equals the page that the model gives
    FAIL  unlocked carrier 16apsk beta 0.000 at 20.0 dB, 0.02 turn per symbol off: mean 19.3506 dB
    FAIL  16apsk beta 0.050 at 20.0 dB: mean 19.4995 dB
    2 failed

At the low end of the operating range every row now reads 8 of 8 records
within 0.5 dB:

============== ========== ========== ======= ============
constellation  Es/No (dB) mean (dB)  valid   lock bit set
============== ========== ========== ======= ============
QPSK           0          0.20       8 of 8  0 of 8
8PSK           5          4.96       8 of 8  0 of 8
16APSK         9          8.94       8 of 8  0 of 8
16APSK, 0.050  9          8.98       8 of 8  0 of 8
16APSK, 0.100  9          8.94       8 of 8  0 of 8
32APSK         12         11.83      8 of 8  0 of 8
32APSK, 0.025  12         11.94      8 of 8  0 of 8
32APSK, 0.050  12         11.94      8 of 8  0 of 8
============== ========== ========== ======= ============

Release 1.0 missed 21 rows of its page, 20 of them for lack of valid
records. Release 1.1 misses two, both 16APSK at 20 dB:

* 16APSK with compression 0.05 reads 19.4995 dB, 0.0005 dB outside the
  target. The records are those of release 1.0, which missed the same row.
* The unlocked 16APSK carrier reads 19.35 dB. The lock state is not the
  cause: the same carrier draw with no carrier offset, locked in all 8
  records, reads 19.36 dB, and with offsets of 0.005 and 0.01 turn per
  symbol 19.36 dB. It runs at 2.071 samples per symbol, and the
  interpolator error that the page's section "Limits" describes grows there.
  The locked 16APSK row at 20 dB (2.044 samples per symbol) reads 19.61 dB.

The 8PSK row at 12 dB passes at 11.53 dB because one record, taken while
the timing loop was still pulling in 2.078 samples per symbol, reads
8.87 dB. That record's lock bit is clear.

Release 1.0's own check (``python3 model/accuracy.py --check --jobs 4``, the
unchanged recipe of ``make accuracy``) still ends ``0 failed`` with its 21
rows open under ``accuracy`` in ``signoff/pending``. ``make accuracy`` now
runs ``eco-accuracy`` first and fails on the two rows above.

Failing run: a scratch copy of the page with one figure changed (QPSK at
4 dB, mean 3.98 read as 3.99), checked by a scratch copy of the script with
the error target tightened to 0.1 dB, gave ``FAIL ... differs from the page
that the model gives`` and 41 failed rows.

Lock bit thresholds
-------------------

::

    python3 build/eco/src/model/accuracy.py --lock-sweep --jobs 4

draws one carrier at every 0.5 dB from the low end of each operating range
with the operation entries, as the page does (a point that is also a row of
the page takes that row's draw), and took 1 minute 44 seconds.

============= ======================= ===================================
constellation lowest Es/No, 8 of 8    below it
============= ======================= ===================================
QPSK          4.0 dB                  3.5 dB: 7 of 8, 3.0 dB: 1 of 8
8PSK          10.5 dB                 10.0 dB: 6 of 8; 7 of 8 again at
                                      11.5 and 12.0 dB, 8 of 8 from
                                      12.5 dB
16APSK        13.0 dB                 12.5 dB: 1 of 8
32APSK        15.0 dB                 14.5 dB: 7 of 8
============= ======================= ===================================

The sweep runs to 8, 16, 18 and 20 dB, and the page's rows above it read
8 of 8 up to 26 dB (QPSK, 8PSK), 28 dB (16APSK) and 30 dB (32APSK). Each
point is one carrier, so a point near a threshold can lose a record on
another draw.

Margin rounding and the noise rule
----------------------------------

Two further patches follow the plan review. ``eco/04-model-margin.patch``
rounds the margin half-up to 1/128 dB before the lock bit goes in, and gives
"no estimate" for a record whose noise term is at or below zero, as the RTL
patch does. The model's self-tests follow it (the estimator vectors' digest
moves), and the ``lock`` run gives its 32APSK carrier records of 256 symbols
after the constellation change, because at 64 symbols two records in five
of 32APSK at 20 dB have a noise term at or below zero and now read "no
estimate". ``eco/05-accuracy-pending.patch`` lets a row of the accuracy
check pass only where the pending row ``accuracy-1.1`` names it. The
regenerated page is the same file as before, so none of the page's records
has a noise term at or below zero.

``make eco-accuracy`` now ends::

    OPEN  unlocked carrier 16apsk beta 0.000 at 20.0 dB, 0.02 turn per symbol off: mean 19.3506 dB; listed under 'accuracy-1.1' in signoff/pending
    OPEN  16apsk beta 0.050 at 20.0 dB: mean 19.4995 dB; listed under 'accuracy-1.1' in signoff/pending
    0 failed, 2 open

With the compressed row's name taken out of the pending row it ends ``1
failed, 1 open``, and with no pending row ``2 failed``.

The two rows were tried once more, in a scratch copy of the model. The
interpolator and the timing loop leave an error that the estimator reads as
noise. Noise-free carriers at 2.02, 2.035, 2.05, 2.065 and 2.08 samples per
symbol (three records each) read a floor of 7.5e-4 to 8.3e-4 of the signal
for PSK up to 2.065 (2.5e-3 to 3.3e-3 at 2.08, where the timing loop lags),
and 0.4e-3 to 1.9e-3 for 16APSK and 0.2e-3 to 2.8e-3 for 32APSK, which
move with the symbol mix of each record as well. Raising ``C`` by
``log2(1 + floor)`` at the median floor of each ring count (8.0e-4, 8.9e-4
and 1.39e-3) would take the two 16APSK rows to about 19.7 and 19.9 dB. But
a 32APSK carrier with exact moments then gives a noise term below zero at
30 dB and reads "no estimate", because the floor it subtracts is larger
than its noise. The entries stay as the formula of the specification gives
them, and the two rows stay open.

Not run
-------

The bench on the ECO's synthesized and routed netlists (sign-off
``gatesim``) and the whole ECO sign-off were not run here. The sweep covers
the four constellations without compression, one draw a point.
