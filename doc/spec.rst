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
the interface description. This document gives the algorithm, its exact
arithmetic, the pipeline and its latencies, the memories, the clocking and
the floorplan. The reference model (``model/esno_model.py``) implements the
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
   that would-be block is dropped as a stray sample. A first sample that
   arrives too early closes the open block.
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
``step``        17     timing NCO step, interpolants per sample, Q1.16 0x0FAE1
``half``        1      0: next interpolant is on time, 1: mid-point    0
``prev_on``     2x14   last on-time interpolant (I, Q)                 0
``prev_mid``    2x14   last mid-point interpolant (I, Q)               0
``phase``       16     carrier NCO phase, Q0.16                        0
``freq``        16     carrier NCO increment per symbol, signed Q0.16  0
``level``       16     level reference, unsigned                       0
``lock_metric`` 16     mean folded error magnitude, unsigned           0xFFFF
``m2``          40     sum of ``s2``                                   0
``m4``          48     sum of ``s4``                                   0
``m6``          48     sum of ``s6``                                   0
``count``       17     symbols in the current integration              0
``unlocked``    1      a symbol of this integration was taken unlocked 0
=============== ====== =============================================== ===========

The configuration of a carrier (its mode and requirement, see the interface
description) is not state: it is read at each block start.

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
    mu     = usat(rhu(eta, 4), 12)            # Q0.12
    eta    = wrap(eta - step, 16)

After the sample, ``hist`` becomes ``(x, hist[0], hist[1])`` (newest first).
When ``strobe`` is set, the stage produces one interpolant from the window
with ``mu``. It is an on-time interpolant when ``half`` is 0 and a mid-point
when ``half`` is 1, and ``half`` toggles.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

The interpolator is the cubic Lagrange interpolator in Farrow form, done
separately on I and Q. The coefficients use two rounded constants, taken from
the analysis of constant multipliers in "Custom Reduction of Arithmetic in
Linear DSP Transforms" (sections "Multiplication by Constants" and "Error
Analysis")::

    K3 = 5461      # round(2**14 / 3), 0.0101010101010101 in binary
    K6 = 2731      # round(2**14 / 6)

    c0 = b
    c1 = rhu(-K3*a - 8192*b + 16384*c - K6*d, 14)
    c2 = rhu( 8192*a - 16384*b + 8192*c, 14)
    c3 = rhu(-K6*a + 8192*b - 8192*c + K6*d, 14)

    v3 = rhu(c3 * mu, 12) + c2
    v2 = rhu(v3 * mu, 12) + c1
    y  = sat(rhu(v2 * mu, 12) + c0, 14)

``c2`` is exact. The products with ``K3`` and ``K6`` are built by shift and
add. ``K3 = 5461 = 21 * 260 + 1`` takes four adders as an addition chain
(``5x = x + 4x``, ``21x = 4 * 5x + x``, ``5460x = 256 * 21x + 4 * 21x``,
``+ x``), against six for its signed-digit form ``0x1555``, and
``K6 x = (K3 x + x) / 2`` takes one more, with an exact halving.

The rounded constants are in error by ``|1/3 - K3 / 2**14| = 2.03e-5`` and
``|1/6 - K6 / 2**14| = 2.03e-5``. With 12-bit samples (``|x| <= 2048``),
``c1`` and ``c3`` each take two rounded products, so the constants move a
coefficient by at most ``2048 * 2 * 2.03e-5 = 0.083`` LSB before its own
rounding. The budget is an eighth of an LSB, so that the constants stay well
below the rounding noise of the result (0.29 LSB rms). At 13 bits
(``2731 / 2**13``, ``1365 / 2**13``) the bound is 0.167 LSB and at 12 bits
0.33 LSB, so 14 bits is the shortest length that meets it.

Gardner detector and timing loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each on-time interpolant ``y`` the detector forms, with ``prev_on`` and
``prev_mid`` as they stand::

    e_t = sat(rhu(prev_mid.I * (prev_on.I - y.I)
                + prev_mid.Q * (prev_on.Q - y.Q), 10), 16)

Then ``prev_on = y``. A mid-point interpolant only sets ``prev_mid``. The
loop uses the carrier's two timing shifts ``tkp`` and ``tki`` (0 to 7)::

    step = clamp(step - rhu(e_t, tki + 4), 0x0E000, 0x10000)
    eta  = usat(eta + rhu(e_t, tkp), 16)

A late strobe gives a positive ``e_t``, so the integrator lowers ``step``.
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
    lock_metric = lock_metric + rhu(abs(e_c) - lock_metric, 5)
    freq  = wrap(freq + rhu(e_c, cki + 4), 16)
    phase = wrap(phase + rhu(e_c, ckp), 16)

``e_c`` is the phase error times the ring's point count, in turns. The
constellation gives ``POINTS`` and ``OFFSET`` for each ring, and the carrier
gives the shifts ``ckp`` and ``cki``. The loop's gain therefore scales with
the ring's point count, and the shifts are chosen for the outer ring.

The error of a symbol at lane cycle ``t`` reaches the state in the cycle of
lane cycle ``t + 11`` and is first seen by the derotator at ``t + 12``: a
symbol at cycle ``t`` is derotated with the phase that includes every
correction of its carrier from symbols at cycles up to ``t - 12``, and the
per-symbol advance of every earlier symbol. When a correction and a symbol's
advance meet in one cycle, both are added (``phase + freq + rhu(e_c,
ckp)``, with ``freq`` before the correction). ``lock_metric`` follows the
same rule.

A carrier is *locked* while ``lock_metric < LOCK_LIMIT`` of its
constellation. Each symbol takes the lock state as seen by its derotation.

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

