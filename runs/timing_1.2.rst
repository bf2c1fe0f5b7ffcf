Timing recovery of release 1.2
==============================

Release 1.1 missed two rows of its accuracy page at 16APSK 20 dB (19.4995 dB
with compression 0.05, 19.35 dB unlocked), and a noise-free QPSK carrier at
2.08 samples per symbol read about 26 dB instead of 31. The page of release
1.2 adds rows at 20 dB for every constellation and compression at 2.02 and
2.08 samples per symbol, the ends of the pull-in range. Against the model of
release 1.1 four of those sixteen rows missed too (QPSK and 8PSK at 2.08 read
18.65 and 18.32 dB with spreads of 2.7 and 3.6 dB). Every figure below comes
from the reference model, with the command named.

Causes
------

``model/timing_study.py`` draws noise-free carriers of each constellation at
2.02, 2.05 and 2.08 samples per symbol, once with the loop open (strobes and
``mu`` from the true timing) and once closed, and reports the interpolants'
error, the Es/No read, the pull-in and the strobe's timing error after it.
Three draws of four records after one of acquisition, release 1.1's model
(``python3 model/timing_study.py --seeds 3``):

========== ====== ============== ============ ================
QPSK rate  loop   error (dB)     Es/No (dB)   lowest record
========== ====== ============== ============ ================
2.02       open   -30.2          31.3         31.2
2.02       closed -29.9          30.8         30.7
2.08       open   -31.2          32.2         32.1
2.08       closed -17.7          27.2         10.5
========== ====== ============== ============ ================

The open loop gives the interpolator alone: the cubic Lagrange
coefficients leave -30 to -31 dB. The closed loop at 2.08 shows no
steady-state residual. Once pulled in, every record reads 31.1 to 31.5 dB,
and the low mean comes from the first measured record, which still holds
cycle slips. From the reset ``step`` of 2.041 samples per symbol the loop
took 18,000 to 32,000 symbols to pull in at 2.08 (median 20,000 of 12
draws), more than the 16,384 that the page leaves for acquisition, because
pull-in time grows with the square of the rate offset and 2.08 lay 1.9 %
from the reset value against 1.0 % for 2.02.

Each candidate cause was decided by a run of the closed loop (QPSK, 6 draws
of 4 records at each rate, with one cause changed at a time in a copy of
the sample path):

=================================== ===================== ============== =====================
candidate                           2.08 pull-in median,  settled timing verdict
                                    longest (symbols)     rms (symbol)
=================================== ===================== ============== =====================
model of release 1.1                20,404, 29,591        9.2e-3         reference
``mu`` exact ``eta / step``         23,754, 24,438        7.4e-3         steady state only
``step`` update without rounding    20,917, 28,057        8.9e-3         ruled out
17-bit ``eta``, no upper clamp      21,012, 24,517        9.2e-3         ruled out
correction latency 1 cycle          12,085, 12,742        9.7e-3         fixed by the budget
exact gains (no shift rounding)     15,082, 17,674        9.0e-3         a gain setting
reset ``step`` at 2.050             11,977, 17,163        6.2e-3         taken
=================================== ===================== ============== =====================

``e_t`` never saturated on a noise-free carrier at 1,000 LSB rms.

Fixes
-----

1. ``mu`` was ``eta / 2**16`` while the strobe lies ``eta / step`` of a
   sample after ``b``. The NCO now takes the first-order quotient ``eta (2
   - step / 2**16)``, whose error is at most 1.5e-3 of a sample at 2.08. It
   costs one 16 by 14 multiplier in cycle 0, 1,071 cells a lane in a trial
   synthesis of the timing stage.
2. ``step`` leaves reset at ``0x0F9C1`` (2.050 samples per symbol), the
   middle of the range, at no cost in logic.
3. The interpolator's coefficients are fitted by least squares to the
   raised-cosine spectrum at 2.02 to 2.08 samples per symbol
   (``model/farrow_design.py``), with four constants rounded to the 1/8 LSB
   budget. It leaves -40.6 to -41.8 dB against -32.0 to -33.0 dB for
   Lagrange, for 32 adders a component against 21.

The same study on the model with all three fixes
(``python3 model/timing_study.py --seeds 3``, commit ``47e0eea``):

