Lock rule at low Es/No
======================

The accuracy page of the frozen RTL gave "no estimate" in every record of
16,384 symbols below about 10 dB (QPSK), 16 dB (8PSK), 20 dB (16APSK) and
22 dB (32APSK). The moments use the magnitude only, so the cause had to lie
in the lock rule: a 32-symbol average of the folded error, with every symbol
of a record required to be locked.

Model runs
----------

Each run drew carriers through the whole reference model (``model/``),
logged ``abs(e_c)`` of every symbol and evaluated averages of other lengths
on the log, with one record of acquisition and 4 to 8 records measured.

1. At the frozen gains the estimates were right down to QPSK at 0 dB once
   signal and noise together were held at the input level (an AGC ahead of
   the block); with a fixed signal level the input quantizer clipped and
   QPSK at 0 dB read 2 dB. The accuracy page now holds the total level.
2. The mean folded error of QPSK at 0 and 2 dB and of 8PSK at 5 and 7 dB
   equalled that of an unlocked carrier (16,384): the loops did not hold
   there. A carrier tracked with no phase error would give 15,650 (QPSK,
   0 dB) and 16,110 (8PSK, 5 dB), so for 8PSK at 5 dB no rule on the folded
   error can tell lock from noise on 16,384 symbols.
3. Inner-ring symbols add zeros to the metric, so the metric of an unlocked
   APSK carrier moved with the ring decisions (11,700 for 16APSK at 9 dB
   instead of 12,288) and no single limit fitted. Leaving unfolded rings out
   of the metric gave 16,384 for every constellation.
4. Narrower loops held lower: QPSK at 2 dB read 15,400 with shifts 5, 6
   against 16,350 with 4, 4, and 8PSK at 9 dB 15,200 with 6, 7 against
   15,800 with 5, 5. 16APSK held best with 7, 7 and 32APSK with 6, 6.
5. Over the same logs, an average of 1,024 symbols kept unlocked carriers
   (0.02 turn per symbol off) at 15,546 or more, and locked carriers at
   their lowest points at 14,345 (QPSK, 4 dB), 13,510 (8PSK, 11 dB), 13,318
   (16APSK, 14 dB) and 13,122 (32APSK, 16 dB) at most, so a limit of 15,000
   fits every constellation.
6. A magnitude threshold on PSK symbols, as a second ring with no points,
   gained about 1 dB for QPSK and 8PSK. It was left out, because it halves
   the loop's error rate and needs a new entry layout.

The long average took several hundred symbols to lock, which blanked most
records of the short top-level runs. The length of the average therefore
became a field of the constellation entry, with 1,024 symbols and a limit of
15,000 for operation and 32 symbols and 12,000 for fast acquisition.

Result
------

From the accuracy page (``model/accuracy.py``, 8 records of 16,384 symbols
after one of acquisition):

============= ================== ==================
constellation valid from, before valid from, after
============= ================== ==================
QPSK          10 dB              4 dB
8PSK          16 dB              11 dB
16APSK        20 dB              14 dB (13 dB at 0.05 compression)
32APSK        22 dB              16 dB (15 dB at 0.025 compression)
============= ================== ==================

The points that the change asked for (QPSK 0 dB, 8PSK 5 dB, 16APSK 9 dB,
32APSK 12 dB) are not reached. The blind carrier loops do not hold there,
and the specification (section "Lock state") gives the limits. Carriers
0.02 turn per symbol off read "no estimate" in all 8 records at every
constellation. The top-level run ``lock`` and the unit benches cover the
new rule; the plan review's findings are 17 to 23 of the design review.

Not done: a carrier frequency step in the top-level bench (the delay of the
unlock is stated from the model only), and a model sweep of stopped loops
at small offsets (the limit in the specification comes from the review's
own sketch).
