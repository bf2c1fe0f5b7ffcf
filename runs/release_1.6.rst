Release 1.6: a new layout of the corrected RTL
==============================================

Release 1.6 lays the block out again from RTL that holds three changes:
design review finding 35 (a slot enabled from disabled restarts from the
reset state, made in release 1.5 as a metal-only ECO), finding 50 (a
symbol keeps its own block's constellation fields through the carrier
stage) and finding 51 (each side of the result FIFO is cleared at once only
by its own domain's reset and flushed on its own clock for the other's).
Finding 50 adds flops to the ring and fold stages and finding 51 replaces
the FIFO's reset synchronizers, so neither fits the spares of a metal-only
change. The outline, pins, unit areas, spare plan, flow and margins are
release 1.4's. Release 1.5's ECO scripts and patches stay in ``eco/``,
``scripts/eco_*`` and ``tools/eco_*.mk`` and run at commit ``d107fa8``.

Finding 50: the constellation of a carrier's previous block
-----------------------------------------------------------

The carrier stage kept each entry's ring and fold fields per bank and
loaded them in the switch cycle of the block that took the bank. A carrier
that fills consecutive blocks keeps its bank, so a mode word between two of
its blocks that changed the constellation reached the previous block's last
symbols at the ring decision (carrier cycle 8) and at the fold (cycle 10).
Those symbols were decided and folded with the new entry, and the
corrections moved phase, frequency and the lock metric.

The ring and fold fields now travel with the symbols: a register takes them
at each block start, a ring-decision copy takes them as the block's first
symbol reaches cycle 7 and a fold copy at cycle 9. Blocks start at least 16
cycles apart and their symbols come in block order, so one copy a stage
suffices, and an assertion (``staged_tables``) checks the spacing. The
banks keep ``LOCK_LIMIT``, ``LOCK_SHIFT`` and the gain shifts, which the
12-cycle rule protects. The carrier stage keeps its flop count: 194 flops
move from the banks to the three staged registers. The model computes the
case, where it refused it before, and the lock metric moves with the
``LOCK_SHIFT`` of the carrier's current block.

================================================ ============================ ============================
test                                             release 1.5's carrier stage  release 1.6
================================================ ============================ ============================
carrier stage unit test (entry changes 1 to 12   FAIL, 1,765 errors in        PASS, 2,782 of 2,782
cycles before the switch, random traffic)        2,782 symbols                 magnitudes
bench run ``config`` (mode words from 3 cycles   FAIL, packet 7 word 1:       PASS
before to 15 cycles inside the next block, nine  ``14c414c4126f1271`` for
carriers a lane)                                 ``14ad14ae126f1271``
================================================ ============================ ============================

Finding 51: a reset of one domain under the other
-------------------------------------------------

Both reset inputs were combined (``either_rst_n``) ahead of the FIFO's two
reset synchronizers, so a sample reset alone cleared the read pointer and
the write pointer's synchronizer at once, at a moment unrelated to
``clk_hk``, under the report unit, which only the housekeeping reset
clears. The report unit's registers take the FIFO's head and valid through
logic, so a ``clk_hk`` edge inside the spread of those paths could send a
word twice, miss one or end the packet early. The housekeeping reset did
the same to the write side under the dropped-results count and the
decoder's request marker. Timing does not cover these paths, and a
zero-delay simulation cannot show them.

Each side of the FIFO is now cleared at once only by its own domain's reset.
Each reset port also drives a two-flop synchronizer in the other domain
(``u_smp_reset_in_hk``, ``u_hk_reset_in_smp``), whose output flushes that
side on its own clock, holds ``read_valid`` low on the read side, stops
writes on the write side and clears the report flags. The reset exceptions
of the SDC now end at those synchronizers' data pins too, and the reasons
of the two reset crossings say what protects the other domain.

``make reset-domains`` reads the RTL flat and fails where a register takes
data from one that a reset clears at once without clearing it too, other
than through a listed synchronizer's first stage:

================================= =========================================
RTL                               ``make reset-domains``
================================= =========================================
release 1.5                       FAIL, 48 of 1,601 storage cells, 57 pairs
release 1.6                       PASS, 0 of 1,599
release 1.6 with ``either_rst_n`` FAIL, 47 of 1,599, 54 pairs
feeding both sides again
================================= =========================================

The FIFO proofs of ``make formal`` model the new structure, and the reset
proof fails when the read side's valid is not held off during its flush.

The change moves three documented points (interface, "Resets"): each reset
must be held for three cycles of the other clock, results written at the
first two or three ``clk_smp`` edges of a housekeeping reset are lost
uncounted, and the housekeeping domain sees a sample reset at its second or
third ``clk_hk`` edge.

