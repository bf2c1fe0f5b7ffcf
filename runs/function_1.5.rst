Function of release 1.5 (design review finding 35)
===================================================

Release 1.5 starts a carrier slot that is enabled from disabled at the reset
state of both loops, the NCO phases, the interpolator history and the
moments (specification, section "Context valid flags"). This record covers
the reference model, the top-level testbench and the lane context unit test
of the change, on the patched copy of release 1.4 (commit ``980f5a7`` with
``eco/01-rtl.patch`` to ``eco/05-unit.patch``).

What was run
------------

The copy was built in a build folder of its own, and its bench ran in the
sign-off command with a configuration that includes
``signoff/esno.limits.toml`` and a design file equal to ``eco/design.json``
apart from its paths::

    make eco-src eco-cases eco-unit ECO_BUILD=<folder> THREADS=4
    signoff run <configuration> --only lock,design,bench -j 4

The whole sign-off runs 60 and 61 of ``signoff/esno_eco.toml`` ran the same
bench again in ``build/eco/src`` (16 of 16 items).

============================================== ====== =========================
check                                          result time
============================================== ====== =========================
``lock``, ``design``, ``bench``, 12 runs       PASS   15 s, 3.8 s of simulation
``eco-unit``: estimator unit test              PASS   33 s for the three
``eco-unit``: lane context, seeds 1 to 3       PASS
``eco-unit``: model self-tests, 30             PASS
other unit tests in the copy                   PASS   16 s
four-state reset run on the copy's RTL         PASS   0.5 s
============================================== ====== =========================

The other unit tests are those of the carrier stage, the configuration
queue, the moments, the report unit, the reset synchronizer and the timing
stage.

The bench must keep twelve runs, which the sign-off's ``design`` check
allows at most, so the finding's case is a second part of the run ``step``
and not a run of its own. A design file with a thirteenth run failed that
check ("13 runs (at most 12)").

The finding's case
------------------

Each lane carries the case at once: lane 0 at 2.02 samples per symbol and
lane 1 at 2.08.

1. Carrier 2 is enabled with noise alone at 1,400 LSB rms and both timing
   shifts at 0. The generator sends noise blocks until the model reads
   ``step`` at the clamp ``0x0E000``, which took 573 symbols (1,316 cycles)
   on lane 0 and 164 symbols (388 cycles) on lane 1.
2. A QPSK carrier at 20 dB and 1,000 LSB appears in the slot with a mode
   word that sets its acquisition shifts (4 and 4) and leaves it enabled.
   The state stays, and the packet after 240 blocks reads 7.5 dB (lane 0)
   and 7.9 dB (lane 1).
3. The host disables and enables carrier 2 in consecutive mode words and
   enables carrier 3, which takes a copy of the same samples. The two fill
   alternate blocks for 1,440 blocks, with a housekeeping reset of 600
   cycles (smp cycles 15,645 to 16,245) in the pull-in.
4. The last packet reads both slots alike: 20.03 dB and locked on lane 0,
   19.43 dB and locked on lane 1, with 4 results dropped in the reset.

The generator holds the model to this: carrier 2 reads at most 14 dB in
every record before the restart, and from the restart on its records equal
carrier 3's in ``m2``, ``m4``, ``m6`` and ``unlocked``. The run grew from
4,909 to 34,846 cycles, and takes 1.6 s in the simulator against 0.5 s
before.

The noise level and the integration length were chosen for a short run.
The drift depends on symbols, level and shifts, not on the integration
length. At 200 LSB rms with shifts 0 the model's ``step`` stayed within
``0xF98E`` to ``0xF9F2`` for 250,000 symbols of noise shaped like the
carrier, and white noise reached the clamp in 159,000 to 187,000 symbols
(one draw in two within 200,000), about 350,000 cycles, which is too long
for CI. At 1,400 LSB rms it takes a few hundred symbols. Records of 256
symbols (``log2`` length 8) read the estimate within about 1 dB and
split the pull-in into about ten records.

Records to lock
---------------

The same stimulus was run through release 1.4's model and the patched one
(records of 256 symbols after the restart).

==== ================================ ======================================
rate release 1.4's model              patched model
==== ================================ ======================================
2.02 no record within 1 dB in 19,     within 1 dB and locked from record 12,
     ``step`` at ``0xE32C``           as the fresh slot
