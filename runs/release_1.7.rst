Release 1.7: result FIFO entries written through select flops
==============================================================

Release 1.7 lays the block out again from RTL that changes only the write
side of the result FIFO. The outline, pins, unit areas, spare plan, flow and
margins are release 1.6's, and the bands are now held at the edges that
release 1.3 drew. The bench reads the locked case files in ``tests/cases``
again.

A sample reset under a FIFO entry's clock gate
----------------------------------------------

Release 1.6 decoded each entry's clock-gate enable from ``write`` and
``write_binary``. ``write`` depends on ``write_open`` and, through ``full``,
on ``write_gray``, and ``rst_smp_n`` clears all three at once, each flop at
its own moment. While they settle, the decode can pass through another
index, or raise ``write`` where ``full`` had held it low. In a full FIFO the
write index is the oldest unread entry. A gate that latches such a value at
the rising edge clocks an entry other than the one being written, with the
current write data, and the report unit goes on taking entries until the
reset reaches its domain at the second or third ``clk_hk`` edge. The entries
have no reset, so the reset-domain check did not see them, timing does not
cover paths launched by a reset, and a zero-delay simulation cannot show the
race.

The write side now takes an entry in one cycle and writes it in the next:

* ``write_binary`` and ``write_gray`` count the entries taken and decide
  ``full`` as before;
* a one-hot select register (``write_select``, 16 flops) sets the bit of the
  entry taken, and each entry's gate takes that bit as its whole enable;
* a held copy (``write_held``, 42 flops behind its own gate) keeps the
  entry's data for the write;
* ``write_gray_published`` takes ``write_gray`` at the edge that writes the
  entry, and is the pointer that crosses to ``clk_hk``.

The sample reset clears the select flops at once and the housekeeping reset
flushes them on the clock, as both do the pointers, so a reset can only
lower a gate's enable. However its
clears spread, it clocks no entry but the one taken in the cycle before,
which the published pointer does not cover yet and which the reset then
leaves unpublished. The read side sees an entry only once the published
pointer has passed its four ``clk_hk`` stages. A result now reaches the
report unit one ``clk_smp`` cycle later, inside the range for which the
model keeps every outcome exact.

``make reset-domains`` now also finds the storage without a reset that the
other clock domain reads through logic, and follows each one's load enables
(clock-gate enables, enable pins and hold multiplexers). It fails where an
enable has a register that a reset clears at once behind it through logic
other than buffers, AND gates and constant-select multiplexers, or a register
whose reset value is 1:

=================== ==========================================================
RTL                 ``make reset-domains``
=================== ==========================================================
release 1.6         FAIL: 32 storage cells without a reset read by
                    ``clk_hk``, the ``marker`` and ``payload`` fields of the
                    16 entries, loaded through ``g_entry[*].u_clock_gate``
                    enables that ``rst_smp_n`` can raise at
                    ``u_result_fifo.write``
release 1.7         PASS: 0 of 1,605 storage cells offend, 32 storage cells
                    checked for their load enables
=================== ==========================================================

The FIFO proofs (``make formal``) now state that the published pointer is
one edge behind the taken count and steps one bit at a time, that the
select is one-hot and sits on the entry taken and not yet published, and
that every published entry and the held copy belong to the current epoch
of the write side. All five tasks pass. Two mutants of the RTL failed them:
a select one entry ahead (``select_taken_entry``, step 13) and a pointer
published at the edge that takes the entry (``published_follows_taken``,
step 14).

The bench's case files
----------------------

The sign-off's lock now holds the case files that the present model
generates (``python3 model/gen_cases.py --seed 1 --lanes 2``), so the bench
reads ``tests/cases`` again, and ``make cases`` fails where any file that it
generates differs from its copy there. It failed once on a copy of
``blocks.exp`` with one altered line.

Layout
------

=== ========= =================================================================
run commit    what it showed
=== ========= =================================================================
76  3f67f4f   the FIFO change through the flow: route check +0.481 ns and
              +0.072 ns, but the pin check failed, 272 of 442 signal pins
              moved (``wb_in[0]`` at y 766.82 um, released at 759.26 um)
77  c07aa8b   bands held at release 1.3's edges: pin check 0 of 442 differ,
              route check +0.493 ns and +0.066 ns; whole sign-off
=== ========= =================================================================

