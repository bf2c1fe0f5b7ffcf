Arzamas-ESNO specification
==========================

Arzamas-ESNO is the multi-carrier Es/No and link-margin estimator of a
carrier-monitor ASIC. It is one flat hard block (``esno``) in IHP SG13G2. It
synchronizes every carrier of a transponder blindly, measures the second,
fourth and sixth moments of each carrier's symbol magnitudes, and reports
Es/No and link margin for every carrier in report packets.

The block has ``LANES`` sync lanes (2 in this implementation, accepted from 2
to 5). Each lane takes one complex sample per cycle of ``clk_smp`` (150 MHz)
and owns 64 carriers. A shared estimator turns each completed integration
into Es/No and margin, and a report unit on ``clk_hk`` (50 MHz) keeps the
results in a report SRAM and sends them as packets. A 136-bit wideband bus
passes through the block from west to east with exactly two flop stages.

The ports, word formats and the behaviour seen at the ports are given in
the interface description. The reference model (``model/esno_model.py``) implements the
arithmetic and the latency rules of this document, and the testbench checks
the RTL against it bit for bit.

Conventions
-----------

All arithmetic is two's complement integer arithmetic.

``rhu(v, k)`` is ``v`` divided by ``2**k`` and rounded half up, for
``k >= 1``: ``floor(v / 2**k) + bit k-1 of v``. In hardware this is an
arithmetic shift with bit ``k-1`` as the carry-in of the following adder.
``rhu(v, 0)`` is ``v``. Every place where the datapath drops fraction bits
uses ``rhu``. Nothing truncates.

``shift(v, k)`` is ``v * 2**k`` for ``k >= 0`` and ``rhu(v, -k)``
otherwise.

``sat(v, n)`` clamps ``v`` to the signed range of ``n`` bits, and
``usat(v, n)`` to ``0 .. 2**n - 1``. ``wrap(v, n)`` keeps the low ``n`` bits
(unsigned) and ``swrap(v, n)`` reads them as a signed number.

Phases and angles are in turns, as unsigned 16-bit fractions (Q0.16), and
wrap modulo one turn.

Sample and carrier timeline
---------------------------

A lane receives one word per cycle at most. A sample word belongs to one
carrier of the lane, and samples arrive in blocks of 16 consecutive samples
of one carrier. A configuration word takes one input slot, so a lane with
``c`` configuration words in a window of 16 cycles carries at most
``16 - c`` samples in it.

Every sample has a *lane cycle* ``t``: the cycle in which it is registered
at the lane's input. All later pipeline events of that sample happen at
fixed offsets from ``t``, because the lane never stalls. The loop latencies
below are therefore counted in lane cycles, and the reference model works
on lane cycles directly.

Block acceptance
~~~~~~~~~~~~~~~~

The block tracker applies these rules in stream order.

1. A sample with the first-sample bit set opens a block for its carrier if
   at least 16 lane cycles have passed since the last accepted block start
   on the lane (or none was accepted since reset) and the carrier is
   enabled. Otherwise the sample is dropped, and every following sample of
   that would-be block is dropped as a stray sample. Every first sample
   closes the open block, also one that opens none (too early, or of a
   disabled carrier).
2. A sample without the first-sample bit extends the open block if its
   carrier field equals the block's carrier and the block holds fewer than
   16 samples. Otherwise it is a stray sample and is dropped.
3. A block with fewer than 16 samples is processed as far as it goes; its
   state is saved as usual.
4. Each dropped sample counts once in the lane's malformed-sample counter
   (saturating at 255); samples of a disabled carrier are dropped without
   counting.

Rule 1 spaces accepted blocks at least 16 cycles apart, which bounds every
bank's life (see `Banks and bypass`_).

Per-carrier state
-----------------

The reference model keeps the state below for each carrier. The RTL splits
it into the timing, carrier and moment parts, held in stage banks while a
block is in flight and in the lane SRAMs otherwise. Values after reset (and
for a carrier whose context is not valid) are in the last column.

=============== ====== =============================================== ===========
name            bits   meaning                                         start
=============== ====== =============================================== ===========
``hist[0..2]``  3x24   last three samples, newest first (I, Q)         0
``eta``         16     timing NCO phase, Q0.16                         0
``step``        17     timing NCO step, interpolants per sample, Q1.16 0x0F9C1
``half``        1      0: next interpolant is on time, 1: mid-point    0
``prev_on``     2x14   last on-time interpolant (I, Q)                 0
``prev_mid``    2x14   last mid-point interpolant (I, Q)               0
``phase``       16     carrier NCO phase, Q0.16                        0
``freq``        16     carrier NCO increment per symbol, signed Q0.16  0
``level``       16     level reference, unsigned                       0
``lock_metric`` 16     mean folded error magnitude, unsigned           0x4000
``m2``          40     sum of ``s2``                                   0
``m4``          48     sum of ``s4``                                   0
``m6``          48     sum of ``s6``                                   0
``count``       17     symbols in the current integration              0
``unlocked``    1      a symbol of this integration was taken unlocked 0
=============== ====== =============================================== ===========

The configuration of a carrier (its mode and requirement, see the interface
description) is not state: it is read at each block start.

Context valid flags
~~~~~~~~~~~~~~~~~~~

The lane input keeps a context valid flag for each carrier, and a block
takes its carrier's flag at its start. Reset clears every flag. The flags
change only when the lane input updates its per-carrier flags, which it
does at each accepted block start and at each carrier word that the
configuration queue takes. At each such update:

1. the flag of every carrier that is disabled at that update is cleared;
2. the flag of the carrier whose block starts is then set.

A carrier's flag is therefore clear from the first update after the mode
word that disabled it, and at the latest from the mode word that enables
it again, since that word is itself an update. A carrier that is enabled
from disabled starts its next block from the reset state of the table
above: both loops, the NCO phases, the interpolator history and the lock
metric, and, as after any carrier mode word, zero moments, count and
``unlocked``. A mode word that leaves the carrier enabled (new gains, a new
length, the same word again) keeps its flag and its state. A block of a
carrier whose flag is clear takes no bank and no save buffer entry that
still holds the carrier's old state (rules 1 to 3 of `Banks and bypass`_
apply only to a carrier whose context is valid). If the bank that the
block takes holds the old state, it is evicted as usual. If the other bank
holds it, the next block of another carrier takes that bank and writes the
old state to the SRAM before the new state can be saved, so the SRAM ends
with the new state.

The host restarts a carrier slot by disabling and enabling it, for
example one whose carrier reads no lock for several records. A slot that
runs on noise alone lets ``step`` drift to its clamp, and a carrier that
then appears pulls in only after such a restart (design review finding 35).

Timing recovery
---------------

The timing stage sees every accepted sample ``x`` (I and Q, 12 bits each)
of a block, at lane cycle ``t``. Its window is ``(a, b, c, d) = (hist[2],
hist[1], hist[0], x)``, oldest first, and an interpolant lies between ``b``
and ``c``.

NCO and strobe
~~~~~~~~~~~~~~

::

    strobe = eta < step
    mu     = usat(rhu(eta * (0x10000 + wrap(-step, 14)), 20), 12)    # Q0.12
    eta    = wrap(eta - step, 16)

