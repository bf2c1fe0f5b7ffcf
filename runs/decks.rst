Further checks: FIFO pointer and reset proofs, extra and density rules, strict antennas
=======================================================================================

Whole sign-off run 17 passed with the kit's standard DRC deck and the
sign-off's antenna check only, and with the result FIFO's Gray coding left
to the bench. This record covers the checks that were left out. Every
layout figure below comes from the GDS of the build at commit ``03f5e9d``,
which is the layout of run 17 in every figure. The layout runs each used one
core.

======================== ==================================== ========== ============================
check                    command                              time       result
======================== ==================================== ========== ============================
FIFO pointers            ``make formal``                      14 s       proved, 3 of 3 covers
FIFO resets              ``make formal``                      16 s       proved, 7 of 7 covers
extra rules              ``signoff run ... --only drc``,      2 h 46 min pass, 862 rules, no marker
                         ``extra_rules = true``
density rules            ``signoff run ... --only drc``,      49 min     fail, 92 markers in 12 rules
                         ``density = true``
stricter antenna deck    ``klayout -b -r strict.drc``         29 min     no marker, highest ratio
                                                                         199.3 of 200
======================== ==================================== ========== ============================

Result FIFO pointers
--------------------

The crossing entries of the sign-off configuration rest on the result FIFO
keeping Gray pointers and reading an entry only after the write pointer that
covers it has passed the reader's synchronizer. ``make formal`` proves this
with SymbiYosys (k-induction, Yices) on the RTL of ``result_fifo`` in a
harness that resets both sides at once and releases each on its own clock,
as the top does. Both clocks are free inputs, so every ratio and phase of the
two clocks is covered. The properties are bound into the module from
``tests/formal/``, and the RTL is not changed.

=========================== ================================================
property                    statement
=========================== ================================================
``write_is_gray``,          each Gray pointer equals the Gray code of its
``read_is_gray``            binary count
``write_steps_by_one``,     each count steps by one at most per edge of its
``read_steps_by_one``       own clock
``write_gray_one_bit``,     each Gray pointer changes in one bit at most per
``read_gray_one_bit``       edge of its own clock
``reader_behind_writer``    the reader never passes the writer, and the writer
                            is never more than 16 entries ahead
``writer_view_late``,       both synchronizer stages on each side hold a
``writer_first_late``,      pointer that lies between the other side's
``reader_view_late``        pointer and this side's own, so each side sees the
                            other late, never early
``write_to_free_entry``     a write never lands on an entry that the reader
                            has not popped
=========================== ================================================

Four more assertions in the harness hold the reset synchronizers in order and
keep each side at its start while the other is still in reset; k-induction
needs them. Three cover points show that the proof is not vacuous.

========================== ======================================= =========
task                       result                                  time
========================== ======================================= =========
``prove``, depth 40        successful proof by k-induction         9 s
``cover``, depth 100       full FIFO at step 39, read pointer      5 s
                           wrap at step 76, reset after traffic
                           at step 9
========================== ======================================= =========

The target fails when a tool is missing, when ``read_slang`` is not built
into Yosys, or when a task ends in anything but PASS (an undecided proof, a
time-out after 600 s, a counterexample).

Failing runs, on scratch copies of the repository with one RTL line changed:

* The write pointer was loaded with the binary count instead of its Gray
  code. ``write_is_gray`` and ``write_gray_one_bit`` failed at step 11, and
  the target failed.
* The full test compared only the top pointer bit inverted (``~read_gray_synced[4]``)
  instead of the top two. ``write_to_free_entry`` failed at step 39, where the
  writer overwrote an unread entry, and the target failed. At an earlier
  depth of 20 the same change gave an undecided proof (UNKNOWN), which also
  failed the target.

The proof does not model metastability: every synchronizer flop samples its
input exactly. The one-bit change that it proves is what makes a late or
early sample safe, since either value is a pointer that the other side has
held. The clock gates of the entries are black boxes, so the proof covers the
entries through their pointers only and not their data. Each reset alone,
the entries' data and the write-side outputs that sample-clock logic reads
are covered by the reset proof below.

Result FIFO resets
------------------

