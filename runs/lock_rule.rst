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
new rule. The plan review's findings are 17 to 22 of the design review, and
finding 23 came from the regenerated testbench runs.

Not done: a carrier frequency step in the top-level bench (the delay of the
unlock is stated from the model only), and a model sweep of stopped loops
at small offsets (the limit in the specification comes from the review's
own sketch).

Further attempts at the operating points
----------------------------------------

The rule above is the first attempt. Two more followed, both judged on the
reference model, because the first left every target point unmet. The
figures come from ``model/lock_study.py``, which runs the accuracy page's
carriers (same seeds 100 to 102, offsets up to 0.002 turn per symbol for
PSK and 0.0003 for APSK, one record of acquisition and 8 measured) through
the model and logs the folded error of every symbol. It can widen the
frequency word by fractional bits (``--frac``) and lengthen the integral
shift beyond ``cki + 8`` (``--extra-shift``), which the RTL cannot.

Attempt 2: gains within the mode word
  The proportional and integral shifts were varied within their 3-bit
  fields, the integral shift ending at 15. Narrowing the proportional path
  alone lowered the damping (0.35 at 7, 7 for QPSK), and those loops held
  worse, not better. Records valid of 24 (three carriers):

  ============== ====== ====== ====== ======
  point          5, 6   5, 7   6, 7   7, 7
  ============== ====== ====== ====== ======
  QPSK 2 dB      0      0      0      0
  QPSK 3 dB      4      4      4      0
  8PSK 10 dB     14     \-     16     2
  16APSK 13 dB   \-     \-     22     17
  32APSK 15 dB   \-     \-     24     18
  ============== ====== ====== ====== ======

  32APSK at 6, 6 gave 17. The APSK entries now use 6, 7, which sets the
  damping of every entry near 1 and moved the page's lowest valid rows from
  14 to 13 dB (16APSK) and from 16 to 15 dB (32APSK). Over 12 carriers
  each (seeds 500 to 511), 32APSK at 15 dB went from 83 to 92 valid records
  of 96, 16APSK at 13 dB from 61 to 90, and 32APSK with compression 0.05 at
  18 dB from 83 to 94. The PSK points did not move.

Attempt 3: a narrower loop and a record-wide metric (model only)
  Eight fractional bits in the frequency word and an integral shift of up
  to 18 let the loop be narrowed at a damping near 1, and the lock judged
  once a record, by the mean folded error or by the mean cosine of the
  folded phase. The cosine suits a coherent test, since it averages to 0
  for a carrier that the loop does not hold. With one more integral shift
  (``--frac 8 --extra-shift 1``), 24 records each:

  ============== ============ ===================== ==================
  point          gains        lowest record cosine  highest record mean
  ============== ============ ===================== ==================
  QPSK 0 dB      5, 7         -0.012                16,544
  QPSK 2 dB      5, 7         0.046                 15,780
  8PSK 5 dB      6, 7         -0.020                16,640
  8PSK 9 dB      6, 7         0.093                 15,138
  16APSK 9 dB    7, 7         -0.009                16,500
  16APSK 12 dB   7, 7         -0.013                16,544
  32APSK 12 dB   6, 7         0.003                 16,361
  32APSK 14 dB   6, 7         0.140                 14,538
  ============== ============ ===================== ==================

  Unlocked carriers (0.02 and 0.03 turn per symbol, 5 to 30 dB, same loop)
  reached a record cosine of 0.038 and a record mean as low as 15,365
  (16APSK), so the record mean separates nothing below the page's present
  points, and the cosine would gain about 2 dB: QPSK from 2 dB, 8PSK from
  9 dB, 16APSK from 12 dB (22 of 24 records) and 32APSK from 14 dB, with
  margins of 0.01 or less at QPSK. With no carrier offset at all and the
  integral shift at 18, 8PSK at 5 dB and 16APSK at 9 dB still gave record
  cosines of -0.02 to 0.02: the hard-decision folded-error detector does
  not hold the phase there, whatever the lock rule and pull-in. QPSK at
  0 dB and 32APSK at 12 dB held only in part (0.03 to 0.07).