``step`` is the number of strobes per sample in Q1.16, two strobes to a
symbol, so the strobe lies ``eta / step`` of a sample after ``b``. Instead
of dividing, the stage takes ``mu`` as ``eta (2 - step / 2**16)``, the
first-order expansion of that quotient. The error is at most ``(1 - step /
2**16)**2`` of a sample, which is 1.5e-3 (6 LSB of ``mu``) at 2.08 samples
per symbol and 1.6e-2 at the lower clamp ``0x0E000``, and it vanishes at
``0x10000``. Within the clamp range ``wrap(-step, 14)`` equals ``0x10000 -
step``, so the product takes 16 by 14 bits. Note that ``eta / 2**16`` alone
would place the strobe up to 0.038 of a sample early at 2.08 samples per
symbol, in a sawtooth that the loop is too narrow to follow.

After the sample, ``hist`` becomes ``(x, hist[0], hist[1])`` (newest first).
When ``strobe`` is set, the stage produces one interpolant from the window
with ``mu``. It is an on-time interpolant when ``half`` is 0 and a mid-point
when ``half`` is 1, and ``half`` toggles.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

The interpolator is a cubic Farrow interpolator, done separately on I and Q.
Its coefficients are not Lagrange's. They are fitted by least squares to
the spectrum that the matched filter leaves, a raised-cosine pulse with
roll-off 0.25, over 2.02 to 2.08 samples per symbol and mu uniform in
[0, 1). The fit is constrained to be symmetric in time (taps reversed at
1 - mu) and to give ``y = b`` at mu = 0. The constrained fit is within
0.01 dB of an unconstrained one, and the form keeps both properties for
any rounding of its four constants. ``model/farrow_design.py`` makes the
fit and the constants::

    h  = 7313 (d - a) + 21032 (b - c)          # scale 2**15
    g  = 10983 (a + d - b - c) + 720 (a + d)
    c3 = rhu(h, 15)
    c2 = rhu(2 g - 3 h, 16)
    c1 = rhu(h - 2 g - 65536 (b - c), 16)
    c0 = b

    v3 = rhu(c3 * mu, 12) + c2
    v2 = rhu(v3 * mu, 12) + c1
    y  = sat(rhu(v2 * mu, 12) + c0, 14)

============ ======= ======== ======== ======== ======== ===
sum          h, g    c3       c2       c1       v3, v2   y
============ ======= ======== ======== ======== ======== ===
width (bits) 28      13       14       14       14       14
============ ======= ======== ======== ======== ======== ===

The widths hold every sign pattern of -2048 and 2047 at every mu. ``v2``
and ``y`` peak inside the range of mu, so the check takes every mu and not
only 0 and 4095. A full-scale ``y`` stays within 2,757, so its saturation
never acts on 12-bit samples.

The interpolation error, in dB of the signal, is:

=============== ======== ======== ========
samples/symbol  2.02     2.05     2.08
=============== ======== ======== ========
this design     -40.6    -41.2    -41.8
cubic Lagrange  -32.0    -32.5    -33.0
=============== ======== ======== ========

These are figures of the fixed-point model on QPSK through the pulse,
from ``python3 model/farrow_design.py`` (commit 9f90890). The frequency-domain
calculation gives the same to within 0.1 dB. Note that the fitted set
does not reproduce a constant or a ramp exactly. Its gain at DC dips by
0.1 dB at mu = 1/2, in exchange for a smaller error near the band edge.

The constants are the shortest that keep the coefficients within an
eighth of an LSB of the exact fit, the rounding analysis of constant
multipliers in "Custom Reduction of Arithmetic in Linear DSP Transforms"
(sections "Multiplication by Constants" and "Error Analysis"). With
12-bit samples (``|x| <= 2048``) the rounded constants move ``c1``, ``c2``
and ``c3`` by at most 0.083, 0.121 and 0.040 LSB before their own
rounding. One bit less on any constant exceeds the budget (0.18 to
2.0 LSB). ``w + z = 45 / 2**11`` is small, because the even part nearly
cancels at DC, so ``g`` takes the sum ``a + d - b - c`` and costs fewer
adders than ``w (a + d) + z (b + c)``.

Each product is built from the signed digits of its constant. Each sum
is one carry-save tree, in which an addition chain would save nothing
unless its middle term were registered::

    7313 q  = (q << 13) - (q << 10) + (q << 7) + (q << 4) + q
    21032 r = (r << 14) + (r << 12) + (r << 9) + (r << 5) + (r << 3)
    10983 e = (e << 14) - (e << 12) - (e << 10) - (e << 8) - (e << 5)
              + (e << 3) - e
    720 p   = (p << 10) - (p << 8) - (p << 6) + (p << 4)

Cycle 0 registers the window sums ``q = d - a``, ``r = b - c``,
``p = a + d`` and ``e = a + d - b - c``. Cycle 1 registers ``h + 2**14``
and ``g``, and the top bits of the first are ``c3``. Cycle 2 forms
``c2``, which the ``v3`` step takes, and ``c1``. Because the registered
``H = h + 2**14`` already holds part of the rounding, they take the bits
from 16 up of ``2 g - 3 H + 5 * 2**14`` and ``H - 2 g - 65536 (b - c) +
2**14``, which equal the ``rhu`` forms above. One component takes 32 adders
(3 of them add rounding constants).

Gardner detector and timing loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each on-time interpolant ``y`` the detector forms, with ``prev_on`` and
``prev_mid`` as they stand::

    e_t = sat(rhu(prev_mid.I * (prev_on.I - y.I)
                + prev_mid.Q * (prev_on.Q - y.Q), 8), 16)

Then ``prev_on = y``. A mid-point interpolant only sets ``prev_mid``. The
loop uses the carrier's two timing shifts ``tkp`` and ``tki`` (0 to 7)::

    step = clamp(step - rhu(e_t, tki + 4), 0x0E000, 0x10000)
    eta  = usat(eta + shift(e_t, 4 - tkp), 16)

A late strobe gives a negative ``e_t``, so the proportional path lowers
``eta`` and the integrator raises ``step``, and both move the next strobes
earlier.
Because ``mu`` follows ``eta / step``, a correction of one LSB of ``eta``
moves the strobe by ``1 / step`` of a sample, which is 7.6e-6 of a symbol at
every rate, and the strobes that follow keep the same shift. ``step`` leaves
reset at ``0x0F9C1`` (2.050 samples per symbol), the middle of the pull-in
range. The time to pull in grows with the square of the rate offset, so a
reset value in the middle gives the shortest pull-in at both ends.
The correction saturates ``eta`` instead of wrapping it, because a wrap would
add or drop a strobe. When a correction lands in the cycle of a sample of the
same carrier, the sample's own update (``wrap(eta - step, 16)``) is applied
first and the saturating correction after it. Each correction is scaled by
the shifts of the block whose sample produced it.

The error of a sample at lane cycle ``t`` is added in the cycle of lane
cycle ``t + 11`` and is first used by a sample at lane cycle ``t + 12``. A
sample at cycle ``t`` therefore sees every correction from samples of its
carrier at cycles up to ``t - 12`` and none later. The NCO update of the
sample itself (``eta - step``) uses the ``step`` that includes those
corrections, and a correction that lands in the same cycle as a sample's NCO
update adds to the result.

Timing loop gains
~~~~~~~~~~~~~~~~~

The detector's gain grows with the carrier's power. Near lock the mean of
``e_t`` is about ``2560 (A / 1000)**2`` per symbol of timing error for a
carrier of ``A`` LSB rms at the input, for every constellation here at
roll-off 0.25. One LSB of ``eta`` moves the strobe by 7.6e-6 of a symbol, and
one LSB of ``step`` changes the timing by 1.6e-5 of a symbol per symbol. The
level rule sets both shifts from the carrier's level::

    tkp = tki = round(2 log2(A / 200)), clamped to 0 .. 7