At the top, both sides of the FIFO are reset from ``either_rst_n``, the AND
of ``rst_smp_n`` and ``rst_hk_n``, through one synchronizer on each clock,
while ``dropped_results`` is cleared by the synchronized sample-domain reset
(``smp_rst_n``) alone. A second harness (``result_fifo_resets_formal`` in
``tests/formal/``, run from ``result_fifo_resets.sby``) wires the FIFO in the
same way from two reset inputs. Each reset can be asserted and released at
any step, both clocks are free, and both resets are asserted at the first
step. The pointer properties of the section above are bound into the FIFO
unchanged, so they are proved here under either reset alone as well. The
harness copies the top's reset wiring, so a change to that wiring in
``esno.sv`` must be made in the harness too.

The harness counts flushes in a 2-bit epoch that steps at every falling edge
of ``either_rst_n``. Every result and marker offered to the FIFO is assumed
to carry the current epoch in bits 1:0 of its margin or malformed-sample
count, which are bits 1:0 of the entry. The entries are clocked through a
latch model of the kit's clock gate (``clock_gate_model.sv``), which the
formal front end turns into an enabled flop, so this proof follows the data
of every entry. The write side is in reset while ``write_rst_n`` is low, from
the assertion of either reset until the second ``clk_smp`` edge after both
are high.

===================================== ============================================
property                              statement
===================================== ============================================
``stored_entry_current``              every entry between the read and the write
                                      pointer carries the current epoch (one
                                      assertion for each of the 16 entries)
``read_entry_current``                an entry that the reader presents
                                      (``read_valid`` high) carries the current
                                      epoch, so an entry read after a flush was
                                      written after it
``reader_quiet_in_read_reset``        ``read_valid`` is low while the read side is
                                      in reset
``no_write_in_write_reset``           no entry is written while the write side is
                                      in reset
``no_write_before_fourth_edge``       no entry is written before the fourth
                                      ``clk_smp`` edge at which both resets are
                                      high
``marker_ready_low_in_write_reset``   ``marker_ready`` is low while the write side
                                      is in reset
``result_written_or_counted``         at every ``clk_smp`` edge outside the
                                      sample-domain reset, an offered result is
                                      either written or counted in
                                      ``dropped_results``, never both
``dropped_counted_in_write_reset``    a result offered while the write side is in
                                      reset steps ``dropped_results`` by one,
                                      saturating at 0xFFFF
``dropped_kept_without_sample_reset`` outside the sample-domain reset,
                                      ``dropped_results`` holds or steps by one,
                                      so a housekeeping reset alone never clears
                                      it
``dropped_cleared_in_sample_reset``   ``dropped_results`` is 0 while ``smp_rst_n``
                                      is low
===================================== ============================================

Six more assertions hold the three reset synchronizers and the opening of
the write side in order, and keep each side at its start while the other is
in reset, as in the pointer harness. K-induction needs them.

======================================= ==========================================
cover point                             reached
======================================= ==========================================
``counted_in_housekeeping_reset``       step 7, a result counted while
                                        ``rst_hk_n`` alone is low
``counted_after_write_reset_release``   step 8, a result dropped and counted at
                                        the third ``clk_smp`` edge after
                                        ``rst_hk_n`` rises
``written_at_fourth_edge``              step 8, a result written at the fourth
                                        edge after a housekeeping reset alone
``written_before_reader_leaves_reset``  step 9, an entry written while the read
                                        side is still in reset
``housekeeping_reset_alone_flushes``    step 10, ``rst_hk_n`` alone asserted over
                                        a FIFO that held an entry
``sample_reset_alone_flushes``          step 10, ``rst_smp_n`` alone asserted over
                                        a FIFO that held an entry
``entry_read_after_housekeeping_reset`` step 23, an entry popped after a
                                        housekeeping reset alone that flushed a
                                        non-empty FIFO
======================================= ==========================================

========================== ======================================= =========
task                       result                                  time
========================== ======================================= =========
``prove``, depth 40        successful proof by k-induction         14 s
``cover``, depth 100       7 of 7 cover points reached             2 s
========================== ======================================= =========

These figures come from ``make formal`` on commit ``431e8ed``. The four
tasks of the target took 32 s together.

The proof agrees with the interface description (section "Resets")
wherever it reaches. A housekeeping reset alone flushes the FIFO, results
offered meanwhile are dropped and counted, and only the sample-domain reset
clears the count. The description, section "Resets", also states what
happens just after the release. Results offered at the first three ``clk_smp`` edges after
``rst_hk_n`` rises are also dropped and counted, because the write side
leaves reset through two synchronizer flops and ``write_open`` takes one
more edge. The fourth edge is the first that can write. The write side can
also take entries before the read side has left reset, and those entries
are kept and read later.

