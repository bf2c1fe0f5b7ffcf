Project checks: equivalence, scan shift, four-state reset, feed points, accuracy, formal
========================================================================================

These are the project's own checks, beside the sign-off command. Each runs
in CI (``make ci``) and after a whole sign-off run (``make signoff``). Each
was run once on a bad input and failed, as recorded below. Figures come from
the checks that ``make signoff`` ran after the whole sign-off run on commit
``29abc7c`` (run 11), with ``THREADS = 8``.

Equivalence
-----------

``make equivalence`` proves the synthesized netlist and the last layout netlist
of the CI flow (the routed database, written back as Verilog) equal to the
RTL at ``LANES = 2``, with ``scan_en`` held at 0 and the scan outputs taken
off both sides. Only exit status 0 with the verdict ``EQUIVALENT`` passes; a
budget that runs out (exit 2) fails the target.

===================== ============ ======== ================================
netlist               verdict      time     note
===================== ============ ======== ================================
synthesized           EQUIVALENT   37 s     registers free, 5 SRAMs compared
                                            at their pins
routed                EQUIVALENT   275 s    fill, tap and antenna cells
                                            dropped; 117 load-only cells let
                                            off
===================== ============ ======== ================================

Failing run: after synthesis began to name array bits by flat index (so that
the sign-off's RTL comparison pairs them), the reference was still built
with names by element, and the reference rule did not depend on its own
command. The proof of the synthesized netlist found no register relation
and ended at its 240 s budget with exit 2, and the target failed. The
reference now takes the same names and is rebuilt when the rule changes.

The first version removed the scan outputs with a whole-file regular
expression, which took 17 minutes on the 18 MB synthesized netlist.
``scripts/drop_port.py`` does it line by line in under a second, and fails
on a netlist whose top has no such port (checked on a copy that had already
lost it, and with a misspelt port name).

Scan shift
----------

``make scan-check`` simulates the routed netlist with the kit's cell models
(timing blocks off), flushes every chain, shifts a marker and 64 pattern
bits through it, and compares each chain's measured length and clock with
the stitching report of global placement.

========== =============== ========== =====================================
chains     flops           clock      result
========== =============== ========== =====================================
0 to 14    1,330 or 1,331  clk_smp    pass, lengths as stitched
15         586             clk_hk     pass
total      20,546                     every scan flop of the netlist shifts
========== =============== ========== =====================================

Failing run: ``make scan-check SWAP_SCAN=1`` swaps the scan inputs of the
100th and 5,000th scan flops in a copy of the netlist. Chains 7 and 11 then
showed no measured length, 17,885 of 20,546 flops shifted, and the check
failed.

Four-state reset run
--------------------

``make xcheck`` starts the RTL and the synthesized netlist from unknown
state, applies both resets, runs two report packets with traffic, asserts
each reset alone (the housekeeping reset in the middle of a packet), and
fails when an output is unknown after reset: ``rpt_valid`` and
``scan_out`` in every ``clk_hk`` cycle, ``rpt_data`` while ``rpt_valid`` is
high, and ``wb_out`` in every ``clk_smp`` cycle. Both the RTL and the netlist pass, with 2 packets and
139 report words moved.

Failing run: ``BREAK_RESET=1`` removes the reset of ``rpt_valid`` in a copy
of the report unit. ``rpt_valid`` was then unknown from 600 ns on, the run
counted 19,990 errors and failed.

Feed points
-----------

``scripts/feed_points.py`` writes the IR-drop feed points of the sign-off
configuration from the TopMetal1 straps in the final DEF, and ``make
feed-points`` fails when the configuration's list differs. On its first run
the configuration held an empty list between the markers and the check
failed; the written list has 410 points (205 per net).

Estimator accuracy
------------------

``make accuracy`` regenerates the accuracy page from the reference model
(``model/accuracy.py --check``), fails if the page "Estimator accuracy" (``doc/accuracy.rst``) differs from
it or if an unlocked carrier gives an estimate, and judges every row from
the constellation's lowest target point up to 20 dB (8 of 8 records valid,
mean within 0.5 dB). A row that misses passes only while
``signoff/pending`` lists ``accuracy``. On commit ``17d4bc5`` with
``THREADS = 12`` it took 50 s and reported 21 rows missing, listed.

Failing runs: before the pending row existed the check reported 24 rows
missing and failed ("lists no 'accuracy' row"). With one row of a copy of
the page changed from 8 of 8 to 7 of 8 (``--out`` on the copy) it failed
with "differs from the page that the model gives".

Result FIFO proofs
------------------

``make formal`` runs four tasks of the formal tools on the RTL of the result
FIFO and fails unless each ends in PASS. The pointer proof resets both sides
at once. The reset proof wires the FIFO as the top does, from ``rst_smp_n``
and ``rst_hk_n`` each free to assert and release, and proves the pointer
properties under either reset alone, that no entry read after a flush was
written before it, that results offered while the write side is in reset
are dropped and counted, that only the sample-domain reset clears
``dropped_results``, and that ``marker_ready`` is low while the write side
is in reset. The properties and cover points are listed in "Further
checks", sections "Result FIFO pointers" and "Result FIFO resets". On commit
``431e8ed`` the target took 32 s:

==================== ============================================ ======
task                 result                                       time
==================== ============================================ ======
pointers, ``prove``  successful proof by k-induction, depth 40    9 s
pointers, ``cover``  3 of 3 cover points reached                  5 s
resets, ``prove``    successful proof by k-induction, depth 40    14 s
resets, ``cover``    7 of 7 cover points reached                  2 s
==================== ============================================ ======

Failing runs: 13 changes of one RTL or harness line, on scratch copies,
each made the target fail. For example, with ``count_rst_n`` taken from
the write side's reset, so that the count follows either reset,
``dropped_counted_in_write_reset`` and ``result_written_or_counted`` failed
at step 7 and ``dropped_kept_without_sample_reset`` at step 9. With the
write side held out of the housekeeping flush, ``no_write_in_write_reset``
failed at step 7 and ``read_entry_current`` at step 17. A cover point made
unreachable failed the cover task.

Not covered
-----------

The crossings check of the sign-off judges the structure only. The Gray
coding of the FIFO pointers and each reset alone are proved by ``make
formal``, without metastability, with scan held off and with only two bits
of each entry checked. The stability of the other bits of the FIFO words
rests on the ``rst_hk``, ``rst_smp`` and ``requests`` bench runs. The
proof's harness copies the top's reset wiring instead of reading it from
the top.