This holds the loop near one operating point from 200 to 1,600 LSB rms. The
3-bit shifts move the gains in steps of two, so the rule leaves them
between 0.71 and 1.41 times the values below (0.78 for PSK at 1,000 LSB rms
and 1.27 for 16APSK at 900). A level more than 3 dB above the one that the
shifts were set for widens the loop enough to cost accuracy, so set the
shifts again when a carrier's level moves by that much.

=========================== =================================================
property (level rule)       value
=========================== =================================================
proportional gain           0.0125 of the timing error per symbol
integral gain               1.0e-4 per symbol
damping                     0.62
phase margin                56 degrees, with the correction 5 symbols late
pull-in from 2.050          PSK: median 9,400 and at most 20,000 symbols at
                            2.02, median 8,300 and at most 15,600 at 2.08.
                            APSK: median 4,600 to 4,800 and at most 12,300.
                            At 1 % from 2.050: PSK median 4,400 and at most
                            6,600, APSK median 2,000 to 2,500 and at most
                            6,200
noise-free QPSK reading     37.0, 37.4 and 37.7 dB at 2.02, 2.05 and 2.08
                            samples per symbol
=========================== =================================================

The pull-in figures come from 24 noise-free draws of each constellation and
rate, the readings from 12 (``model/timing_study.py``). One step less on
both shifts doubles both gains. PSK then pulls in within 5,800 symbols at
either end of the range, but the detector's self-noise moves the strobe
twice as much (12e-3 of a symbol rms against 6e-3), and a noise-free QPSK
carrier reads 33.7 to 33.9 dB. APSK carriers, whose self-noise is larger,
reach 31e-3 to 40e-3 of a symbol rms at those gains. The moments read the
timing jitter as noise.

A carrier therefore needs wider gains to pull in and narrower ones to be
measured. The host sets them in two steps:

1. When it enables a carrier, ``tkp`` one step below the level rule (twice
   the proportional gain) and ``tki`` at the rule, for the first record,
   which is not used.
2. After that record, both shifts one step above the level rule (half the
   gains). The carrier mode word that
   does this keeps the lock state and restarts the integration at the next
   block ("Lock state"). The host must send it while none of the carrier's
   corrections is in flight, that is when no sample of the carrier has
   entered the lane in the last 12 cycles, because a block that starts with
   corrections of the old shifts still to land is not defined.

With the proportional gain halved, the APSK timing jitter falls from 14e-3
to 7.9e-3 of a symbol rms, and the APSK readings at 20 dB rise by 0.07 to
0.17 dB. The integral gain is kept at or below the rule's because of the
noise that the matched filter leaves, whose roll-off band the detector
reads. At low Es/No it moves ``step`` in a random walk, and once the rate
lies far enough from the carrier's, the detector no longer pulls it back.
With twice the rule's integral gain in the first record and the rule's after
it, QPSK at 0 dB read 0.33 dB low on average and 0.51 to 0.99 dB low in 7 of
60 draws. In the worst of them ``step`` had walked to 2.15 samples per
symbol on a carrier at 2.03. With the gains above, every draw read within
0.2 dB (run record "Accuracy behind the matched filter"). The accuracy page
uses this procedure. At 1,500 LSB rms ``e_t`` saturates only on rare symbols
during acquisition.

Carrier recovery
----------------

The carrier stage sees every on-time interpolant ``y`` of a carrier. Its
lane cycle is that of the sample that produced it.

Derotator
~~~~~~~~~

::

    k   = wrap(rhu(phase, 6), 10)
    cs  = COS[k],  sn = SIN[k]            # round(8191 * cos(2*pi*k/1024)), ...
    z.I = rhu(y.I * cs + y.Q * sn, 13)
    z.Q = rhu(y.Q * cs - y.I * sn, 13)
    phase = wrap(phase + freq, 16)        # advance with every symbol

The tables hold 1,024 entries of 14 bits, built from a quarter-wave table of
257 entries by symmetry. ``z`` fits 15 bits.

CORDIC vectoring
~~~~~~~~~~~~~~~~

::

    x, y  = 4 * z.I, 4 * z.Q              # two guard bits, 19-bit signed
    theta = 0
    if x < 0:  x, y, theta = -x, -y, 0x8000
    for i in 0 .. 11:
        if y >= 0:  x, y, theta = x + rhu(y, i), y - rhu(x, i), theta + ATAN[i]
        else:       x, y, theta = x - rhu(y, i), y + rhu(x, i), theta - ATAN[i]
        if i == 7:  mag8 = x
    ATAN[i] = round(2**16 * atan(2**-i) / (2*pi))
    mag = x

``theta`` wraps at 16 bits. Two iterations are done in each cycle. The
magnitudes carry the CORDIC gain (1.6468 after 12 iterations), which cancels
in every ratio below.

Level reference and ring decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    m     = rhu(mag8, 2)
    thr0  = rhu(level * RATIO0, 14)       # RATIOn: Q2.14, per constellation
    thr1  = rhu(level * RATIO1, 14)
    ring  = 0
    if RINGS >= 2 and m >= thr0: ring = 1
    if RINGS >= 3 and m >= thr1: ring = 2
    level = level + rhu(m - level, 6)

The thresholds use the level before this symbol's update. Carriers on one
lane arrive at different levels, and the level reference makes the ring
decision follow each carrier's own level.

Folded phase error and carrier loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    e_c = swrap(theta * POINTS[ring] - OFFSET[ring], 16)
    if POINTS[ring] != 0:
        lock_metric = lock_metric + rhu(abs(e_c) - lock_metric, 5 + LOCK_SHIFT)
    freq  = wrap(freq + rhu(e_c, cki + 8), 16)
    phase = wrap(phase + rhu(e_c, ckp + 2), 16)

``e_c`` is the phase error times the ring's point count, in turns. The
constellation gives ``POINTS`` and ``OFFSET`` for each ring, and the carrier
gives the shifts ``ckp`` and ``cki``. The proportional gain per symbol is
``POINTS / 2**(ckp + 2)`` and the integral gain ``POINTS / 2**(cki + 8)``,
so the loop sees the mean point count over its symbols.

The error of a symbol at lane cycle ``t`` reaches the state in the cycle of
lane cycle ``t + 11`` and is first seen by the derotator at ``t + 12``: a
symbol at cycle ``t`` is derotated with the phase that includes every
correction of its carrier from symbols at cycles up to ``t - 12``, and the
per-symbol advance of every earlier symbol. When a correction and a symbol's
advance meet in one cycle, both are added (``phase + freq + rhu(e_c,
ckp + 2)``, with ``freq`` before the correction). ``lock_metric`` follows the
same rule.

Each symbol is decided and folded with the entry of its own block, also
where the carrier's next block starts under another constellation before
the symbol's error is formed.

A carrier is *locked* while ``lock_metric < LOCK_LIMIT`` of its
constellation. Each symbol takes the lock state as seen by its derotation.

Carrier loop gains
~~~~~~~~~~~~~~~~~~

The correction reaches the derotator 5 symbols after its symbol. The shifts
``ckp`` and ``cki`` come with each carrier's mode word (interface
description, section "Lane words", carrier words). For operation near the lowest usable Es/No
they take the values below, which give loops narrower than a gain of 1/16,
because the folded error of such a carrier is mostly noise. The accuracy
table uses them.

============= ============ ====== ======== ============ ======== ======= ============
constellation rings folded mean   ckp, cki proportional integral damping phase margin
                           POINTS          gain         gain             (degrees)