Failing runs were made on scratch copies of the repository with one line of
the RTL or of the harness changed, and each made ``make formal`` fail. The
harness changes reset the count from ``write_rst_n`` (so that it follows
either reset), and reset the FIFO's write side from ``smp_rst_n`` or its read
side from a synchronizer of ``rst_smp_n``, which holds that side out of the
housekeeping flush. The second column gives the assertions of the first
counterexample. Each copy was run again with the engine's ``--keep-going``
option on the reset proof, and the third column lists further assertions
that failed there within depth 40, with their first step. Where the pointer
proof failed first, the target stopped before the reset proof ran.

======================================= ==================================== =====================================
change                                  first failure                        also failing (keep-going)
======================================= ==================================== =====================================
``marker_ready`` ignores ``write_open`` ``marker_ready_low_in_write_reset``
                                        at step 0
``write_open`` reset to 1               ``write_side_opens_in_order``,       ``marker_ready_low_in_write_reset``
                                        ``no_write_in_write_reset``,         at step 0,
                                        ``no_write_before_fourth_edge`` at   ``dropped_counted_in_write_reset`` at
                                        step 0                               step 7
``write_result`` from ``write_rst_n``   ``no_write_before_fourth_edge`` at
                                        step 5
count only while ``write_open``         ``dropped_counted_in_write_reset``,
                                        ``result_written_or_counted`` at
                                        step 7
count every offered result              ``result_written_or_counted`` at
                                        step 9
count reset value 1                     ``dropped_cleared_in_sample_reset``
                                        at step 0
harness: count reset ``write_rst_n``    ``dropped_counted_in_write_reset``,  ``dropped_kept_without_sample_reset``
                                        ``result_written_or_counted`` at     at step 9
                                        step 7
harness: write reset ``smp_rst_n``      ``no_write_in_write_reset`` and two  ``stored_entry_current`` at step 9,
                                        more at step 7                       ``read_entry_current`` and
                                                                             ``writer_view_late`` at step 17
harness: read reset from ``rst_smp_n``  ``reader_view_late``,                ``read_entry_current`` at step 12,
                                        ``reader_idle_in_write_reset`` at    ``stored_entry_current`` at step 14
                                        step 10
head entry at ``read_binary + 1``       ``read_entry_current`` at step 12
read Gray pointer reset to 1            pointer proof: ``read_is_gray`` at   ``reader_quiet_in_read_reset``,
                                        step 0                               ``read_entry_current`` at step 0
synchronizer ``q`` reset to 1           pointer proof: five pointer          ``count_release_in_order`` and 20
                                        properties at step 0                 more at step 0
one cover point made unreachable        cover task FAIL, one unreached
======================================= ==================================== =====================================

One change gave no counterexample. With the read side's copy of the write
pointer reset by ``write_rst_n`` instead of ``read_rst_n``, the base case
held for 40 steps and the induction failed at
``reader_quiet_in_read_reset``, so the proof ended UNKNOWN and the target
failed. Both resets come from ``either_rst_n``, and the read side leaves
reset before a new write pointer can reach its synchronizer, so this change
is probably equivalent. It is not counted as a failing run.

The reset proof does not model metastability either. Every synchronizer
flop samples its input exactly, a reset is asserted on both sides in the
same step, and each synchronizer releases exactly at a clock edge. Not
covered: ``scan_mode`` and ``scan_en`` are held at 0, and only bits 1:0 of
each entry are checked, so the other data bits rest on the bench. An entry
that is a multiple of four flushes old would carry the current epoch, but
every change above failed within one flush. The other side of the marker
handshake (that ``cfg_decode`` keeps a request until ``marker_ready``) and
the report unit that reads the FIFO are outside the harness. No liveness is
proved, such as that every entry written is read.

Density rules
-------------

The density rules are part of the sign-off's ``drc`` check, switched on by
``density = true`` under ``[decks]``. They were run on a copy of the
configuration that differs from ``signoff/esno.toml`` only in that key,
outside the repository, with::

    signoff run signoff/esno.toml --only drc -j 1 --out OUT

