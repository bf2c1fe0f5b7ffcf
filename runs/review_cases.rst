Model runs for the release 1.1 review
=====================================

Release 1.1 gives an estimate for every record with usable moments, whatever
its lock state. These runs show what the estimator then reads for a carrier
that carries only noise and for a carrier under the entry of another
constellation. The reference model of release 1.0 is driven as for the
Estimator accuracy page, and every record is estimated with the lock ignored.

The run was made on commit ``75f37c8`` with::

    python3 model/review_cases.py --jobs 4 --seed 1

It drew 204 carriers in 226 s (3 min 46 s elapsed, 14 min 46 s of processor
time). The same command on ``2a4bb9f``, which differs only in how the last
column of the second table is printed, gave the same figures.

Noise-only carriers
-------------------

The case generator sets its noise relative to the symbols, so a noise-only
carrier is drawn at an Es/No of -100 dB with signal and noise together at the
level of the accuracy page (1,000 LSB rms for PSK, 900 for 16APSK and 800 for
32APSK). Its symbols are then 0.01 LSB and vanish in the rounding of the
samples. The timing gains are those of the input level, because the generator
would take them from the symbols. Each carrier runs under its own entry, with
one record of acquisition discarded. The median and the largest are taken
over the records with c4 > 0, and the columns c6 <= 0 and N <= 0 count the
records in which the estimator held that term at 1 LSB. The PSK entries do
not use c6.

====== ======= ======= ========== ======= ====== =========== ============ ===================
entry  symbols records c4 > 0     c6 <= 0 N <= 0 median (dB) largest (dB) largest, N > 0 (dB)
====== ======= ======= ========== ======= ====== =========== ============ ===================
QPSK   1,024   1024    844 (82%)  -       0      -4.99       -1.21        -1.21
QPSK   16,384  256     256 (100%) -       0      -5.73       -4.13        -4.13
8PSK   1,024   1024    843 (82%)  -       0      -4.96       -1.30        -1.30
8PSK   16,384  256     256 (100%) -       0      -5.66       -4.11        -4.11
16APSK 1,024   1024    674 (66%)  438     468    86.39       108.50       17.55
16APSK 16,384  256     226 (88%)  219     216    84.92       99.46        3.46
32APSK 1,024   1024    563 (55%)  305     318    74.46       93.73        29.29
32APSK 16,384  256     165 (64%)  127     126    77.66       87.95        6.06
====== ======= ======= ========== ======= ====== =========== ============ ===================

Carriers under another entry
----------------------------

Each carrier is drawn under its own entry, with one record of acquisition,
and its 8 records of 16,384 symbols are estimated under every entry. The mean
is taken over the records that gave an estimate with N > 0, and the last
column gives what the records with N held at 1 LSB read. The QPSK and 8PSK
entries have the same weights and offset, so they give the same estimates.
None of the 384 estimates, own entries included, held c6 at 1.

======= ========== ============== ====== ========= =========== ====== =================
carrier Es/No (dB) own entry (dB) entry  mean (dB) no estimate N <= 0 N <= 0 reads (dB)
======= ========== ============== ====== ========= =========== ====== =================
QPSK    5          4.92           8PSK   4.92      0           0      -
QPSK    5          4.92           16APSK 6.25      0           0      -
QPSK    5          4.92           32APSK 8.64      0           0      -
QPSK    10         9.96           8PSK   9.96      0           0      -
QPSK    10         9.96           16APSK 15.28     0           0      -
QPSK    10         9.96           32APSK -         0           8      61.4
QPSK    15         14.87          8PSK   14.87     0           0      -
QPSK    15         14.87          16APSK -         0           8      61.3
QPSK    15         14.87          32APSK -         0           8      61.7
8PSK    5          4.97           QPSK   4.97      0           0      -
8PSK    5          4.97           16APSK 6.37      0           0      -
8PSK    5          4.97           32APSK 8.82      0           0      -
8PSK    10         9.95           QPSK   9.95      0           0      -
8PSK    10         9.95           16APSK 15.25     0           0      -
8PSK    10         9.95           32APSK -         0           8      61.4
8PSK    15         14.89          QPSK   14.89     0           0      -
8PSK    15         14.89          16APSK -         0           8      61.3 to 61.4
8PSK    15         14.89          32APSK -         0           8      61.7
16APSK  5          4.91           QPSK   2.95      0           0      -
16APSK  5          4.91           8PSK   2.95      0           0      -
16APSK  5          4.91           32APSK 6.32      0           0      -
16APSK  10         9.93           QPSK   5.84      0           0      -
16APSK  10         9.93           8PSK   5.84      0           0      -
16APSK  10         9.93           32APSK 15.49     0           0      -
16APSK  15         14.87          QPSK   7.43      0           0      -
16APSK  15         14.87          8PSK   7.43      0           0      -
16APSK  15         14.87          32APSK -         0           8      60.4 to 60.5
32APSK  5          5.25           QPSK   1.52      0           0      -
32APSK  5          5.25           8PSK   1.52      0           0      -
32APSK  5          5.25           16APSK 4.41      0           0      -
32APSK  10         9.87           QPSK   3.56      0           0      -
32APSK  10         9.87           8PSK   3.56      0           0      -
32APSK  10         9.87           16APSK 7.98      0           0      -
32APSK  15         14.89          QPSK   4.60      0           0      -
32APSK  15         14.89          8PSK   4.60      0           0      -
32APSK  15         14.89          16APSK 10.69     0           0      -
======= ========== ============== ====== ========= =========== ====== =================

Findings
--------

A noise-only carrier gives an estimate in 55 to 100% of its records. Under
the PSK entries it reads about -5 dB (at most -1.2 dB), but under the APSK
entries c6 and then N are held in most of those records, so the median reads
74 to 86 dB and the largest 108.5 dB. A carrier under a wrong entry never
gives "no estimate", and a PSK carrier under an APSK entry holds N in every
record from 10 dB (32APSK entry) or 15 dB (16APSK entry) and reads about 61
dB, while an APSK carrier under a PSK entry reads 2 to 10 dB low.

Release 1.1 therefore treats a noise term at or below zero as a domain
error of the estimator, as it treats ``c4 <= 0``: such a record gives "no
estimate". The figures above then read as follows for release 1.1. The
records counted under N <= 0 give "no estimate", and the others read as
before. A noise-only carrier under an APSK entry reads at most 17.6 dB
(16APSK) and 29.3 dB (32APSK) at 1,024 symbols, and 3.5 dB and 6.1 dB at
16,384 symbols. Its folded error is uniform, so its lock bit should read
clear, but these runs did not look at the lock state. A PSK carrier under an APSK
entry gives "no estimate" where it read 61 dB. The rule follows from these
columns and was not simulated apart.

Checks
------

The script recomputes c4, c6 and N to see which were held and stops if its
Es/No differs from that of the model's estimator. It was seen to stop once,
on a copy that held N at 2 LSB instead of 1, with a noise-only 16APSK
carrier::

    RuntimeError: estimator terms give 5abe, the model 5dc1, for moments (524872206, 8130246287, 712698141, 10)

The lock state of the records was not looked at in these runs.