============= ============ ====== ======== ============ ======== ======= ============
QPSK          the one ring 4      5, 6     1/32         2.4e-4   1.0     66
8PSK          the one ring 8      6, 7     1/32         2.4e-4   1.0     66
16APSK        outer (12)   9      6, 7     0.035        2.7e-4   1.06    66
32APSK        outer (16)   8      6, 7     1/32         2.4e-4   1.0     66
============= ============ ====== ======== ============ ======== ======= ============

If every ring is folded by its own point count, rings of different symmetry
hold the loop at other phases too. 16APSK then settles about a twelfth of a
turn from a true point, where the inner ring's error stays near a third of a
turn, and 32APSK has several such points. The block does nothing to leave
them. The entries below avoid them instead: they give the inner rings
``POINTS`` 0 and ``OFFSET`` 0, so that those symbols add no error and the
detector has the outer ring's symmetry alone. The loop then settles at one
of the outer ring's 12 or 16 phases from any start, and because the moments
use the magnitude only, it does not matter which.

Lock state
~~~~~~~~~~

``lock_metric`` is the running mean of ``abs(e_c)`` (0 to 32,768) over the
carrier's symbols of folded rings, with a shift of ``5 + LOCK_SHIFT`` from
its constellation entry: about the last 32 symbols at ``LOCK_SHIFT`` 0 and
1,000 at 5. Symbols of a ring with ``POINTS`` 0 leave it unchanged, so the
metric of an unlocked carrier, whose folded error is uniform, is 16,384 for
every constellation and every ring decision. A locked carrier's metric falls
with its Es/No, to about 14,000 at the lowest points below and 2,500 for
QPSK at 20 dB. The metric starts at 16,384 after reset and when a carrier's
lock starts again (below).

Two kinds of entry are in use:

=================== ========== ========== =========================================
use                 LOCK_SHIFT LOCK_LIMIT behaviour
=================== ========== ========== =========================================
operation           5          15000      lock from the lowest points below;
                                          about 110 symbols to lock at 20 dB and
                                          1,500 near the lowest point
fast acquisition    0          12000      lock from about 10 dB (QPSK) in a few
                                          tens of symbols; most testbench runs
=================== ========== ========== =========================================

With ``LOCK_SHIFT`` 5 the metric of an unlocked carrier has a standard
deviation of about 210, and in the model unlocked carriers (0.02 turn per
symbol of carrier offset, far beyond the pull-in range) never took it below
15,546 over 100,000 symbols, from QPSK at 1 dB to 32APSK at 30 dB. At
0.03 turn per symbol the loop follows such a carrier in part, and the
metric of 8PSK at 30 dB dipped to 14,963, below the limit, for a few
symbols. Such a carrier still reads unlocked, because a record reads
locked only if the metric stays below the limit throughout. With
``LOCK_SHIFT`` 0 the deviation is about 1,190, and 12,000 lies 3.7 of them
below 16,384. A record reads locked (bit 0 of its margin set) only if every
one of its symbols was locked. With the operation entries and the gains
above, a record of 16,384 symbols reads locked from about 4 dB (QPSK),
11 dB (8PSK), 13 dB (16APSK) and 15 dB (32APSK). The page "Estimator
accuracy" of release 1.0 gives the model's figures. Of the three records
above these points that read unlocked there, two (8PSK at 12 dB, 32APSK with
compression 0.05 at 22 dB) are about 3 dB and 7 dB low, after the timing
loop had slipped. Such a record reads bit 0 clear, so the host can leave it
out. The third (32APSK with compression 0.05 at 18 dB) lost its lock for a
short rise of the metric and is right. Each row of that page is one carrier,
so a point near these limits can lose a record on another draw: over 12
carriers each, 16APSK at 13 dB gave 90 of 96 locked records and 32APSK at
15 dB 92 of 96.

Below these points the loops no longer hold with gains that the mode word
can give, and no lock rule on the folded error can tell them from an
unlocked carrier. Narrower loops need an integral shift beyond 15 and
fractional bits in the frequency word, and even then, in the model, QPSK
held from about 2 dB, 8PSK from 9 dB, 16APSK from 12 dB and 32APSK from
14 dB, where the mean folded error of a whole record only just parts from
that of an unlocked carrier. At 8PSK 5 dB and 16APSK 9 dB the hard-decision
detector no longer holds the phase even with no carrier offset. For QPSK at
2 dB a carrier tracked with no phase error at all would give a metric of
14,850; for 8PSK at 5 dB even that ideal figure is 16,100, within two
standard deviations of an unlocked carrier. The
estimates themselves do not need the loop, since the moments use the
magnitude only: from QPSK at 0 dB and 8PSK at 5 dB, the mean of records of
16,384 symbols is within 0.2 dB of the true Es/No. Release 1.0 reported
those records as "no estimate". Release 1.1 reports them with bit 0 clear.

Every blind lock test is limited by the coherence that the symbols keep
once the carrier phase is held exactly. The best statistic of this kind,
``abs(z)**k * exp(j*M*(theta - phi))`` on each ring with the ring decided
by magnitude, has a coherence per symbol of 6.0e-3 for QPSK at 0 dB, 5.3e-4
for 8PSK at 5 dB, 2.3e-3 for 16APSK at 9 dB and 4.2e-3 for 32APSK at
12 dB. A test over one record that passes one unlocked record in a hundred
and misses one locked record in a hundred needs about 14 divided by that
coherence in symbols, which gives the following figures.

============= ======== ================== ============= ==================
constellation target   symbols needed     lowest locked symbols needed
============= ======== ================== ============= ==================
QPSK          0 dB     2,352              4 dB          239
8PSK          5 dB     26,381             11 dB         171
16APSK        9 dB     5,985              13 dB         209
32APSK        12 dB    3,343              15 dB         295
============= ======== ================== ============= ==================

At 8PSK 5 dB no blind test can judge lock within a record of 16,384
symbols. The other three targets lie within the bound, but need a detector
that weighs each symbol by its magnitude and a coherence test over the
whole record, which is a new carrier stage. The figures come from
``model/lock_study.py --bound 1000000 --seeds 7`` (one million symbols a
point).

Such a carrier stage was tried in the model. With the sine of the folded
error weighted by the squared magnitude, gains set for a damping near 1 at
each target point and a coherence test over the record, QPSK read locked at
0 dB in every record, but QPSK carriers 0.02 and 0.03 turn per symbol off
then read locked too, because a loop wide enough to pull in follows them in
part. 16APSK read locked from 11 dB and 32APSK from 14 dB, and 8PSK at
5 dB, 16APSK at 9 dB and 32APSK at 12 dB were still missed, since a loop
narrow enough to hold there does not pull in within the acquisition record.
Reaching them needs a separate frequency acquisition as well.

The four attempts above aimed at a lock test that would let a record be
valid at the targets. Release 1.1 leaves the lock rule as it is and takes
the lock state out of the estimate's validity instead, so the targets are
met by the moments alone and the lock state is reported beside them. With
the operation entries and the host's timing gains ("Timing loop gains"),
the lock bit reads set in 8 of 8 records of 16,384 symbols in each of 60
draws from these points:

============= ============= ==============================================
constellation 8 of 8 in     below that point, draws with 8 of 8
              every draw
============= ============= ==============================================
QPSK          5.0 dB        59 of 60 at 4.5 dB, 43 of 60 at 4.0 dB
8PSK          11.5 dB       59 of 60 at 11.0 dB, 51 of 60 at 10.5 dB
16APSK        14.0 dB       14 of 19 at 13.0 dB
32APSK        16.5 dB       59 of 60 at 16.0 dB
============= ============= ==============================================

