Accuracy behind the matched filter
==================================

The block takes its samples behind the channelizer's matched filter, so the
noise it sees is complex white Gaussian noise through the root raised cosine
(roll-off 0.25), with the raised-cosine spectrum. The accuracy page and
check of release 1.5 added the noise to the symbols ahead of the
raised-cosine pulse instead, which gives it the raised-cosine-squared
spectrum and less power in the roll-off band, where the Gardner detector
works. Every figure below comes from the reference model, which is bit-exact
with the RTL. The RTL was not simulated for this record.

Noise
-----

``model/gen_cases.py`` draws the matched filter's noise as an option of a
carrier (``noise="matched"``): white noise filtered by the root raised
cosine taken at the carrier's sample rate, its taps scaled to unit energy so
that Es/No is exact at the symbol instants. Over 200,000 samples at 2.02 and
2.08 samples per symbol the variance was 0.999 of the stated one and the
autocorrelation followed the raised cosine within 0.002 at lags 1 to 4 and
6. The bench runs keep the noise ahead of the pulse. ``python3
model/gen_cases.py --seed 1 --lanes 2`` into a scratch folder gave all 49
files of ``tests/cases`` byte for byte.

The page and ``make accuracy`` take the matched filter's noise, and the
check gained 12 draws at the low end of each constellation's range. A draw
that ends with fewer than 8 records after acquisition now counts as invalid.
With the host's gains of release 1.5 the check failed (``python3
model/accuracy.py --check --jobs 3``, 428 s, on commit ``2d4fdc0`` before
the missing record counted, which fails draw 7 a second time)::

    qpsk    beta 0.000   0.0 dB draw 7 at 2.029 samples/symbol: 7 of 7 valid, mean -0.99 dB, lock bit set in 0
    qpsk    beta 0.000   0.0 dB draw 11 at 2.052 samples/symbol: 8 of 8 valid, mean -0.63 dB, lock bit set in 0
    FAIL  /work/wt-accuracy/model/../doc/accuracy.rst differs from the page that the model gives; regenerate it
    FAIL  qpsk beta 0.000 at 0.0 dB, draw 7: mean -0.9900 dB
    FAIL  qpsk beta 0.000 at 0.0 dB, draw 11: mean -0.6338 dB
    PASS  every unlocked carrier reads its estimate within 0.5 dB with the lock bit clear
    3 failed, 0 open

Every single row of the page still passed there. The low end of QPSK failed
only over many draws.

Cause
-----

``model/accuracy.py --draws 60 --point qpsk:0`` read QPSK at 0 dB 0.33 dB
low on average, and 0.51 to 0.99 dB low in 7 of 60 draws. A trace of
``step`` in draw 7 (carrier at 2.029 samples per symbol) showed the loop
pulled in at the end of the acquisition record (``step`` 64,686 against
64,588), then walking to about 61,000 (2.15 samples per symbol) over the next
records at the tracking gains (``tkp`` 5, ``tki`` 4). Far from the
carrier's rate the detector's mean no longer pulls ``step`` back, and the
noise in the roll-off band drives its random walk through the integral
path. A narrower integral gain after acquisition held it, but exposed a
second case: in draw 15 (2.033) ``step`` walked away during the acquisition
record at twice the rule's integral gain (59,896), and only the wider
tracking gain of release 1.5 had brought it back.

Host gains
----------

The same 60 draws of QPSK at 0 dB (the same rates, symbols and noise) for
each pair of steps against the level rule:

================ ============= ============== ============= ===============
first record     after it      mean (dB)      lowest (dB)   draws outside
``tkp``, ``tki`` ``tkp``,                                   0.5 dB
                 ``tki``
================ ============= ============== ============= ===============
-1, -1           +1, 0         -0.33          -0.99         7
-1, -1           +1, +1        -0.03          -1.08         2
-1, -1           +1, +2        +0.05          -1.14         1
-1, -1           +2, +2        0.00           -1.11         2
-2, -2           +1, +1        -0.34          -1.41         16
-2, -2           +2, +2        -0.48          -1.28         25
-1, 0            +1, +1        +0.02          -0.17         0
-1, 0            +1, +2        +0.10          -0.09         0
================ ============= ============== ============= ===============