The check took 2,943 s (49 minutes) on one core, of which the density deck
took 858 s. It failed with 92 markers in 12 rules, all of them density
rules; the standard rules of the same run found nothing. Its lines:

.. code-block:: text

    FAIL  drc          3 of 15 items passed, 2943 s
          fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
          fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
          fail rule/M2Fil.h: 21 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage
               ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
          ...
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

========== =========== ============== ========================================
layer      density     rule           result
========== =========== ============== ========================================
Activ      34.74%      35% to 55%     AFil.g fails
GatPoly    19.50%      15% min        pass
Metal1     29.92%      35% to 60%     M1.j fails, every 800 um window passes
Metal2     11.42%      35% to 60%     M2.j fails, all 21 windows under 25%
Metal3     15.48%      35% to 60%     M3.j fails, all 21 windows under 25%
Metal4     11.91%      35% to 60%     M4.j fails, all 21 windows under 25%
Metal5     11.26%      35% to 60%     M5.j fails, all 21 windows under 25%
TopMetal1  5.78%       25% to 70%     TM1.c fails
TopMetal2  0%          25% to 70%     TM2.c fails
========== =========== ============== ========================================

The block carries no metal or Activ fill, so every routing layer lies far
under its minimum. Closing these rules inside the block needs a fill step on
Activ, Metal1 to Metal5 and TopMetal1 after routing, and a new GDS, DRC and
LVS run. TopMetal2 belongs to the chip, so ``TM2.c`` can only be met by the
chip's own wiring and fill. The configuration keeps ``density`` off.

Extra rules
-----------

The kit's extra rules (its maximal deck) run inside the sign-off's ``drc``
check when ``extra_rules = true`` under ``[decks]``. They were run on a copy
of the configuration that differs from ``signoff/esno.toml`` only in that
key, outside the repository, with the same command as the density run. The
maximal deck runs flat on one thread, and the standard deck follows it.

The maximal deck found no error in any of its rules:

.. code-block:: text

    Rule LBE.f: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 7723.15 seconds

The whole ``drc`` check then passed. It ran 862 rules, against 590 for
the standard and density decks, and took 9,954 s (2 hours 46 minutes) on one
core, with a peak of 15.6 GB:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 9954 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

Turning the extra rules on in ``signoff/esno.toml`` would add the maximal
deck's 2 hours 9 minutes on one thread to every whole run, so a whole run
would take at least that long, against 35 minutes for release run 25 on
8 cores. How far the other checks overlap the deck with more cores was not
measured. A run with ``--release`` leaves the extra rules out for a block of
over 10,000 cells in any case. The configuration keeps ``extra_rules`` off.

Stricter antenna deck
---------------------

The sign-off's antenna check applies the technology LEF's rules, and the
kit's antenna deck counts a protection diode on a net even where only a
higher metal joins it to the gate. A stricter copy of the kit's deck, made
by the edit that ``signoff help closing`` gives (section ihp-sg13g2), counts
a diode only through the metal that has been built up to each layer, and
drops the separate limit for gates with a diode. It was run outside the
repository on the final GDS with the top cell ``esno``::

    klayout -b -r strict.drc -rd input=final.gds -rd topcell=esno \
        -rd report=antenna.lyrdb -rd threads=1

It took 29 minutes (6.6 GB) and found no marker in any rule (``Ant.a`` to
``Ant.i``). A second run of the same deck with a ratio count added took
33 minutes and gives the margin. The ratio is the cumulative metal area from
Metal1 to TopMetal2 over the gate area, against the limit of 200; each row
counts gate shapes.

========================== ===========
cumulative metal ratio     gate shapes
========================== ===========
200 or more                0
180 or more                89
150 or more                285
100 or more                1,062
40 or more                 6,347
========================== ===========

The highest ratio is 199.3, at the input of ``load_slew40257``
(``sg13g2_buf_1``, net ``net38611``, at x = 10.6 um, y = 1,726 um). The
next are 199.2 in ``g_lane[1].u_lane/u_context_sram.read_data[61]`` and
198.3 in ``g_lane[1].u_lane/u_context.moment_write_data[6]``. The router's
antenna repair works to the same limit of 200, which explains the cluster
just below it. No cumulative via ratio reached 2, against the limit of 20.

Stricter antenna deck on release 1.2
------------------------------------