Each draw has its own rate between 2.02 and 2.08 samples per symbol, its
own symbols, carrier offset and start, and the noise that the channelizer's
matched filter leaves. The figures come from ``model/accuracy.py --draws 60
--point`` at each point (run record "Accuracy behind the matched filter").
A draw below these points loses one to four of its eight lock bits, and
every record still gives its estimate.

The lock state has these limits:

* It follows the loss of a carrier with a delay. A QPSK carrier locked at
  20 dB that jumps far beyond the pull-in range reads unlocked after about
  2,000 symbols of folded rings at ``LOCK_SHIFT`` 5 (up to 2,500, and for
  32APSK, half of whose symbols are folded, about 5,000 symbols). Records
  that end within that time still read locked.
* The lock bit reports a small folded error, not a working loop. A loop
  that has stopped, with its phase no longer corrected, reads unlocked
  only if the carrier's offset exceeds about 0.002 / ``POINTS`` turn per
  symbol. At smaller offsets the folded error drifts slowly and
  stays below the limit for long stretches. The estimates of such records
  are still right, because the moments use the magnitude only.
* It does not check the entry against the carrier. A carrier of one
  constellation configured as another can read locked and give a wrong
  estimate (a 16APSK carrier at 20 dB under the QPSK entry reads about
  8 dB).

A carrier's lock starts again at the first block whose first sample follows
a carrier mode word that changes its constellation or enables it from
disabled. Other mode words (a new integration length or new gains, or the
same word again) restart the integration but keep the lock state, so the
next record of a locked carrier reads locked. Because each symbol of a
record must be locked, the first record after the lock starts again reads
bit 0 clear.

Carrier loop budget
~~~~~~~~~~~~~~~~~~~

The loop must close within 14 cycles. It closes in 12.

===== ==========================================================
cycle stage
===== ==========================================================
0     derotator input register, phase from the bank, table address
1     sine and cosine tables
2     four products
3     sums, rounding, quadrant pre-rotation
4     CORDIC iterations 0 and 1
5     iterations 2 and 3
6     iterations 4 and 5
7     iterations 6 and 7, ``mag8``
8     iterations 8 and 9; level and thresholds from ``mag8``
9     iterations 10 and 11; ring decision
10    folded error ``e_c``, registered
11    integrator and NCO update, visible at cycle 12
===== ==========================================================

Timing loop budget
~~~~~~~~~~~~~~~~~~

The timing loop closes in 12 cycles, which also bounds its bank life.

===== =========================================================================
cycle stage
===== =========================================================================
0     NCO, strobe and ``mu`` (one 16 by 14 multiplier); window from the bank
1     Farrow sums ``h`` and ``g`` (shift and add)
2-3   ``c2`` and ``c1``, ``v3``
4-5   ``v2``
6-7   ``y``
8-9   Gardner products
10    ``e_t``, registered
11    ``eta`` and ``step`` update, visible at cycle 12
===== =========================================================================

The on-time interpolant enters the carrier stage (its cycle 0) at timing
cycle 8.

Moments
-------

Every on-time symbol adds to its carrier's moments::

    u  = usat(rhu(mag, 3), 12)
    s2 = u * u                              # 24 bits
    s4 = rhu(s2 * s2, 16)                   # 32 bits
    s6 = rhu(s4 * s2, 24)                   # 32 bits
    m2, m4, m6 = m2 + s2, m4 + s4, m6 + s6
    count      = count + 1
    unlocked   = unlocked or not locked

When ``count`` reaches ``2**L`` of the carrier's integration length, the
lane emits a record (``m2``, ``m4``, ``m6``, ``L``, ``unlocked``, lane,
carrier, constellation and required Es/No) and clears all five fields, so
the next symbol starts a new integration. ``L`` is 4 to 16. A carrier mode
word (which sets constellation, length and enable) restarts the carrier's
integration at the first block whose first sample follows it: that block
starts from zero moments, count and ``unlocked``, whether its state comes
from the SRAM or from a bank. Where the word also starts the lock again
("Lock state"), the block starts from ``lock_metric`` 16,384. The metric is
set in the carrier stage's switch cycle, and a correction that lands in the
same cycle does not update it, while later corrections from the carrier's
previous block do, with the LOCK_SHIFT of the new block's entry.

Estimator
---------

The estimator turns a record into Es/No in signed Q7.8 dB. Its method uses
the combinations of moments in which the noise cancels. With ``S`` the
signal power, ``N`` the noise power and ``ka = E|a|^4 / S^2``,
``k6 = E|a|^6 / S^3`` of the constellation, complex Gaussian noise gives::

    M2 = S + N
    M4 = ka S^2 + 4 S N + 2 N^2
    M6 = k6 S^3 + 9 ka S^2 N + 18 S N^2 + 6 N^3

so that ``c4 = 2 M2^2 - M4 = (2 - ka) S^2`` and ``c6 = M6 - 9 M4 M2 + 12
M2^3 = (k6 - 9 ka + 12) S^3`` hold no noise term. Either gives ``S``, and
``N = M2 - S``. Amplitude compression of an APSK carrier moves its ring
ratio and with it ``ka`` and ``k6``, which biases each estimate of ``S``.
The estimator takes the weighted mean of the two in the log domain::

    log2 S = A log2 c4 + B log2 c6 + C

The constellation gives ``A``, ``B`` and ``C``. For a PSK constellation
``A = 1/2``, ``B = 0`` and ``C = -log2(2 - ka) / 2``. For APSK the weight
is chosen so that the first-order change of the two estimates with the ring
ratio cancels at the compression that the entry is set for. ``B`` is
rounded to an even number of LSBs and ``A`` set to ``(1 - 3 B) / 2``, so
that ``2 A + 3 B`` is exactly 1 and the estimate does not depend on the
carrier's level. ``C`` is then ``-(A log2(2 - ka) + B log2(k6 - 9 ka + 12))``
with the rounded weights.

Set an entry for the carrier's compression. A 16APSK entry set for no
compression reads 0.4 dB high at 20 dB on a carrier with beta 0.10, where
beta is the AM/AM curve ``r (1 - beta r**2)`` on the unit-power
constellation. 32APSK is more sensitive, and its entry reads about 0.6 dB
high at 20 dB on a carrier 0.025 in beta from the compression it was set
for.

Fixed-point steps
~~~~~~~~~~~~~~~~~

The moments are normalized to block floating point with 20 fraction bits
(Q.20), and the logarithms carry 18 (Q6.18, 24 bits, signed). ``msb(v)`` is
the index of the highest set bit.

1. If ``m2 == 0`` the result is "no estimate". ``b = msb(m2)``.
2. Normalize, so that ``m2n`` lies in ``[1, 2]``::

       m2n = shift(m2, 20 - b)                         # 22 bits
       m4n = usat(shift(m4, 36 + L - 2b), 26)          # Q6.20
       m6n = usat(shift(m6, 60 + 2L - 3b), 29)         # Q9.20

3. Products::

       p2  = rhu(m2n * m2n, 20)
       p3  = rhu(p2 * m2n, 20)
       r42 = rhu(m4n * m2n, 20)
       c4  = 2 * p2 - m4n
       c6  = m6n - 9 * r42 + 12 * p3

   If ``c4 <= 0`` the result is "no estimate". If ``c6 <= 0``, ``c6`` is
   taken as 1.