When ``rst_smp_n`` falls, the write pointer clears at once, while the path
from the port to ``u_smp_reset_in_hk`` is bounded only to one sample period
and is not ordered against the pointer's. The level can therefore be taken
up to two ``clk_hk`` edges after the cleared pointer (an edge between the
two arrivals, then a late resolution of its first flop). With the pointer
synchronizer alone in between, ``read_valid`` could rise against the cleared
pointer, and the report unit took an entry that was no longer in the FIFO.
The read side now takes the write pointer through two more ``clk_hk``
stages, so the cleared pointer reaches ``read_valid`` at the fourth edge
after the fall, no earlier than the level holds it low. The race task of the
FIFO reset proof lets the level be up to two edges late and asserts that
``read_valid`` is low from the edge at which the cleared pointer reaches it:

=============================== ============================================
RTL                             race task (bounded, 40 steps)
=============================== ============================================
without the two stages          FAIL, ``no_read_from_cleared_pointer`` at
                                step 23: level one edge late, entry 1
                                offered after entry 0, the only one written,
                                was taken
with the two stages             PASS
=============================== ============================================

One weakness stays open. The clock-gate enable of each FIFO entry decodes
``write`` and ``write_binary``, which ``rst_smp_n`` clears at once. The gate
latches its enable while ``clk_smp`` is low, so a change of the enable while
the clock is high does not reach the entry clock, but a reset that falls
within the latch's setup window before a rising edge can leave a decoding
glitch in the latch and clock one entry with the current write data. The
entries have no reset, so the reset-domain check does not see them, and the
read side can still take entries that were in the FIFO at the fall until the
reset reaches it. No check covers this case.

Test cases against the locked copies
------------------------------------

``tests/cases`` keeps the case files that release 1.4's model generated,
which the sign-off's lock holds. With finding 35 the model restarts a
re-enabled slot, which changes the expectations of the ``config`` and
``lock`` runs, the ``step`` run gains finding 35's restart, and the
``config`` run ends with finding 50's case. The bench therefore reads the
cases that ``make cases`` generates into ``build/cases``, and ``make
cases`` fails unless exactly these files differ from the copies:
``config.exp``, ``config.hk``, ``config.smp``, ``lock.exp`` and the four
``step`` files. It failed when the list named only two of them.

Layout
------

The flow is release 1.4's (``make gds THREADS=8``), from synthesis to the
GDS in about five minutes on 8 threads. The runs below led to four changes of
the flow on the new netlist, each made before the next run.

=== ========= =================================================================
run commit    what it showed
=== ========= =================================================================
64  0dadb89   RTL with finding 35 alone: route check +0.391 ns, whole sign-off
              +0.255 ns, but two clock pins of lane 1's reset synchronizer at
              226 ps of slew at the typical corner (limit 150)
65  f4a8bfa   findings 35, 50 and 51: SIGNOFF PASS, +0.298 ns, +0.085 ns
68  143314e   the write pointer's two extra stages: a spare flop of the
              estimator lay 15 um inside the result FIFO's area after
              legalization, so the floorplan check failed
69  2de3628   spare clusters 40 um inside their areas: the repair on the
              routed wires ended at -0.221 ns on the scaled extraction
70  1242f80   clock tree from ``sg13g2_buf_2`` up: +0.242 ns, but the whole
              sign-off read 221 ps of clock slew at the typical corner on two
              report registers and 87 pins over 1.0 ns of data slew at the
              slow corner, and was stopped
71  2bfc442   leaves within 60 um: worst register clock slew 104 ps on the
              flow's extraction, but 79 pins over 1.0 ns of data slew at the
              sign-off, which was stopped
72  bcdce8f   slew repaired first on the routed wires: one pin left at
              1.01 ns on the flow's extraction (flow only)
73  bef21ac   a second round sizes up drivers over 0.9 ns: no pin over on
              the flow's extraction, 38 over at the sign-off, which was
              stopped
74  df552c4   the repair extracts with the LEF's via resistances: the first
              round left 40 pins over 1.0 ns and a second of sizing alone
              one at 1.02 ns (flow only)
75  4599b16   repair_design and sizing in rounds until no pin is over
              0.95 ns: four rounds, +0.157 ns and +0.084 ns on the scaled
              extraction
=== ========= =================================================================

Spares are placed after global placement, on a lattice and at the registers
that a change would touch, and the unit areas are freed before
legalization. A cluster 15 um from its area's edge let legalization move a
flop across it, so clusters now keep 40 um to the edges (60 um above).

Run 69's worst path ran from lane 1's ``u_input.delay_first[8]`` into
``u_timing.interpolator.mu_delay[1][10]``. The launch clock passed a
``sg13g2_buf_1`` branch buffer (``clkbuf_3_0__f_clk_smp``) with 113 fF of
routed load, which took 0.70 ns at the slow corner, so the launch came 0.85
ns after the capture behind the datapath's clock gate. The tree builder had
put 28 such buffers in the tree, and ``CTS_BUF_LIST`` now starts at
``sg13g2_buf_2``.

Run 70's sign-off failed ``clocks``: the leaf
``clknet_leaf_2_u_report__0071_`` of a gated branch of the report unit
drove two registers beside its buffer and two (``buffer[71]``,
``buffer[73]``) 220 um away, with 0.25 pF of wire. ``CTS_CLUSTER_DIAMETER``
of 60 um keeps each leaf's sinks together.