The same deck, made again by the same edit of the kit's deck, ran on the
GDS of whole sign-off run 41 (commit ``05a43bd``, one core) with the same
command. It took 30 minutes (6.7 GB) and reported no marker in any of its
31 rule categories (``Ant.a`` to ``Ant.f`` by layer and via). The ratio
count of release 1.0's second run was not repeated, so the margin below the
limit of 200 is not known for release 1.2.

Not run
-------

* The SRAMs stay black boxes to DRC and LVS.

Release 1.4
-----------

The three layout checks ran apart on the GDS of whole sign-off run 58's
build (commit ``460f923``), whose layout the release run rebuilt. Each used
a scratch copy of the sign-off configuration with one setting changed, run
with ``--only drc``, and the stricter antenna deck ran in KLayout on one
thread. The machine's memory (47 GB) bounded what could run beside a whole
sign-off.

======================== ==================================== ============ ============================
check                    command                              time         result
======================== ==================================== ============ ============================
extra rules              ``signoff run ... --only drc -j 3``, not ended   no result: LU.a, LU.c and
                         ``extra_rules = true``                            LU.c1 ended clean, the other
                                                                           parts did not end
density rules            ``signoff run ... --only drc -j 1``, 21 min of    fail, 90 markers in 10 rules
                         ``density = true``                   the density
                                                              deck
stricter antenna deck    ``klayout -b -r strict.drc``,        43 min       no marker, highest ratio
                         one thread                                        199.7 of 200
======================== ==================================== ============ ============================

Density
~~~~~~~

The block has no metal fill, so Metal2 to TopMetal2 stay under their
minimums. Activ and Metal1 now pass: the decap cells in the row gaps raise
both above their minimums.

=========== ============ ============ ========== ===================================
layer       release 1.4  release 1.0  limit      rules
=========== ============ ============ ========== ===================================
Activ       37.75%       34.74%       35 to 55%  pass (AFil.g failed in 1.0)
GatPoly     20.26%       19.50%       15% min.   pass
Metal1      37.59%       29.92%       35 to 60%  pass (M1.j failed in 1.0)
Metal2      12.06%       11.42%       35 to 60%  M2.j, and M2Fil.h in all 21 windows
Metal3      15.16%       15.48%       35 to 60%  M3.j, M3Fil.h in all 21 windows
Metal4      13.73%       11.91%       35 to 60%  M4.j, M4Fil.h in all 21 windows
Metal5      11.53%       11.26%       35 to 60%  M5.j, M5Fil.h in all 21 windows
TopMetal1   5.78%        5.78%        25 to 70%  TM1.c
TopMetal2   0%           0%           25 to 70%  TM2.c
=========== ============ ============ ========== ===================================

The 800 um windows read 9.4% to 17.1% on Metal2, 12.3% to 20.2% on Metal3,
9.5% to 20.3% on Metal4 and 7.5% to 17.5% on Metal5, against 25%.

Stricter antenna deck
~~~~~~~~~~~~~~~~~~~~~

The deck is the kit's antenna deck with a diode counted only on the layer
where it joins the net, as described for release 1.0 above. A copy of it
with a count of the ratios added (the rules unchanged) read no marker in
any of its 31 categories. Counted by gate shape, so that an input with an
n and a p gate counts twice:

================= ============= ============ ===========================
ratio             release 1.4   input pins   release 1.0 (gate shapes)
================= ============= ============ ===========================
200 or more       0             0            0
180 or more       130           55           89
150 or more       360           152          285
================= ============= ============ ===========================

The highest ratio is 199.7, at input ``B1`` of ``u_estimator/_29134_``
(``a22oi_1``, net ``net28048``, mostly Metal4), against 199.3 in releases
1.0 and 1.1. Two of the pins at 180 or more are SRAM data inputs (lane 0's
moment SRAM and the report SRAM), found by position since the SRAM's
layout is inside the GDS. No via ratio reached 2 of 20. The ratios stand
close to the limit, as in every release before, and none passes it.

The extra rules have no result on release 1.4. The sign-off splits the
kit's extra deck into six parts at ``-j 3``, and a whole run needs about 22
GB. Two starts beside the whole sign-offs of release 1.4 were killed by the
kernel for memory or stopped to free it; of their parts, LU.a, LU.c and
LU.c1 ended with no marker. A third start was still running when release
1.4 was closed. Earlier starts of the density and antenna runs were killed
or stopped the same way and are not counted.