None of the three reaches the targets. Attempt 3 would need a new
frequency word, a per-record accumulator in the lane context and a new
entry field, and would still miss every target by 2 to 4 dB, so it was not
taken into the RTL. What limits the points is the detector: a loop that
holds 8PSK at 5 dB needs soft or magnitude-weighted phase detection, or
known symbols, which is a new carrier stage. The miss stays in the pending
list under ``accuracy``, which ``make accuracy`` checks: it regenerates the
accuracy page, compares it with the committed one, and fails on a row of the
operating range that misses unless that row is listed.

Unlocked carriers at other offsets
  At 0.03 to 0.045 turn per symbol, 8PSK at 30 dB took the 1,024-symbol
  metric down to 14,796 for a few symbols, below the limit of 15,000, and
  16APSK at 30 dB to 15,121. Of the 160 carriers run 0.015 to 0.07 turn
  per symbol off (5 to 30 dB), only one read valid records, because the
  rule wants every symbol locked: a 32APSK carrier 0.06 turn per symbol
  off, which lies 0.0025 turn from 0.0625, the offset that the outer ring's
  sixteen points cannot tell from none. The loop locked there, and its
  estimates were right (19.7 and 19.2 dB at 20 dB).

Attempt 4: a soft detector and a record-wide coherence test (model only)
-------------------------------------------------------------------------

The bound of ``lock_study.py --bound`` showed that a blind test over a whole
record could see a held carrier phase at QPSK 0 dB, 16APSK 9 dB and 32APSK
12 dB, but not at 8PSK 5 dB (26,381 symbols needed, more than a record).
Attempt 4 therefore changed the detector, the gains and the lock rule
together, in the model only. The figures come from commit ``cbaa930``.

The soft detector weights the sine of the folded angle by the symbol's
magnitude::

    w   = min(|z| / (level * RADIUS[ring]), 4) ** k      # Q2.10
    e   = w * 65536 / (2 pi) * sin(2 pi e_c / 65536)

``e_c`` is the present folded error, so ``e`` equals it for small errors at
the ring's nominal magnitude, and the loop gains keep their meaning. The
sine and cosine come from the derotator's 1,024-entry table, addressed by
the top 10 bits of ``e_c``, and ``|z|`` is the CORDIC magnitude. ``RADIUS``
is the ring's radius over the mean magnitude (Q2.14, a new constant for
each folded ring), and ``level`` is the reference that the ring decision
tracks. Dividing by the level keeps the loop gain independent of the signal
level. Because the level moves by at most 1/64 a symbol, its reciprocal can
be formed once a block. Inner APSK rings stay unfolded, as in the present
entries. Every run below used ``k`` 2. On tuning seeds 500 to 502 it gave
the most valid records for QPSK and 16APSK at every gain tried, and for
32APSK it was within a few records of ``k`` 1.

A record is valid when its coherence exceeds a threshold ``T``::

    C = sum(w cos),  S = sum(w sin),  W = sum(w**2)     # folded symbols of the record
    valid  if  C**2 + S**2 > T * W

For a folded phase that is uniform, as for a carrier that the loop does not
hold, ``(C**2 + S**2) / W`` is exponential with mean 1, so it exceeds ``T``
in a fraction ``exp(-T)`` of the records. ``T`` is 4.6 (1%) for every
constellation. The lock metric is not used.

