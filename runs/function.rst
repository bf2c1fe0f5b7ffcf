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

The queue depths in this table were measured on the runs of that time. The
last section corrects them: whole blocks reach 7 words, and both queue
mutants need an eighth.

Tests for the survivors
-----------------------

The top-level testbench cannot reach the two queue mutants.
``tests/unit/config_queue_tb.sv`` drives the queue alone against a
reference queue, in phases that keep it full with a pop and a push in the
same cycle (about 16,000 such cycles and 2,200 pushes onto 7 queued words
per seed). With each mutant applied to a copy of the queue (``MUTANT=ready``
and ``MUTANT=free6``), the test fails within the first 300 cycles: the
mutant refuses a word while the head leaves, or writes slot 6 over a queued
word. The ``carrier_pending`` mutant is killed by the lane context unit test
(``tests/unit/lane_context_run.sh``), where the assertion that a save entry
is written out before the next eviction fires at 130 us. ``make unit`` runs
every unit testbench, and CI runs it. These killing runs were made on
commit ``ae29ee9`` with the mutation applied to a copy of the RTL.

Survivors after the step and deep-queue runs
--------------------------------------------

The draw was run again with only the testbench and the mutant check, which
read the RTL and the bench alone (about 7.5 minutes at ``-j 4``)::

    signoff run signoff/esno.toml --only bench,mutants -j 4 --out <scratch>/so-mut

Before is commit ``03f5e9d``, after is ``779dab0``. The draw is the same
mutant for mutant in both runs.

=================== ============================ ============================
draw                before (``03f5e9d``)         after (``779dab0``)
=================== ============================ ============================
all modules         27 of 30 caught, 1           28 of 30 caught, 1
                    equivalent (PASS, bar 85%)   equivalent (PASS, bar 85%)
control logic       17 of 20 caught, 1           17 of 20 caught, 1
                    equivalent (PASS, bar 70%)   equivalent (PASS, bar 70%)
bench               15 of 15 items, 11 runs,     16 of 16 items, 12 runs,
                    12 s                         10 s
=================== ============================ ============================

The changes behind the after column:

- ``compress`` now loads the 16APSK entry set for compression 0.05 at
  index 6 and the 32APSK entry for 0.025 at index 5. Mutant 11 holds bit
  105 of the decoder's next ``weight_a`` value at 1, which is bit 9 of
  ``A`` at index 6. Every run loaded an ``A`` with that bit already set at
  index 6 (``0x62A2`` in ``compress``, ``0x6BBA`` in ``lock``). The 16APSK
  entry's ``A`` is ``0x707C``, so the mutant adds 512 LSB (0.031) to the
  weight of ``log2 c4``, and ``compress`` now fails at report word 1
  (expected ``147afe7a18650265``, got ``3d7c277c18650265``). The generator
  checks that entry 6 of this run keeps bit 9 of ``A`` clear, and that check
  was seen to fail with the two indices swapped back.
- ``step`` is a new run (4,909 cycles). On each lane two carriers at 16
  symbols a record fill alternate blocks and lock. One of them then steps
  its carrier offset in the ninth sample of a block, inside a record, far
  beyond the pull-in range (0.04 turns per symbol for QPSK on lane 0, -0.03
  for 8PSK on lane 1), with the phase kept continuous. In the model the
  stepped carriers' records read "no estimate" from the third record after
  the step on (the lock metric averages about 32 symbols), and the first
  packet holds all four estimates while the second holds only the two
  carriers that did not step. The generator checks this pattern, and the
  check failed with the lane 0 step taken out. The RTL matches the model bit
  for bit.
- ``config`` gains a last part in which three carriers take turns in whole
  blocks, with 3 carrier words before each first sample, 9 after it and 3
  idle cycles. A queue monitor in a scratch copy of the testbench read 7
  words queued on both lanes (6 before).
- A failed run of the testbench now ends with ``$fatal`` after its
  ``BENCH FAIL`` line, so that its exit status is 1. Before, a run that
  printed ``BENCH FAIL`` exited with 0, which the sign-off reads correctly
  from the text but a script that looks at the exit status does not.

Five survivors remain:

=========================================== ====================================================
survivor                                    reason
=========================================== ====================================================
10, ``estimator.sv`` weighted sum, bit 2    equivalent. The sum is ``weighted_low`` plus
stuck at 0                                  ``weighted_middle`` shifted by 8, then plus
                                            ``weighted_high`` shifted by 16 and 8,192 (bit
                                            13). Bit 2 of the first sum is bit 2 of
                                            ``weighted_low``, and no later addend has a one
                                            below bit 13, so changing bit 2 makes no carry
                                            and changes bit 2 of ``weighted_sum`` alone.
                                            Only bits 39 to 14 are used.