2.08 no record within 1 dB in 19,     locked from record 8 and within 1 dB
     ``step`` at ``0xE0E1``           from record 9, as the fresh slot
==== ================================ ======================================

A longer run of one slot alone (two draws at each rate, 80 records of 256
symbols after the restart) gave the same picture: release 1.4's model read
no record within 1 dB in 20,480 symbols, with ``step`` between ``0xE1CB``
and ``0xE5D3``, and the patched model pulled in after 1,949 to 3,392
symbols, with the first record within 1 dB at record 9 to 16.

Cases that change
-----------------

The patched generator rewrote three runs. The other nine runs are byte for
byte the committed ones.

========== ===================================================================
run        change
========== ===================================================================
``lock``   lane 1 carrier 2, disabled and enabled, restarts: 20.21 dB reads
           20.34 dB in packet 1
``config`` lane 1 carrier 15 (disabled and enabled) reads 15.51 dB instead of
           14.36 dB from packet 2, and the crowded carriers 20 to 25, which
           are disabled and enabled every 16 blocks at records of 16
           symbols, read the first records of a new pull-in in packets 3 to
           6 (42 halves change in all, for example lane 0 carrier 21 at
           -10.66 dB instead of 16.56 dB)
``step``   the finding's part added; the first 4,909 cycles and the first
           two packets are the committed ones
========== ===================================================================

Release 1.4's RTL agrees with release 1.4's model on the new ``step``,
``config`` and ``lock`` stimulus (each run passed against packets that
model wrote), so each change above is the change of the specification.

Directed cases in the lane context unit test
--------------------------------------------

The unit test's bank model now takes the context valid flag of each block,
so a block of a carrier whose flag is clear must load the reset state into
the bank other than the live one, and a bank left with the old state may
not be taken again. The new parts place a disable and an enable, or a mode
word that keeps the enable, at every cycle offset around the cases of the
design review:

* the carrier's own block in flight (27 offsets, inside the block and while
  its corrections land),
* consecutive disable and enable words with the state in the live bank, the
  other bank, the save buffer or the SRAM,
* every cycle of the eviction and save that another block causes (47
  offsets), and the carrier's own restore (8 positions, with each holding
  place),
* a sample-domain reset between a disable and its enable, with blocks in
  flight (three times).

Seed 1 gave 144 blocks from the reset state, 61 stale banks evicted, and
enables at a timing, a carrier and a moment capture (1, 2 and 2), at a save
write (9), at a restore (30), with the carrier in the live bank (61), the
other bank (1) and the save buffer (72), and 59 enables while the
carrier's own block was in flight. Gain changes met a save 27 times and a
restore 41 times and kept the state. The run ends with a check that each of
these counts is above zero. The housekeeping reset has no place in the lane
and is covered by the ``step`` run.

Failures before the fix
-----------------------

====================================================== ==================================
input                                                  outcome
====================================================== ==================================
bench, release 1.4's RTL, patched cases                FAIL: ``config``, ``lock`` and
                                                       ``step``; 9 runs pass
unit test, release 1.4's RTL                           FAIL: 409 of 40,985 checks
unit test, patched RTL with one of four gates left out FAIL in each
generator check of ``step`` on release 1.4's model     FAIL: the restarted slot does not
                                                       read as a fresh one
new model self-tests on release 1.4's model            FAIL: 4 of 6
====================================================== ==================================

The four gates are the save buffer gates of the timing and the carrier word
and the context valid term of the live and the other bank's match.

The ``step`` run stops at the last packet's header, which counts 2 results
dropped in the housekeeping reset instead of 4::

    ERROR packet 3 (entry 3 of step.exp) mismatch at hk cycle 11626, word 0:
    expected a500400004000000, got a500400002000000

Release 1.4's model puts the same packet's carrier 2 at 8.09 dB on lane 0
and 7.14 dB on lane 1, both unlocked.

What was not run
----------------

Coverage, mutants and the netlist runs of the sign-off were not run, nor
``make eco-accuracy``. The lockstep run against release 1.2 now fails on the
copy by design (first difference at clk_hk cycle 693 of seed 1), because its
stimulus disables and enables carriers. With the flag clearing taken out of
a scratch copy of the RTL, seed 1 passed again over 60,000 cycles.