Loop gains
  The detector's slope falls steeply with Es/No (0.12 of its noiseless value
  for QPSK at 0 dB, 0.029 for 8PSK at 5 dB), and the damping of the loop
  falls with its square root. The present gains, with a damping of 1 at high
  Es/No, give 0.17 to 0.35 at the target points, where they held at most
  15 of 24 records on the tuning seeds. The gains below set the damping near
  1 at each target point instead, with 8 fractional bits in the frequency
  word. They were chosen on the tuning seeds, and ``--slope`` gives the
  figures.

  ============= ======== ============== ============== ==================
  constellation ckp, cki integral shift detector slope damping at target
  ============= ======== ============== ============== ==================
  QPSK          4, 7     15             0.124          1.0
  8PSK          6, 7     20             0.029          0.96
  16APSK        6, 7     19             0.047          0.89
  32APSK        5, 7     16             0.092          0.85
  ============= ======== ============== ============== ==================

Commands (for 8PSK, 16APSK and 32APSK, the gains and ``--extra-shift`` 5,
4 and 1 from the table)::

    python3 model/lock_study.py --detector soft --power 2 --test coherence --threshold 4.6 \
        --frac 8 --gains 4,7 --extra-shift 0 --constellation qpsk --esno 0 2 --seeds 100 101 102
    ... --esno 5 20 30 --offset 0.02          # and --offset 0.03
    ... --esno 20 --open-loop                 # and with --offset 0
    python3 model/lock_study.py --slope 200000 --power 2 --seeds 7 \
        --gains 4,7 --extra-shift 0 --constellation qpsk --esno 0 2

Results
  Three carriers each (seeds 100 to 102, the accuracy page's carrier
  offsets, one record of acquisition and 8 measured), 24 records per row.
  The error is the mean of the valid records' estimates less the true Es/No.

  ============== ===== ========== ================ ==========================
  point          valid mean error lowest statistic present page
  ============== ===== ========== ================ ==========================
  QPSK 0 dB      24    +0.19 dB   35.7             valid from 4 dB
  QPSK 2 dB      24    +0.07 dB   216
  8PSK 5 dB      0     \-         0.1              valid from 11 dB
  8PSK 7 dB      1     -0.02 dB   0.0
  8PSK 9 dB      17    -0.04 dB   0.0
  16APSK 9 dB    8     -0.11 dB   0.1              valid from 13 dB
  16APSK 11 dB   24    -0.08 dB   111
  32APSK 12 dB   23    -0.15 dB   0.6              valid from 15 dB
  32APSK 14 dB   24    -0.22 dB   219
  ============== ===== ========== ================ ==========================

  Carriers 0.02 and 0.03 turn per symbol off, same gains (valid records of
  24 and the highest statistic):

  ============= ======== =========== =========== ===========
  constellation offset   5 dB        20 dB       30 dB
  ============= ======== =========== =========== ===========
  QPSK          0.02     0, 4.5      24, 33.0    24, 37.1
  QPSK          0.03     1, 4.8      24, 25.1    24, 26.6
  8PSK          0.02     0, 3.0      1, 5.9      2, 5.1
  8PSK          0.03     0, 4.2      0, 3.0      0, 3.2
  16APSK        0.02     0, 4.5      0, 2.9      1, 5.5
  16APSK        0.03     1, 4.9      1, 6.8      0, 3.0
  32APSK        0.02     1, 4.7      1, 9.1      1, 6.8
  32APSK        0.03     0, 3.1      0, 4.3      0, 4.4
  ============= ======== =========== =========== ===========

  With both loop gains at zero (``--open-loop``, which the mode word cannot
  give) at 20 dB, no record of the page's carriers was valid except those of
  the 32APSK carrier of seed 101 (8 of 8, highest 16.6). Its offset of
  0.00002 turn per symbol turns the outer ring only 5 times in a record, and
  its estimates were right (0.40 dB low, as on the page). With no carrier
  offset at all, every record of the stopped loop was valid, with lowest
  statistics of 3,281 (32APSK) to 14,693 (QPSK).

  Two runs separated the detector from the acquisition. With no carrier
  offset (``--offset 0``), the same loops held 8PSK at 7 and 9 dB (24 of
  24 each, lowest 41.2), 16APSK at 9 dB (23 of 24) and 32APSK at 12 dB (24
  of 24), and 8PSK at 5 dB in 9 of 24. The hard detector at the same gains
  and with the same test gave 11 of 24 at QPSK 0 dB, 3 at 16APSK 9 dB, 24
  at 16APSK 11 dB (lowest 66) and 6 at 32APSK 12 dB.

  At the same gains, ``k`` 0 and 1 gave fewer valid records than ``k`` 2 at
  QPSK 0 dB (14 of 24 each) and 8PSK 9 dB (12 and 13), about the same at
  16APSK (6 and 8 at 9 dB, 24 at 11 dB), and 24 of 24 at 32APSK 12 dB
  (lowest 5.8 and 5.3). Over 12 more 32APSK carriers at 12 dB (seeds 500
  to 511), ``k`` 0, 1 and 2 gave 88, 91 and 94 valid records of 96. The
  ``k`` 2 misses were both first measured records, while ``k`` 0 and 1 also
  lost records within held runs, so their 24 of 24 above was a favourable
  draw. Unlocked carriers at 20 dB gave the same picture at every ``k``:
  QPSK 24 of 24 at both offsets, the other constellations 0 to 4 of 24.