Runs 70, 71 and 73 failed ``electrical`` on data slew, the worst at 1.78 ns.
The nets ran along the west edge past lane 1's moment SRAM, where no buffer
can stand, for example from an ``sg13g2_inv_1`` of lane 1 at (37, 1043) to
a buffer at (14, 760) with 0.28 pF of wire. The repair at global route, on
estimated wires, had left 17 drivers over its target. Three changes to the
repair on the routed wires followed:

* ``repair_design`` at a 10% slew margin runs before the timing repair;
* after the first round's buffers are routed, further rounds run
  ``repair_design`` again and size up every inverter or buffer that drives
  a pin over 0.9 ns (to size 8, or 16 from 8), until no pin is over 0.95 ns
  or three more rounds have run;
* the extraction takes the technology LEF's via resistances. The platform's
  RC setting for the estimates writes a tenth of them into the database (2
  ohm for 20), and the extractor reads them there. A 490 um net from lane 0
  to the estimator read 1,328 ohm and 0.86 ns of slew in run 73's repair,
  and 2,826 ohm and 1.34 ns at its sign-off, with the same 0.44 pF.

The repair of run 75 took four rounds:

===== ==================== ================= ============== ==============
round cells new or resized nets routed again setup, scaled  pins over 1 ns
===== ==================== ================= ============== ==============
first 458                  884               +0.117 ns      40
2     78                   117               +0.069 ns      11
3     29                   46                +0.157 ns      0
4     4                    6                 +0.157 ns      0
===== ==================== ================= ============== ==============

=========================================== ==================== ====================
figure                                      release 1.4 (run 58) release 1.6 (run 75)
=========================================== ==================== ====================
cells after synthesis                       133,758              133,324
placed utilization after repair             65.7%                67.7%
repair on the routed wires, before          +0.026 ns            +0.019 ns
repair on the routed wires, after           +0.136 ns            +0.157 ns
route check, worst setup (flow extraction)  +0.441 ns            +0.314 ns
route check, worst hold                     not in its record    +0.091 ns
router violations                           0                    0
=========================================== ==================== ====================

The route check gives each SRAM's clock lead on the mean of its registers
(slow corner): lane 0's context SRAM 0.959 ns and moment SRAM 0.988 ns,
lane 1's 1.116 and 0.962 ns, and the report SRAM 1.029 ns, with at least
0.110 ns of hold at the fast corner into every SRAM pin.

Sign-off
--------

Whole sign-off run 75 (``signoff run signoff/esno.toml --record``, commit
``61830fb``) ended ``SIGNOFF PASS esno: 30 passed``, its figures written to
``runs/signoff.csv``. Lines of its report:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   setup/func/slow_1p08V_125C 0.24929 ns, u_estimator/valid[13]$_DFF_PN0_/Q to u_estimator/weighted_high[22]$_DFF_P_/D
   hold/func/fast_1p32V_m40C 0.10117 ns, g_lane[1].u_lane/u_records.valid[1]$_DFF_PN0_/Q to g_lane[1].u_lane/u_records.entry[164]$_DFF_PN0_/SCD
   drop/VDD 0.18958 % (at most 3), drop/VSS 0.13183 %
   mutants 26 of 30 caught, control 18 of 20

=================================== ======================= =======================
figure                              release 1.5 (run 62)    release 1.6 (run 75)
=================================== ======================= =======================
setup slack, slow corner            +0.061 ns               +0.249 ns
hold slack, fast corner             +0.079 ns               +0.101 ns
power, workload run                 170.1 mW                170.9 mW
IR drop, VDD                        0.30%                   0.19%
cells after synthesis               135,036                 133,324
cell area                           2.531 mm2               2.550 mm2
wire length                         7.64 m                  8.15 m
=================================== ======================= =======================

After it, the route, floorplan and pin checks of the flow, the unit
testbenches, ``make reset-domains``, ``make formal``, the scan shift, the
four-state run, the equivalence proofs, the accuracy check and view timing
passed on the same layout, and ``.ci/run`` on a clean clone of ``61830fb``
ended ``16 passed, 0 failed`` in 1,198 s.

What failed or was not run
--------------------------

* Run 64's whole sign-off failed ``clocks`` on two clock pins of lane 1's
  reset synchronizer, and its ``gatesim`` failed because ``make cases``
  added finding 50's case to ``build/cases`` while the run read it, on RTL
  without the fix. Its other figures stand.
* Runs 68, 70, 71 and 73 were stopped once a check had failed, so their
  later checks did not run.
* ``make lockstep`` fails from finding 35 on (seed 1 at ``clk_hk`` cycle
  693, where release 1.2 still reads a re-enabled slot's old state) and
  passes on release 1.4's RTL. It runs outside CI.
* The race task of the FIFO reset proof is bounded to 40 steps; the full
  reset proof keeps the level synchronizer on time.
* The glitch of a FIFO entry's clock-gate enable when the write side's
  reset falls stays open (section "Finding 51").
* The kit's extra rules, the density rules and the stricter antenna deck
  were not run on release 1.6.