4. ``lg(v)`` for ``v > 0`` gives ``log2(v / 2**20)`` in Q6.18, interpolated
   linearly between the 257 entries of ``LOG``::

       e = msb(v);  f = rhu(v * 2**20, e) - 2**20      # 0 .. 2**20
       if f == 2**20: e, f = e + 1, 0
       j = f >> 12;  t = f & 0xFFF
       lg(v) = (e - 20) * 2**18 + LOG[j] + rhu((LOG[j+1] - LOG[j]) * t, 12)
       LOG[j] = round(2**18 * log2(1 + j / 256)),  j = 0 .. 256

5. ``lgS = rhu(A * lg(c4), 14) + rhu(B * lg(c6), 14) + 16 * C``, with ``A``,
   ``B`` and ``C`` signed Q2.14 (16 bits each).
6. ``S`` from ``lgS``, interpolated the same way between the 257 entries of
   ``EXP``::

       k = lgS >> 18  (floor);  j = (lgS >> 10) & 0xFF;  t = lgS & 0x3FF
       S = shift(EXP[j] + rhu((EXP[j+1] - EXP[j]) * t, 10), k)
       EXP[j] = round(2**20 * 2**(j / 256)),  j = 0 .. 256

7. ``N = m2n - S``. If ``N <= 0`` the result is "no estimate". Release 1.0
   took ``N`` as 1 there.
8. ``esno = clamp(rhu((lgS - lg(N)) * 12330, 22), -32767, 32767)``. The
   constant 12330 is ``10 log10(2)`` in Q.12, built by shift and add.
9. ``half = clamp((esno - required + 1) >> 1, -16383, 16383)``, the margin
   rounded half-up to 1/128 dB, and ``margin = 2 * half + lock``, where
   ``lock`` is 1 if ``unlocked`` is clear. Release 1.0 took ``margin =
   clamp(esno - required, -32767, 32767)``.

The word lengths follow from the noise term. ``N = m2n - S`` is small at
high Es/No, so an error of ``d`` (in log2) in ``lgS`` moves the result by
``3.01 (1 + Es/No) d`` dB, 3,000 times ``d`` at 30 dB. The aim is an
arithmetic error within about 0.02 dB up to 30 dB.

============================== ============================ ==================
source                         largest error                effect at 30 dB
============================== ============================ ==================
``m2n``, ``S``, ``N`` at Q.20  2**-21 of ``m2n``            0.002 dB
``lgS`` at Q6.18               2**-19 in log2               0.006 dB
``lgS`` at Q6.16 instead       2**-17 in log2               0.023 dB
``LOG``, interpolated          2.8e-6 in log2, before the   0.004 dB (PSK)
                               weights
``EXP``, interpolated          0.9e-6 of ``S``              0.004 dB
plain 256-entry tables         0.0028 in log2 (``LOG``),    several dB
                               0.0014 of ``S`` (``EXP``)
============================== ============================ ==================

The APSK weights multiply the errors of ``lg(c4)`` and ``lg(c6)`` by
``|A| + |B|``, about 2.5, and ``c6`` is a small difference of larger
terms. On moments without sampling noise the result stays within 0.012 dB
of the same formula in floating point up to 25 dB, and within 0.017 dB
(PSK) and 0.032 dB (APSK) at 30 dB.

"No estimate" is the code ``0x8000`` in both fields. The lock state does
not decide it: a record with ``unlocked`` set gives its estimate with bit 0
of the margin clear, because the moments use the symbol magnitudes only and
do not need the carrier phase. Release 1.0 reported "no estimate" for such a
record.

Two cases give an estimate that looks valid and is not. Under another
constellation's entry the weights and ``C`` do not fit the carrier: an APSK
carrier under a PSK entry reads 2 to 10 dB low, and a PSK carrier under an
APSK entry reads up to 5.5 dB high or, where its noise term comes out at or
below zero, "no estimate". An enabled carrier with noise only gives an
estimate in part of its records, at most -1.2 dB under a PSK entry and up
to 29 dB under an APSK entry at 1,024 symbols (6 dB at 16,384). Such
records come from carriers that do not lock, so read the lock bit with
them. The run record "Model runs for the release 1.1 review" gives the
model's figures.

Accuracy
~~~~~~~~

The accuracy table is made by ``model/accuracy.py``, which draws each case
through the whole model (interpolator, loops and estimator) with the host's
timing gains, and is kept as the page "Estimator accuracy". At high Es/No
the timing recovery sets the floor, not the arithmetic. The fitted
interpolator leaves -40.6 to -41.8 dB of the signal as error, and the
timing jitter of the closed loop adds about as much for PSK and more for
APSK. Over a finite integration the APSK symbol mix also moves the fourth
and sixth moments, which the estimator reads as noise, so an APSK record of
16,384 symbols at 20 dB spreads by 0.25 to 0.5 dB.

Constellation entries
~~~~~~~~~~~~~~~~~~~~~

The accuracy table uses these entries, set for no compression, and adds
entries set for the compression of its compressed carriers. They carry
``LOCK_SHIFT`` 5 and ``LOCK_LIMIT`` 15000. Most testbench runs use the
same entries with ``LOCK_SHIFT`` 0 and ``LOCK_LIMIT`` 12000 (fast
acquisition, "Lock state"). Fields not listed are 0.

========== ===== ========== ================ ============== ====== ====== ======
entry      RINGS POINTS     OFFSET           RATIO0, RATIO1 A      B      C
========== ===== ========== ================ ============== ====== ====== ======
0 QPSK     1     4          0x8000           -              8192   0      0
1 8PSK     1     8          0                -              8192   0      0
2 16APSK   2     0, 12      0, 0x8000        13210          27578  -12924 27430
3 32APSK   3     0, 0, 16   0, 0, 0          8224, 17369    23078  -9924  23428
========== ===== ========== ================ ============== ====== ====== ======

The ring thresholds lie halfway between adjacent radii over the mean
magnitude (radius ratios 2.85 for 16APSK, 2.84 and 5.27 for 32APSK).

Lane pipeline
-------------

From the north port register, every lane has the same number of register
stages to its block tracker. The block tracker takes the block decisions
and the configuration words in stream order and starts the restore of a
block when its first sample arrives. The samples then wait in a lookahead
delay line of 8 cycles, which lets the restore land before the block's
first sample reaches the timing stage.

Banks and bypass
~~~~~~~~~~~~~~~~

Each of the three stages (timing, carrier, moment) holds its part of the
state in two banks. The context control picks one bank tag for each block
when the block's first sample reaches the block tracker, and the same tag
serves all three stages. The tag travels with every sample, symbol and
error, so a late correction lands in its own block's bank. A stage switches
to the tagged bank when the block's first sample reaches it: at timing cycle
0, carrier cycle 0 (timing cycle 8) and at the moment accumulator (timing
cycle 24).

A bank keeps its carrier's state after the block has passed, until a later
block needs the bank for another carrier. Only then is the old state evicted
to the save buffer and written to the SRAM. The tag and the bank's contents
follow these rules, in order of preference:

1. the live bank, if it holds the same carrier and the carrier's context is
   valid (a carrier that fills consecutive blocks keeps its bank);
2. the other bank, if it holds the same carrier and the carrier's context
   is valid;
3. the other bank, loaded from the save buffer entry of that carrier, if
   one waits to be written and the carrier's context is valid;
4. the other bank, loaded from the restore staging buffer, which is filled
   from the SRAM at the block start and updated by any save write of that
   carrier that lands after its read;
5. the other bank, loaded with the reset state, for a carrier whose context
   is not valid.

A bank's state stops changing 12 cycles after its block's last sample (the
loop latency of the timing and carrier stages; the moment accumulator has
no feedback), and accepted blocks start at least 16 cycles apart. When a
block takes the other bank, the block that last used it started at least
16 cycles before the block in between, so its last correction has landed
and the bank can be evicted in the switch cycle. Two banks therefore
suffice for any sequence of carriers (A B C, A B A, A A and short blocks
alike), and no third bank is needed.