The floorplan sizes the bands from cell area. The 63 new flops and their
logic added about 5,200 um2 to the shared band, which moved the corridor, and
with it the pass-through pins, two rows north and lane 0's bottom edge one
row north. ``BAND_BOTTOMS`` in ``flow/config.mk`` now holds the bottoms of
lane 0, lane 1 and the corridor at 1,942.92, 876.96 and 756.00 um, the
edges of release 1.3 that a floorplan run on release 1.6's commit also
printed. The floorplan fails where a held edge is off the rows or leaves a
band no height.

The repair on the routed wires needed one round: +0.349 ns before it and
+0.331 ns after it on the scaled extraction, 332 cells new or resized, no
pin over the slew limit. The route check reads +0.493 ns of setup and
+0.066 ns of hold on the flow's extraction, and these SRAM clock leads on
the mean of the registers (slow corner): lane 0's context SRAM 0.822 ns and
moment SRAM 0.924 ns, lane 1's 0.956 and 0.972 ns, and the report SRAM
1.133 ns, with at least 0.066 ns of hold into every SRAM pin.

Sign-off
--------

Whole sign-off run 77 (``make signoff SIGNOFF_ARGS=--record``, commit
``c07aa8b``) ended ``SIGNOFF PASS esno: 30 passed``, its figures written to
``runs/signoff.csv``. Lines of its report:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   setup/func/slow_1p08V_125C 0.43365 ns, g_lane[0].u_lane/u_input.delay_valid[8]$_DFF_PN0_/Q to g_lane[0].u_lane/u_timing.interpolator.mu_delay[1][9]$_DFF_P_/D
   hold/func/fast_1p32V_m40C 0.10059 ns, wb_in[0] to u_wb_pipe/west[0]$_DFF_PN0_/D
   drop/VDD 0.24542 % (at most 3), drop/VSS 0.12533 %
   crossings synchroniser/u_result_fifo.read_gray 10 crossings
   mutants 26 of 30 caught, control 18 of 20

=================================== ======================= =======================
figure                              release 1.6 (run 75)    release 1.7 (run 77)
=================================== ======================= =======================
setup slack, slow corner            +0.249 ns               +0.434 ns
hold slack, fast corner             +0.101 ns               +0.101 ns
power, workload run                 170.9 mW                173.1 mW
IR drop, VDD                        0.19%                   0.25%
IR drop, VSS                        0.13%                   0.13%
cells after synthesis               133,324                 133,727
cell area                           2.550 mm2               2.556 mm2
wire length                         8.15 m                  7.45 m
=================================== ======================= =======================

After it, ``make signoff`` ran the route, floorplan and pin checks, the
equivalence proofs, the scan shift (16 chains, 19,258 flops), the
four-state run, view timing, the accuracy check, ``make formal`` and ``make
reset-domains`` on the same layout, and all passed. The accuracy check
keeps its one open row (``accuracy`` in ``signoff/pending``). View timing
read the views at most 0.006 ns better than the flat run at any port.

Release run 78 (``make signoff SIGNOFF_ARGS=--release`` with ``THREADS``
= 8, from an empty build folder in a clean clone of ``c23ebfd``, whose code
is that of ``c07aa8b``) rebuilt the block and ended ``SIGNOFF PASS esno: 30
passed``, with ``rebuilt`` passing and ``record`` passing 16 of 16 figures
equal to run 77's. Its ``lock`` was not applicable, because the sign-off
finds no locked limits from the clone's folder; run 77's ``lock`` passed.
Every project check after it passed, and the whole run took 50 minutes.
Beside it, ``.ci/run`` on another clean clone of ``c23ebfd`` with an empty
``HOME`` ended ``16 passed, 0 failed`` in 1,155 s.

What failed or was not run
--------------------------

* Run 76's layout was not signed off: its pin check failed, and the flow
  then held the bands.
* ``make reset-domains`` follows load enables only into storage without a
  reset that the other domain reads. The held copy ``write_held`` loads
  through ``write``, which a reset can raise, but only the entry taken in
  the cycle before reads it, and that entry is never published once the
  reset has fallen. This rests on the FIFO proofs and that reasoning, not on
  the check.
* The proofs model each reset as clearing every flop at the same moment, so
  they do not show the spread of a reset's clears. That case rests on the
  structure that ``make reset-domains`` checks.
* The kit's extra rules, the density rules and the stricter antenna deck
  were not run on release 1.7.
* ``make lockstep`` still fails from finding 35 on and runs outside CI.