13, ``farrow_horner_step.sv`` product sum,  equivalent, by the same argument: bit 0 of
bit 0 stuck at 1 (``v3_step_q``, lane 1)    ``product_high`` shifted by 6 plus ``product_low``
                                            meets only addends with zeros below bit 11
                                            (``addend`` shifted by 12, and 2,048), and
                                            ``rounded`` keeps bits 12 and up.
91, ``config_queue.sv`` ``ready`` without   needs 8 words queued with a push and a pop in one
``pop`` (lane 1)                            cycle. Whole blocks queue at most 7 (below).
105, ``config_queue.sv`` ``first_free``,    needs a push without a pop while 7 words are
slot 6 (lane 0)                             queued, which would make 8. Killed by the queue
                                            unit test.
108, ``context_ctrl.sv``                    no effect at the ports (below). Killed by the
``carrier_pending`` stuck at 1 (lane 0)     assertion in the lane context unit test.
=========================================== ====================================================

The sign-off's equivalence proof did not settle 10 and 13 within its time,
so they stay on the list although no input can change an output through
them.

**Queue depth.** The configuration queue pops in every cycle in which it
holds a word, except the four restore-read cycles of a block start and the
three save writes of an evicted moment state that has waited four cycles.
These seven cycles can follow one another, and the lane word in the cycle
before the restore reads is the block's first sample, so no word enters
then. Whole blocks therefore leave at most 7 words queued, never 8. The
figure was measured on the RTL: the top-level testbench with a queue
monitor, in a scratch copy, ran 570 streams of whole blocks (every count of
0 to 7 words before each first sample, 0 to 9 after it and 0 to 3 idle
cycles, repeated over 12 blocks of three carriers, and 250 random mixes of
up to 11 words before, 13 after and 5 idle cycles over two to four
carriers). The most was 7 in every lane. With the two queue mutants applied
to a scratch copy of the RTL, the new ``config`` part still passes, as the
count says it must. Short blocks can fill the queue (specification, section
"SRAM ports and queues"), but the reference model cannot predict the words
that are then dropped, so no top-level case has them. The unit test keeps
both mutants covered.

**carrier_pending.** Held at 1, the flag makes the context SRAM port write
word 3 of the last evicted carrier from the save buffer in every cycle that
no read and no timing save takes. The data is that carrier's newest saved
state, which the SRAM already holds or is about to hold, so every read that
a stage uses returns the same data. Before the first eviction after a reset
it writes zeros to carrier 0's word 3, which no block reads before carrier
0 has been evicted and saved. The assertion ``carrier_capture |->
!carrier_pending`` does fire at the top level: with the mutation in a
scratch copy of the RTL, built as the sign-off builds the bench, 9 of the 11
runs stopped at the first eviction (670 ns to 1.47 us) with ``%Error:
context_ctrl.sv:670: Assertion failed`` and exit status 1, and no ``BENCH
PASS`` line. ``levels`` and ``compress`` passed, because two carriers a
lane keep a bank each and are never evicted. The simulator that the sign-off uses stops at the first
failed assertion, so the testbench needs no change for that. The mutant
survives the sign-off's mutant check because that check simulates the
design as synthesis reads it, without its assertions, so the assertion is
not there to fire, and the testbench cannot reach inside the design.

The project's own simulator behaves differently: with the same mutation it
prints each failed assertion as an error and goes on, and exits with 1 at
the end. The testbench cannot count those errors itself, so only the exit
status reports them there.

Not run: the whole sign-off, coverage and gate-level simulation with these
changes. ``make unit`` was not run again, because nothing that it uses
changed. The model's own tests (``tests/model/test_model.py``, 19 tests,
including the check that the case files are what the generator writes)
passed.

Clock period of the testbench
-----------------------------

The ``requests`` run passed in the sign-off's bench check but failed in the
project's own simulator with ``ERROR packet 6 at hk cycle 2563 is beyond the
expected packets``, while the other eleven runs passed there. The testbench
set no time unit of its own, so its delays took the precision in force where
it was read. The sign-off compiles it at 1 ps, and ``clk_smp`` runs at
6.666 ns. The project's simulator, with the testbench read first, gave it a
precision of 1 ns, which rounds the 3.333 ns half period to 3 ns: ``clk_smp``
ran at 6.000 ns (166.7 MHz) against the 20 ns ``clk_hk``. Read after the
kit's cell models, the testbench took their 10 ps and ran at 6.660 ns, and
then every run passed.

The expected packets assume the stated clock ratio. In ``requests`` the
receiver stalls from ``clk_hk`` cycle 2676 on (two cycles in five), and the
request at lane cycle 8028 is meant to fall at that point, so that its packet
is still being sent when the requests at 8278 and 8308 arrive and they merge
into one more packet. At 6.000 ns the same lane cycles fall about 270
``clk_hk`` cycles earlier, before the stalls:

============================= ==================== ====================
report unit, ``clk_hk`` cycle ``clk_smp`` 6.666 ns ``clk_smp`` 6.000 ns
============================= ==================== ====================
marker of the request at 8028 2686                 2418
packet 4 starts               2687                 2419
last read of packet 4         2791                 2483
marker of the request at 8278 2769 (in packet 4)   2493 (after it)
marker of the request at 8308 2779 (in packet 4)   2502 (in packet 5)
next packets                  5 at 2795            5 at 2494, 6 at 2562
============================= ==================== ====================

At 6.000 ns packet 4 went out unstalled and ended before the request at 8278
reached the report unit, so that request started packet 5 and the request
at 8308, arriving during packet 5, gave packet 6. This is what the
interface's section "Report requests" asks for, so the RTL is right and the
run's clocks were wrong.

The testbench now declares its time unit (1 ns) and precision (1 ps), and
stops a run whose first ``clk_smp`` period is more than 1 ps off
``+period_ns``. With the testbench compiled at 1 ns and at 10 ps precision,
this check stopped the run at the second edge (``ERROR clk_smp period is
6.0000 ns, not the 6.6660 ns set, so the time precision is too coarse``, and
6.6600 ns at 10 ps). ``make bench-sim`` runs every run of the testbench in
the project's simulator. After the change:

========================================= ============================================
run                                       result
========================================= ============================================
``make bench-sim``, old testbench         ``requests`` FAIL (packet 6 beyond the
                                          expected packets), 11 runs PASS
``make bench-sim``                        12 of 12 runs PASS
sign-off bench check (``--only bench``)   PASS, 16 of 16 items
``requests``, both simulators             the report ports (``rst_hk_n``,
                                          ``rpt_ready``, ``rpt_valid``, ``rpt_data``)
                                          equal at all 4,316 ``clk_hk`` edges
========================================= ============================================

The runs after the change were made on commit ``305dadc``, the sign-off's
with ``signoff run signoff/esno.toml --only bench -j 4``. The port comparison
used a probe bound into scratch builds of the testbench in both simulators.
The case files did not change, and the generator still writes the
``requests`` files byte for byte. Not checked: the model's outcome for clock
ratios other than the stated one, so the runs are exact only at the stated
periods.

Mutant survivors of release 1.2
-------------------------------

Whole sign-off runs 40 and 41 of release 1.2 killed 26 of 30 mutants of
the whole design (86.7%) and 17 of 20 of its control logic (85.0%), both
above their bars. Seven mutants survived, five of them the survivors of
release 1.0 with the reasons given above (10, 13, 91, 105 and 108). Two are
new, because the draw changed with the RTL:

=========================================== ====================================================
survivor                                    reason
=========================================== ====================================================
18, ``farrow_coefficients.sv`` ``c1_sum``,  equivalent. Bit 0 of ``odd - (even << 1) -
bit 0 stuck at 1 (lane 0)                   (inner_difference_2 << 16)`` is bit 0 of ``odd``,
                                            since the other terms have zeros there, and the
                                            last addend (16,384) has a zero there too. Setting
                                            it makes no carry, and ``c1`` keeps bits 29 to 16
                                            only.
30, ``reset_sync.sv`` scan-mode bypass      not equivalent. In scan mode the reset pins must
stuck at released (``scan_mode ?            reach the flops directly, and no testbench run
rst_n_in : released``, lane 0)              asserts a reset in scan mode. Killed by the new
                                            unit test below.
=========================================== ====================================================

``tests/unit/reset_sync_run.sh`` drives the synchronizer alone. In
functional mode it checks the immediate assertion, the release after two
rising edges and an assertion between edges. In scan mode it checks that
the output follows the reset pin between edges and over an edge, and that
leaving scan mode after a reset pulse releases two edges later. It is part
of ``make unit``, which CI runs. With the bypass
held released in a copy (``MUTANT=bypass``) it failed::

    ERROR 102000 ns: scan mode, reset asserted between edges, rst_n_out 1, expected 0
    ERROR 106000 ns: scan mode, reset held over an edge, rst_n_out 1, expected 0
    RESET_SYNC FAIL: 2 errors

Its first version expected the output released at once on leaving scan
mode and failed on the unchanged RTL, because the scan-mode pulse also
clears the synchronizer. That expectation was wrong and was corrected.

The sign-off's mutant check runs the top-level testbench only, so its
report still lists mutant 30 as a survivor. A testbench run that asserts a
reset in scan mode would kill it there and was not written.

Unit testbenches in the project's simulator
-------------------------------------------