SRAM ports and queues
~~~~~~~~~~~~~~~~~~~~~

Each lane has a context SRAM (timing and carrier state, 4 words a carrier
at address ``4c`` to ``4c+3``) and a moment SRAM (words 0 to 2 moments,
word 3 the carrier's configuration). Each single port is given, in each
cycle, to the first of:

1. the restore reads of a block, at fixed offsets 1 to 4 after its start;
2. the configuration write queue (moment SRAM only);
3. save writes, in the order the banks drained.

A block needs 4 reads and 4 writes on the context SRAM and 4 reads and 3
writes on the moment SRAM. A whole block of 16 samples with ``c``
configuration words among them spans at least ``16 + c`` cycles and needs
``7 + c`` slots of the moment SRAM, so the port keeps up with any stream of
whole blocks. The queue fills only during the 4 restore reads and while
save writes wait, which is 7 cycles at most in each block, because a moment
save that has waited 4 cycles goes ahead of the queue. A depth of 8
therefore never overflows on whole blocks. Short blocks are malformed
input: a stream of one-sample blocks with 15 configuration words in every
16 cycles asks for 22 slots in 16 cycles, and there the queue overflows and
the dropped words are counted.

The restore of word 3 merges, by bit mask, every queued configuration
write of the same carrier, so that a configuration word applies exactly to
every block whose first sample follows it.

Record queue
~~~~~~~~~~~~

The integration length is at least 16 symbols, and a block gives at most 8
symbols, so a carrier completes at most one record per two blocks and a
lane at most one record per block. A record leaves the lane through a
two-entry queue, which covers two records in adjacent cycles at a block
switch while the estimator serves the other lanes. The estimator takes one
record every 2 cycles, round robin over the lanes, so a lane is served
within ``2 * LANES`` cycles (4 at two lanes, 10 at five), well inside the
16 cycles of a block.

Size and lane count
-------------------

The lane count is the block's sizing parameter. It was set from the first
synthesis of the whole RTL at the planned four lanes, which gave 248,029
cells: about 56,000 in each lane and 22,000 in the shared units, against a
planned 25,000 a lane. Two lanes came nearest the planned 105,000 cells and
stay within what one sign-off level takes at this node, so the block
carries 128 carriers at 300 Msps, with five SRAMs. Every script takes
``LANES`` as a parameter, so the floorplan, SRAM count and ports follow it.

Release 1.3 keeps the function and every port latency of release 1.2 and
recovers part of the lane. The lanes share one constellation table in the
configuration decoder, the context control stages its restored words as
the load state, the moment stage has one accumulator and squares by
halves, its record register is folded into the record queue, and the
timing stage updates its banks with one set of adders. A lane then takes
50,376 cells and 0.740 mm2 of standard cells (lane 1; lane 0 takes 50,291
cells and 0.739 mm2), counted in the block's synthesis of release 1.3's
RTL with its SRAMs aside, against 58,257 cells and 0.873 mm2 in release
1.2.
The block synthesizes to these sizes at each lane count (run record "Lane
size of release 1.3"):

====== =========== ================ ======
lanes  cells       standard cells   SRAMs
====== =========== ================ ======
2      134,320     2.030 mm2        5
3      188,430     2.813 mm2        7
4      242,982     3.598 mm2        9
5      296,055     4.373 mm2        11
====== =========== ================ ======

Most of the lane is the datapath that every sample passes through at one
sample per cycle, with the stage counts of the loop budgets above (about
33,000 cells), so the lane stays above the 30,000 cells aimed at. Two
lanes remain nearest the planned 105,000 cells, and three already pass
the 150,000 that one sign-off level takes, so the block stays at two
lanes.

Clocking
--------

``clk_smp`` enters at the middle of the north edge and clocks everything
except the report unit, which runs on ``clk_hk`` from the middle of the
south edge. The only crossings are the result FIFO (Gray pointers), each
reset into the other domain, and the two reset inputs.

SRAM read data arrives 5.29 ns after the SRAM clock at the slow corner, so
every read data bit lands in a flop at the macro edge with no logic before
it, and every SRAM input comes straight from a flop. The SRAM clock pins are
tapped higher in the tree, about 1.0 ns ahead of the flops at the slow
corner, which gives the hold time that their data and mask pins need. Where
the nearest tap is too early, delay cells between the tap and the SRAM's
clock buffer make up the difference.

On the layout of release 1.7 the route check (``make check-route``, the
build of whole sign-off run 77) reads these leads and the SRAM pins'
margins:

======================= ======= ========= ========== ========== ==========
SRAM                    lead    read data pins setup pins hold  pins hold
                        (slow)  (slow)    (slow)     (slow)     (fast)
======================= ======= ========= ========== ========== ==========
lane 0 context          0.822   0.704     4.112      0.066      0.068
lane 0 moment           0.924   0.939     4.171      0.079      0.079
lane 1 context          0.956   1.322     4.290      0.216      0.086
lane 1 moment           0.972   1.200     4.426      0.218      0.093
report (``clk_hk``)     1.133   13.443    15.020     0.315      0.133
======================= ======= ========= ========== ========== ==========

All figures are in ns. The lead is taken on the mean clock arrival of the
registers, and the margins are the worst slacks into the SRAM's pins and
from its read data.

Clock gating
~~~~~~~~~~~~

Clock gates are instances of ``clock_gate``, which wraps the kit's
``sg13g2_slgcp_1``. A gate's enable is a signal that the logic already has,
except in the result FIFO. There each entry's gate takes its enable from a
select flop of its own, set in the cycle in which the entry is taken. The
other clock domain reads the entries, and a reset can only lower such an
enable, so no spread of a reset's clears loads another entry. Most gates hold registers that load only while that enable is high, so the
gate does not change what they hold. The lane input, lane datapath and
estimator datapath gates stop whole pipelines, and stay open until the last
valid sample or record has left them. The SRAM wrapper clocks its read data
flops only in the cycle after an access, because the macro output changes
only after an enabled edge. ``scan_en`` opens every gate, so that the flops
behind them shift in scan mode.

The register groups below, of more than 32 flops each, stay on the
free-running clock. Synchronizers and smaller control registers are not
gated either.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - reason
   * - pass-through stages (``west``, ``wb_out``)
     - 272
     - It loads every cycle and has no valid.
   * - lane input port (``port_valid``, ``port_data``, ``repeat_valid``)
     - 35 a lane
     - Its only enable would be ``chan_valid``, straight from the port and
       high in nearly every cycle under load. ``port_valid`` also opens the
       lane's input gate.
   * - decoder input (``entry_valid``, ``entry``, ``request``,
       ``malformed_lane``, ``dropped_lane``)
     - ``48 * LANES + 1``
     - It loads every cycle. The lane counts are copied every cycle, and no
       enable exists.
   * - decoder table broadcast (``tab_we``, ``tab_index``, ``tab_field``,
       ``tab_value``)
     - ``24 * LANES``
     - It loads every cycle. A lane's table takes the value only with
       ``tab_we``.
   * - estimator issue control (``waiting``, ``last_lane``,
       ``granted_last``, ``valid``)
     - 32 at two lanes, 35 at four
     - ``valid`` shifts every cycle and is the enable of the estimator's
       datapath gate.

The run record "Clock gating share and the added gates" gives the share of flops behind a gate in each
unit.

Floorplan
---------

The outline is derived from the synthesized netlist as a 2:1 rectangle,
twice as tall as wide, at 62% starting utilization. The cells take 2.31
mm2 with every flop counted as its scan twin and the five SRAMs 0.47 mm2,
which needs a core of 4.47 mm2. A core width ``w`` with a height of
``2 w + 20`` um, snapped to whole sites (0.48 um) and rows (3.78 um),
gives a core of 1,490.88 um by 3,001.32 um and a die of 1,510.88 um by
3,021.32 um with the core 10 um inside it on every side
(``scripts/outline.py``). The floorplan reports the starting utilization
of the netlist against this core.

The core is cut into bands from north to south: lane 0, lane 1, the
corridor, lane 2 to lane ``LANES-1`` and the shared band. Each lane's
inputs come from the north edge and its records go south to the
estimator, so the lanes stack in input order above the corridor and the
shared units lie below it. The corridor is 121 um tall and carries the
pass-through bus from the west edge to the east edge on Metal3 and Metal5,
with ``wb_in`` and ``wb_out`` bits at the same heights. The other bands
share the core in proportion to their cell and SRAM area. Because the
corridor carries released pins, ``BAND_BOTTOMS`` holds the band edges that
release 1.3 drew this way (lane 0 from 1,942.92 um, lane 1 from 876.96 um,
the corridor from 756.00 um), so that a later netlist moves no pin. In each lane band
both SRAMs sit at the west edge (context SRAM on top, R0, and moment SRAM
below, MX, with their pins facing each other and the lane's logic between
them and east of them), with a 40 um halo. The report SRAM sits near the
south edge, facing the report pins.

Each unit gets an area drawn from its cell area before placement. The
lanes take their bands, and each pass-through stage takes 180 um of the
corridor at a third and at two thirds of its width, so that no net of the
bus runs much over a third of the width. In the shared band the
report unit keeps the strip around the report SRAM, the result FIFO lies
east of it, the estimator fills the rest of that strip and the rows above,
and the configuration decoder lies along the corridor, next to the lanes
whose table reads and global words it serves. The shared units fill their
areas at one density. The areas of release 1.7 (um):

================= ========================= ============================
unit              x                         y
================= ========================= ============================
lane 0            10 to 1,500               1,943 to 3,009
lane 1            10 to 1,500               877 to 1,943
pass-through      417 to 597 (first stage)  756 to 877
                  and 914 to 1,094
                  (second stage)
decoder           10 to 1,500               612 to 756
estimator         1,130 to 1,500 and        11 to 329 and 329 to 612
                  10 to 1,500
result FIFO       835 to 1,130              11 to 329
report unit       10 to 835                 11 to 329
================= ========================= ============================

Each area is a region holding its unit's cells during global placement,
which the placement hook then removes, so that the buffers of repair and
the clock tree can go anywhere. The floorplan check reads the areas from
the floorplan DEF and fails where more than 1% of a unit's cell area lies
outside its area after placement. Held this way, the design placed with
8% more wire than when placed free and 0.76 ns better setup slack at
placement, because free placement without timing weights spreads the
estimator and the decoder over the lanes (run record "Layout of release
1.3").

Spare cells
-----------

The layout carries spare cells, so that a fault found after tape-out can
be fixed by a change of the metal masks alone. The spares stand in
clusters of 25 cells. Every input of a cluster is tied low through its own
tie cells, with at most 8 inputs on a tie (the cells' fanout limit), and
every output is left open:

================================ ============================================== =====
class                            cells                                          count
================================ ============================================== =====
flop                             ``sg13g2_sdfrbpq_1``                           1
AND-OR and OR-AND gates          ``a21oi_1`` (2), ``o21ai_1``, ``a22oi_1``      4
NAND, NOR, AND and OR gates      ``nand2_1`` (2), ``nor2_1`` (2), ``and2_1``,   6
                                 ``or2_1``
inverters                        ``inv_2``                                      2
XOR and XNOR gates               ``xor2_1``, ``xnor2_1``                        2
multiplexer                      ``mux2_1``                                     1
buffers                          ``buf_4``, ``buf_2`` (2)                       3
tie cells                        ``tielo``                                      6
================================ ============================================== =====

The mix and the count come from two changes. Release 1.1's change added
to the estimator 14 flops, 58 AND-OR gates, 71 NAND, NOR, AND and OR
gates, 13 inverters and 19 XOR gates, and its repair 54 buffers and 20
inverters (run record "Release 1.1 ECO"). The gates that its repair built
anew in place of the change's own are left out, since a metal-only change
keeps the gates that it connects. The change of design review finding 35
(a carrier slot whose enable goes from 0 to 1 starts its next block from
the reset state) was estimated from release 1.3's RTL: in each lane, one
two-input gate for each of the lane input's 64 context valid flags, which
clears the flag while its carrier is disabled, and four two-input gates in
the context control's bank choice and save-buffer hit compares, with no
new flop. Each unit holds its share of both changes twice over:

================== ===================================================== ========
unit               cells that it must hold, by class                     clusters
================== ===================================================== ========
estimator          28 flops, 116 AND-OR, 142 NAND to OR,                 37
                   66 inverters, 38 XOR, 108 buffers
each lane          136 NAND to OR                                        73
decoder            none                                                  9
result FIFO        none                                                  4
report unit        none                                                  10
each pass-through  none                                                  1
stage
================== ===================================================== ========

Every unit's clusters are spread over its area, less the SRAMs and their
halos, on a lattice whose pitch is at most 180 um, so that their number
follows the unit's area and so its cells. More clusters stand where the
changes would land: 22 at the centroids of each lane input's context valid
flags, which hold that unit's share twice over, 2 at each context control's
owner registers, and 8 at the estimator's margin registers, where release
1.1's change landed. The estimator's lattice is drawn finer, until its
clusters hold its needs. No standard cell lies more than 250 um from the
nearest spare of each master, counted in x and y together. The floorplan
check counts the spares by class and unit against these needs, and checks
that each lies inside its unit's area, that its inputs are tied and its
outputs open, and this distance.

The clusters are created after global placement, once the scan chains are
stitched, and are legalized with the other cells. The combinational spares
are held by ``dont_touch``, so that repair neither sizes nor removes them.
The spare flops are left free, because the tree builder stops on a flop
held by ``dont_touch``. Their clock, data, scan and reset pins are tied
low, which holds them in reset, off the scan chains and out of the clock
tree. A change that takes a spare flop connects its clock pin to the
nearest leaf net of the tree with fewer than 8 loads, under the same clock
gate as the registers that it joins, and its reset pin to that unit's
reset. The added wire and load move the arrival of that leaf's other
registers, so the change's timing run covers them. A flop that joins a
scan chain takes the scan enable and its neighbour's output, as release
1.1's flops did. Timing reports the spare flops' clock pins as unclocked;
the route check allows no other unclocked pin.

Power grid
----------

Metal1 rails follow the rows. Vertical TopMetal1 straps carry VDD and VSS and
are the block's supply pins. Horizontal Metal5 straps join them and cross
each SRAM's Metal4 supply pins. Signals use Metal1 to Metal5. The static drop
limit of 3% per rail is checked with feed points where the chip's TopMetal2
straps cross the block's TopMetal1 straps, assumed to run east to west with
one strap of each net every 302.4 um.

Every row gap that takes one holds a decap cell (``sg13g2_decap_8`` or
``sg13g2_decap_4``), placed ahead of detailed routing so that the router
keeps clear of its Metal1. On release 1.4 they add 2.83 nF between the rails
at the typical corner (run record "Decap of release 1.4").