=========== ====== ============== ============ =================== ===============
carrier     loop   error (dB)     Es/No (dB)   pull-in median,     timing rms
                                               longest             (symbol)
=========== ====== ============== ============ =================== ===============
QPSK 2.02   open   -39.2          39.3
QPSK 2.02   closed -36.9          37.0         5,773, 16,152       6.1e-3
QPSK 2.08   open   -40.6          40.7
QPSK 2.08   closed -37.7          37.7         9,272, 9,717        6.1e-3
16APSK 2.02 closed -32.7          32.6         4,649, 7,007        13.7e-3
16APSK 2.08 closed -32.4          31.8         3,407, 4,624        14.8e-3
32APSK 2.08 closed -32.6          29.3         6,254, 6,524        14.4e-3
=========== ====== ============== ============ =================== ===============

Noise-free APSK reads only 29 to 34 dB even with the loop open, because the
symbol mix of a finite record moves the fourth and sixth moments.

Attempts at the top of the range
--------------------------------

Three attempts aimed at the rows that missed at 20 dB.

1. Release 1.1 calibrated the entries' ``C`` against the interpolator's
   error. It met both 16APSK rows but made 32APSK read "no estimate" at
   30 dB, so it was not taken (run record "Release 1.1 function").
2. The fitted interpolator, the first-order ``mu`` and the reset ``step``
   above. Every 20 dB row rose by 0.2 to 0.3 dB (release 1.1's rows 18.32
   to 20.04 dB, these 19.49 to 20.10 dB), and all six misses passed but one:
   16APSK at 2.02 samples per symbol read 19.4922 dB.
3. The remaining loss came from the closed loop's timing jitter, which for
   APSK is 14e-3 of a symbol rms at the level rule's gains. A tracking
   gain cuts it. Probes with both timing shifts one step above the rule for
   the whole record pulled in too slowly (16APSK with compression 0.05
   seed 500 read 17.81 dB, 32APSK rows read down to 17.50 dB), so the
   narrower gain is set only after the first record. Six seeds (500 to 505)
   of every APSK row at 2.02, 2.05 and 2.08 samples per symbol (648 cases):

   ======================== ======== ======= ====== ====== ============= ===========
   16APSK, beta 0, 2.02     seed 500 501     502    503    true timing   floating
                                                           (seed 500)    point (500)
   ======================== ======== ======= ====== ====== ============= ===========
   level rule               19.49    19.80   19.67  19.68  19.66         19.71
   ``tkp`` + 1 after record 19.61    19.94   19.79  19.80
   both + 1 after record    19.60    19.94   19.78  19.81
   ======================== ======== ======= ====== ====== ============= ===========

   ``tkp`` + 1 takes the APSK jitter to 7.9e-3 of a symbol rms and every
   APSK row at 20 dB up by 0.07 to 0.17 dB, and raising ``tki`` as well
   adds nothing. With the level rule's gains in the first record, a QPSK
   carrier at 2.02 that was still pulling in when the gains dropped read
   19.55 dB, so the first record doubles both gains (both shifts one step
   below the rule), in which PSK pulls in within 5,800 symbols. With both
   steps the page reads every row within 0.5 dB (lowest 19.60 dB, 16APSK
   at 2.02), and the pending row was removed (commit ``917bf37``).

The floating-point estimator on the same drawn symbols, with no timing
error and no fixed point, spreads by 0.35 dB (16APSK) and 0.64 dB (32APSK)
from record to record at 20 dB. One 32APSK draw (seed 505) reads 19.55 dB
even there, and 19.43 dB through the whole model with the host's gains. A
row at 20 dB therefore holds on the page's draws but can miss on another
draw, and that is listed as an open item.

The host's gains change no RTL. The mode word that narrows the gains keeps
the lock state and restarts the integration, and it must reach the lane
while none of the carrier's corrections is in flight (specification,
"Timing loop gains").

What was not run
----------------

The attempts were judged on the model only, which the testbench holds to
the RTL bit for bit. No testbench run changes the gains after the first
record of a carrier at full length. The lock bit sweep with the host's
gains (``model/accuracy.py --lock-sweep``) sets the bit in 8 of 8 records
from QPSK 3.5, 8PSK 10.5, 16APSK 13.0 and 32APSK 15.0 dB.