The unit testbenches were built with Verilator called directly. They are
now built by the project's simulator through its Verilator-compatible
front end, which ``tools/tools.mk`` names as ``UNIT_VERILATE``, with the
same options and run-time arguments. From an empty build folder ``make
unit`` passed all eight testbenches in 17 s, and the runs that must fail
(the estimator's wrong vectors and wrong lock bit, the report unit's
mutations) failed as before. A run script started outside ``make unit``
stops with exit 2 and a message until ``UNIT_VERILATE`` is set.

Lockstep against release 1.2
----------------------------

Release 1.3 changes only the structure of the RTL, so every output port must
stay bit-exact and cycle-exact against release 1.2 (commit ``0b7df74``).
``make lockstep`` checks this on random streams. It extracts release 1.2's
RTL from git, prefixes its modules and its package with ``r12_``, and builds
both tops at two lanes into one simulation with the SRAM and cell models.
The testbench gives both the same inputs and compares ``wb_out`` and
``scan_out`` in every ``clk_smp`` cycle and ``rpt_valid``, ``rpt_data`` and
``scan_out`` in every ``clk_hk`` cycle. The first difference stops the run
with the cycle, the port, both values and ``LOCKSTEP FAIL``. The prefixed
release is first elaborated alone, so that an instance left without the
prefix fails the run instead of picking up a present module. You can set
``LOCKSTEP_SEEDS``, and ``CYCLES`` and ``RTL_DIR`` for the run script.

Each seed runs 200,000 ``clk_smp`` cycles at 6.666 ns with ``clk_hk`` at
20 ns, its phase taken from the seed, and ``scan_en`` and ``scan_mode`` low.
Each lane carries six carriers with the case generator's signals (QPSK to
32APSK at their operating points). The blocks switch carriers as A B A,
A A, A B C and A B C A at the minimum spacing of 16 cycles, with one-sample
and short blocks, long blocks, early first samples, stray and foreign
samples and samples of disabled carriers. Mode words set constellations 0
to 3, integration lengths of 16 to 64 symbols and loop shifts, next to and
inside blocks. Requirement words, constellation entry words just before and
after block starts, bursts that overflow the configuration queue, report
requests (single, paired and on both lanes) and words in the ignored cycles
after a reset are mixed in. Three sample-domain resets and two housekeeping
resets fall in mid-traffic, ``rpt_ready`` stalls in random stretches, and
``wb_in`` carries random words.

The stream keeps the one rule whose outcome the interface leaves undefined:
a mode word changes a carrier's shifts only when no sample of that carrier
has entered the lane in the last 12 cycles (interface, section "Lane
words"). It does not keep the rule for entries. Entries change while
carriers use them, where the interface lets a block take the old or the new
value at each symbol, so there the run asks more than the interface: the
present RTL must do exactly what release 1.2 did.

On commit ``101b45e`` (constellation table in the configuration decoder)
every seed passed, 5 seeds in 47 s::

    LOCKSTEP PASS seed 1: 14424 blocks accepted, 3561 records, 144 packets

==== ======== ======== ======= ======= ========= ======== =======
seed blocks   blocks   records packets halves    lock bit verdict
     offered  accepted                 estimated set
==== ======== ======== ======= ======= ========= ======== =======
1    15,139   14,424   3,561   144     1,150     532      PASS
2    15,548   14,833   3,828   147     1,131     433      PASS
3    15,430   14,612   3,674   157     1,121     354      PASS
4    14,993   14,277   3,554   148     1,204     446      PASS
5    15,034   14,304   3,660   184     1,478     575      PASS
==== ======== ======== ======= ======= ========= ======== =======

The halves columns count the report halves received with an estimate and
with the lock bit set, over all packets of the run.

To see it fail, the run script changes a copy of the record queue in its
build folder (``MUTANT=record_field`` XORs bit 8 of every queued record's
required Es/No, ``MUTANT=record_delay`` takes the record valid one cycle
late). Both failed on seeds 1 to 3:

============== ==== =========================================================
mutant         seed first difference
============== ==== =========================================================
record_field   1    ``clk_hk`` cycle 675, ``rpt_data`` 0e07203280008000
                    against 0e07213280008000
record_field   2    ``clk_hk`` cycle 117, ``rpt_data`` 80008000070b0e53
                    against 80008000070b0d53
record_field   3    ``clk_hk`` cycle 416, ``rpt_data`` 80008000111f1a34
                    against 80008000111f1934
record_delay   1    ``clk_hk`` cycle 702, ``rpt_valid`` 1 against 0
record_delay   2    ``clk_hk`` cycle 55, ``rpt_valid`` 1 against 0
record_delay   3    ``clk_hk`` cycle 3324, ``rpt_valid`` 1 against 0
============== ==== =========================================================

Not checked: scan mode and the scan chains, which the RTL ties low; a
change of internal state that never reaches a port; and malformed counts
past saturation, although the resets keep them low (the last headers read
74 to 236). Only the stated clock ratio was run.