===== ==========================================================
cycle stage
===== ==========================================================
0     NCO, strobe and ``mu``; window from the bank
1     Farrow coefficients (shift and add)
2-3   ``v3``
4-5   ``v2``
6-7   ``y``
8-9   Gardner products
10    ``e_t``, registered
11    ``eta`` and ``step`` update, visible at cycle 12
===== ==========================================================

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
from the SRAM or from a bank.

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
ratio cancels, which keeps the estimate unbiased under the compression that
the constellation's table was set for. The accuracy table below gives the
result.

Fixed-point steps
~~~~~~~~~~~~~~~~~

Values written ``Qn`` below carry 15 fraction bits. ``msb(v)`` is the index
of the highest set bit.

1. If ``m2 == 0`` the result is "no estimate". ``b = msb(m2)``.
2. Normalize to block floating point, so that ``m2n`` lies in ``[1, 2)``::

       m2n = shift(m2, 15 - b)                         # 16 bits
       m4n = usat(shift(m4, 31 + L - 2b), 21)          # Q6.15
       m6n = usat(shift(m6, 55 + 2L - 3b), 24)         # Q9.15

   ``shift(v, k)`` is ``v * 2**k`` for ``k >= 0`` and ``rhu(v, -k)``
   otherwise.
3. Products::

       p2  = rhu(m2n * m2n, 15)
       p3  = rhu(p2 * m2n, 15)
       r42 = rhu(m4n * m2n, 15)
       c4  = 2 * p2 - m4n
       c6  = m6n - 9 * r42 + 12 * p3

   If ``c4 <= 0`` the result is "no estimate". If ``c6 <= 0``, ``c6`` is
   taken as 1.
4. ``lg(v)`` for ``v > 0`` gives ``log2(v / 2**15)`` in Q6.12 (19 bits,
   signed)::

       e = msb(v);  f = rhu(v * 2**8, e) - 256    # 0 .. 256
       if f == 256: e, f = e + 1, 0
       lg(v) = (e - 15) * 4096 + LOG[f]
       LOG[f] = round(4096 * log2(1 + f / 256))

5. ``lgS = rhu(A * lg(c4), 14) + rhu(B * lg(c6), 14) + C``, with ``A`` and
   ``B`` signed Q2.14 and ``C`` signed Q4.12 (16 bits each).
6. ``S`` from ``lgS``::

       k = lgS >> 12  (floor);  g = rhu(lgS & 0xFFF, 4)
       if g == 256: k, g = k + 1, 0
       S = shift(EXP[g], k);   EXP[g] = round(2**15 * 2**(g / 256))

7. ``N = m2n - S``. If ``N <= 0``, ``N`` is taken as 1.
8. ``esno = clamp(rhu((lgS - lg(N)) * 12330, 16), -32767, 32767)``. The
   constant 12330 is ``10 log10(2)`` in Q.12, built by shift and add.
9. ``margin = clamp(esno - required, -32767, 32767)``.

"No estimate" is the code ``0x8000`` in both fields. It is also reported
for a record with ``unlocked`` set, because a carrier that was not locked
for the whole integration has no valid estimate.

Accuracy
~~~~~~~~

The table is made by ``model/accuracy.py``, which draws each case through
the whole model (interpolator, loops and estimator), and is generated into
``doc/accuracy.rst``.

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

1. the live bank, if it holds the same carrier (a carrier that fills
   consecutive blocks keeps its bank);
2. the other bank, if it holds the same carrier;
3. the other bank, loaded from the save buffer entry of that carrier, if
   one waits to be written;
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
within ``2 * LANES = 8`` cycles, well inside the 16 cycles of a block.

Size and lane count
-------------------

The lane count is the block's sizing parameter. It was set from the first
synthesis of the whole RTL at the planned four lanes, which gave 248,029
cells: about 56,000 in each lane and 22,000 in the shared units. A lane is
more than twice the planned 25,000 cells, mostly because of its register
files (two banks in each of three stages, the restore and save buffers, the
lane's copy of the constellation table) and the wide moment products. Two
lanes give about 134,000 cells, three about 190,000, so two lanes come
nearest the planned 105,000 and stay within what one sign-off level takes at
this node. The block therefore carries 128 carriers at 300 Msps, with five
SRAMs. Every script takes ``LANES`` as a parameter, so the floorplan, SRAM
count and ports follow it. ``runs/synthesis.rst`` records both counts.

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
corner, which gives the hold time that their data and mask pins need
without delay cells.

Floorplan
---------

The outline is a 2:1 rectangle, twice as tall as wide, at 62% starting
utilization. The floorplan scripts derive it from the synthesized cell area
with scan flops and the SRAM area. The bands from north to south are lane 0,
lane 1, the corridor, lane 2 to lane ``LANES-1`` and the shared band, with
heights in proportion to their cell and SRAM area. In each lane band both
SRAMs sit at the west edge (context SRAM on top, R0, and moment SRAM below,
MX, with their pins facing each other), with a 40 um halo. The corridor
carries the pass-through bus from the west edge to the east edge on Metal3
and Metal5, with ``wb_in`` and ``wb_out`` bits at the same heights.

Power grid
----------

Metal1 rails follow the rows. Vertical TopMetal1 straps carry VDD and VSS and
are the block's supply pins. Horizontal Metal5 straps join them and cross
each SRAM's Metal4 supply pins. Signals use Metal1 to Metal5. The static drop
limit of 3% per rail is checked with feed points where the chip's TopMetal2
straps cross the block's TopMetal1 straps.
