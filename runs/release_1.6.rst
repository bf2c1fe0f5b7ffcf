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
first two ``clk_smp`` edges of a housekeeping reset are lost uncounted, and
the housekeeping domain sees a sample reset at its second ``clk_hk`` edge.
Two weaknesses stay open. When ``rst_smp_n`` falls, the read side's
synchronizer of the write pointer can take the cleared pointer one edge
before the level synchronizer takes the reset, so for one ``clk_hk`` cycle
the read side can see a pointer that is neither the old nor the new one,
and nothing checks the order of those two paths in the layout. While the
write side's reset asserts, the clock-gate enable of a FIFO entry can
glitch, which the check does not see, because the entries have no reset.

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

@@LAYOUT@@

Sign-off
--------

@@SIGNOFF@@

What failed or was not run
--------------------------

@@OPEN@@