The host now keeps ``tki`` at the rule for the first record and sets both
shifts one step above the rule after it (specification, section "Timing
loop gains"). The pair with ``tki`` two steps above also kept every draw
within 0.5 dB at 0 dB, and read 32APSK at 20 dB the same (20 draws each,
average 19.85 against 19.86 dB), so the simpler rule was taken. At 0 dB the new gains also pulled in at
2.02 and 2.08 samples per symbol (two draws at each rate, +0.07 to
+0.18 dB).

Results
-------

Before and after, the draws from ``model/accuracy.py --draws 60 --point``
and the page rows from the check:

=========================== ===================== ===================== =====================
figure                      noise ahead of the    matched filter,       matched filter,
                            pulse, gains of 1.5   gains of 1.5          new gains
=========================== ===================== ===================== =====================
QPSK 0 dB page row (2.061)  +0.22                 -0.37                 +0.02
QPSK 0 dB, 60 draws         not run               -0.99 lowest, 7 out   -0.17 lowest, 0 out
8PSK 5 dB, lowest draw      not run               4.83 (12 draws)       4.86 (60 draws)
16APSK 9 dB, lowest draw    not run               8.88 (12 draws)       8.87 (60 draws)
32APSK 12 dB, lowest draw   not run               11.85 (12 draws)      11.79 (60 draws)
lowest 20 dB row of page    19.60                 19.55                 19.54
``make accuracy``, 3 jobs   293 s, pass           428 s, 3 failed       471 s, pass (1 open)
=========================== ===================== ===================== =====================

APSK at 20 dB over 220 draws each (``--draws 220 --point 32apsk:20``, and
16APSK in three runs of draws 0 to 69, 70 to 159 and 160 to 219):

============= ============== ============= ============== ===================
constellation mean (dB)      lowest,       deviation (dB) draws within 0.5 dB
                             highest (dB)
============= ============== ============= ============== ===================
16APSK        19.87          19.54, 20.20  0.12           220
32APSK        19.88          19.47, 20.42  0.19           217
============= ============== ============= ============== ===================

Every record of these draws was valid and read locked.

Lock bit set in 8 of 8 records, draws of 60 unless stated:

============= =============================================================
constellation draws with 8 of 8
============= =============================================================
QPSK          43 at 4.0 dB, 59 at 4.5 dB, 60 at 5.0 dB
8PSK          51 at 10.5 dB, 59 at 11.0 dB, 60 at 11.5 dB
16APSK        14 of 19 at 13.0 dB, 60 at 14.0 dB
32APSK        59 at 16.0 dB, 60 at 16.5 dB
============= =============================================================

Release 1.5 gave 3.5, 10.5, 13.0 and 15.0 dB from one carrier a point with
the noise ahead of the pulse. The run at 16APSK 13.0 dB was stopped after 19
draws to free the machine, and 13.5 dB was not drawn.

Unlocked carrier
----------------

With the new gains the check failed once more, on a row outside the
operating range (``python3 model/accuracy.py --check --jobs 3``, 458 s)::

    FAIL  unlocked carrier qpsk beta 0.000 at 4.0 dB, 0.02 turn per symbol off: 1 records read locked
    PASS  every row of the operating range is valid and within 0.5 dB
    1 failed, 0 open

A trace of the carrier loop's frequency word at each record's end showed it
walking from 85 to 1,295 over eight records and holding 1,304 to 1,305
after them, against 1,311 for the offset, with the lock metric at 13,420 to
13,989. The loop had pulled in, and the record that reads
locked is locked. With the gains of release 1.5 the same carrier's word
wandered between -142 and -935 and never locked. The row's premise, that
0.02 turn per symbol lies beyond the carrier loop's pull-in, holds only
within a record. The row stays listed under ``accuracy`` in
``signoff/pending``, and the page's section "Unlocked carriers" says so.
The offset of the row was not changed to make it pass. With the row listed,
the check on commit ``b6b4e70`` read::

    PASS  /work/wt-accuracy/model/../doc/accuracy.rst equals the page that the model gives
    OPEN  unlocked carrier qpsk beta 0.000 at 4.0 dB, 0.02 turn per symbol off: 1 records read locked; listed under 'accuracy' in /work/wt-accuracy/model/../signoff/pending
    PASS  every row of the operating range is valid and within 0.5 dB
    0 failed, 1 open

It took 471 s at three jobs, against 293 s for release 1.5's check, mostly
for the 48 draws. The machine carried other work during both runs.

Not checked
-----------

The RTL was not run on the new gains or noise, the model being bit-exact
with it. Compressed APSK at 20 dB, and 16APSK at 13.5 dB and 32APSK at
15.5 dB for the lock bit, were not drawn many times. The noise-free pull-in
figures of the specification's table were not remade for the new gains.
``model/lock_study.py`` inherits the new noise and gains but was not run.