What reached its target and what did not
  QPSK at 0 dB met its target: 24 of 24 records valid, mean 0.19 dB high.
  The same entry fails the other half of the accuracy page, because QPSK
  carriers 0.02 and 0.03 turn per symbol off read valid at 20 and 30 dB in
  every record. Their estimates are right, but the loop follows such a
  carrier in part, and its folded phase dwells near the lock point between
  slips. For a first-order loop the record statistic then grows as
  ``N (K / 2 delta)**2`` (proportional gain ``K``, folded offset ``delta``
  in radians per symbol), not with the Rayleigh law that ``T`` assumes. A
  narrower QPSK loop (5, 7 with integral shift 17) lowered the highest of
  these statistics to 16.6, still above ``T``, and left only 11 of 24
  records valid at 0 dB, because it did not pull in. No single ``T``
  separates the two at QPSK, so the QPSK target is not met with the
  unlocked check in place.

  8PSK at 5 dB is not reached, as the bound predicted: the detector's
  slope there is 0.029 and even a carrier with no offset held in only 9 of
  24 records. 16APSK at 9 dB and 32APSK at 12 dB are not reached either,
  although the loops hold there with no carrier offset. The narrow loops
  that hold at these points pull in too slowly: the 16APSK carriers
  0.00029 turn per symbol off gave no valid record, while the one 0.00003
  off gave 8. The 32APSK misses (1 of 24 here, 2 of 96 on seeds 500 to
  511) are first measured records of carriers still pulling in, and 8PSK
  at 9 dB lost 7 records the same way. For the other constellations the
  unlocked carriers read valid in 9 of 432 records (2.1%, against the 1%
  that ``T`` was set for), with statistics of up to 9.1, from the same
  partial following.

  Over the present page the soft detector gains 1 to 2 dB where it holds
  and pulls in: 16APSK from 11 dB and 32APSK from 14 dB (24 of 24 each),
  and 8PSK at 9 dB in part. Reaching the targets would need faster
  acquisition than a loop that is narrow enough to hold (a wide loop for
  the acquisition record, or a frequency estimate), and a lock test that a
  partly following loop cannot pass. Neither was tried.

Not run
  The compressed carriers of the page, other seeds at the final gains
  except for 32APSK at 12 dB, ``k`` 0 and 1 on unlocked carriers at 5 and
  30 dB and on the stopped loop, and any RTL estimate. The soft error adds a
  table read and two multiplications to the carrier loop, whose 14-cycle
  bound has 2 cycles to spare, and a record would need three more
  accumulators in the moment SRAM. Neither was checked.
