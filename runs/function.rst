Function checks
===============

The sign-off command's function checks were run on the RTL at two lanes
with::

    signoff run signoff/esno.toml --only lock,design,bench --out build/signoff/gate
    signoff run signoff/esno.toml --only coverage --out build/signoff/coverage
    signoff run signoff/esno.toml --only mutants --out build/signoff/mutants

Testbench against the model
---------------------------

The first runs at two lanes failed in every run at the first report word.
The records reaching the estimator already differed from the model's, and a
symbol trace showed the carrier phase stuck at zero because the lanes' ring
tables held zeros. Constellation entries that both lanes carried in the same
cycle waited in a queue of four entries in the configuration decoder, and
table bursts at start-up overflowed it (``0x13`` configuration words
dropped in most runs). Entries that arrived before the lanes left reset were
lost too. The decoder now broadcasts every lane's entry in the same cycle
and each table copy applies them in lane order, and the interface states the
first ``clk_smp`` edge that takes a lane word after ``rst_smp_n`` rises (the
fifth). An assertion of the carrier loop's latency also fired in the
``rst_smp`` run, because it compared with symbols from before the reset; it
now keeps a history that the reset clears.

After these fixes every run passes bit for bit against the model:

=========== ========================================================
check       result
=========== ========================================================
lock        PASS, 2 of 2
design      PASS, 14 of 14
bench       PASS, 14 of 14 items, 10 runs, about 12 s
figure      ``bench_lane_msps`` = 150.02 (the slowest lane, workload run)
=========== ========================================================

Coverage
--------

PASS: 98.5% of lines and 98.2% of branches at first, 98.6% and 98.2% in
the whole sign-off run on commit ``29abc7c``. What is not reached is
saturation of values that legal inputs keep in range (Farrow and Gardner
saturations, the estimator's output clamps, the timing step clamp), the
counters' saturation at their top values, the scan-mode side of the reset
synchronizer and the sine table's default arm.

Mutants
-------

============================ ================ ==================
run                          all modules      control logic
============================ ================ ==================
first draw                   24 of 30 (FAIL)  16 of 20
after the stronger runs      28 of 30 (PASS)  17 of 20 (PASS)
============================ ================ ==================

The stronger runs back the carrier-word queue up behind restore reads and
save writes, alternate banks on carriers whose lock is marginal, load a
negative estimator offset at constellation entry 1, and swap the table
indices of the APSK entries between runs. A mutant of the datapath clock
gate's activity count, first taken for a power-only change, is now caught:
with the condition inverted the count runs out in gapless traffic and the
first idle slot stops the clock for one cycle while samples are in flight.

The same five mutants survived in the whole sign-off runs on ``b24d00f`` and
``29abc7c`` (28 of 30 and 17 of 20 killed). The survivors, with the reason
read from the RTL:

=========================================== ====================================================
survivor                                    reason
=========================================== ====================================================
``estimator.sv`` weighted sum, bit 2        below the kept bits, and no later addend has a bit
                                            there, so no carry or borrow reaches the output
``farrow_horner_step.sv`` product sum,      the same, below bit 12 of the rounded sum
bit 0
``config_queue.sv`` ``ready`` without       matters only with 8 entries queued; whole blocks
``pop`` (lane 1)                            queue at most 6 (measured by a monitor in a scratch
                                            copy of the testbench)
``config_queue.sv`` free slot 6 (lane 0)    matters only with 7 entries queued, as above
``context_ctrl.sv`` ``carrier_pending``     rewrites word 3 of the last evicted carrier from the
stuck at 1 (lane 0)                         save buffer in idle slots, and the SRAM copy then
                                            still equals the newest saved state
=========================================== ====================================================

Tests for the survivors
-----------------------

The top-level testbench cannot reach the two queue mutants, because whole
blocks never queue more than 6 words and the reference model refuses any
stream that could overflow the queue. ``tests/unit/config_queue_tb.sv``
drives the queue alone against a reference queue, in phases that keep it
full with a pop and a push in the same cycle (about 16,000 such cycles and
2,200 pushes onto 7 queued words per seed). With each mutant applied to a
copy of the queue (``MUTANT=ready`` and ``MUTANT=free6``), the test fails
within the first 300 cycles: the mutant refuses a word while the head
leaves, or writes slot 6 over a queued word.

The ``carrier_pending`` mutant is killed by the lane context unit test
(``tests/unit/lane_context_run.sh``), where the assertion that a save entry
is written out before the next eviction fires at 130 us. The top-level
bench, as the sign-off's mutant check runs it, does not stop on that
assertion, so the mutant survives there.

The two arithmetic mutants change a bit below the rounding point of a sum
to which no later addend contributes at that bit, so no input can change an
output through them; no test can kill them.

``make unit`` runs every unit testbench, and CI runs it. The three killing
runs were made on commit ``ae29ee9`` with the mutation applied to a copy of
the RTL, the ``carrier_pending`` one in a scratch copy of the repository.