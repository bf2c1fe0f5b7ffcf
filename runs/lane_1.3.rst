Lane size of release 1.3
========================

A lane of release 1.2 takes 58,255 cells and 0.873 mm2 of standard cells
(its two SRAMs aside) in the block's synthesis at high effort (commit
``0b7df74``, ``build/esno/synth.log``). The specification, section "Size
and lane count", plans about 25,000 cells a lane. This record gives where
the cells go, the plan to recover them with the function and every port
latency of release 1.2 held, and each change with its figures.

Where the lane's cells go
-------------------------

``make lane-breakdown`` builds one lane alone at the block's settings, with
each of its units kept apart, and ``scripts/lane_breakdown.py`` counts them.
No logic crosses a unit's border there, so the lane reads 59,248 cells and
0.876 mm2, 1.7% more cells than in the block's netlist. Release 1.2, commit
``2dc63f1`` (the RTL of ``0b7df74``):

======================= ======= ========= ======= ===========================
unit                    cells   mm2       flops   what it holds
======================= ======= ========= ======= ===========================
``context_ctrl``        7,994   0.1494    1,955   restore slots, load and
                                                  save registers, SRAM
                                                  commands
``moment_stage``        10,459  0.1357    962     three products, two banks
                                                  of accumulators, record
``farrow_interpolator`` 9,421   0.1259    890     coefficients, six Horner
                                                  products, delays
``constellation_table`` 4,956   0.0834    928     the lane's copy of eight
                                                  ring entries
``lane_input``          2,942   0.0638    931     64 carriers' flags and
                                                  constellations, lookahead
``timing_stage``        4,142   0.0555    434     two banks, ``mu`` product
``derotator``           4,694   0.0520    212     sine table, four products
``cordic_vectoring``    3,209   0.0477    370     twelve iterations
``carrier_stage``       3,053   0.0432    402     two banks with ring entries
``ring_detector``       3,462   0.0399    183     level, ring decision, fold
``gardner_detector``    2,404   0.0296    166     two products
``config_queue``        1,394   0.0215    224     eight words, carrier search
``record_queue``        760     0.0204    344     two records
SRAM wrappers, lane     358     0.0082    136     read data flops, gating
all units               59,248  0.8763    8,137
======================= ======= ========= ======= ===========================

Flops are 0.399 mm2 of the lane, 46% of its standard-cell area, at 49 um2
each (every flop of the kit has a reset, and scan adds 15 um2 more at
layout). By purpose:

=========================== ======= ==========================================
purpose                     flops   registers
=========================== ======= ==========================================
pipeline and control        2,308   arithmetic stages, tags, valids
table copies                1,276   lane table 928, two bank copies of the
                                    ring entry 232, load register 116
banks                       844     timing 324, carrier 128, moment 308,
                                    their gains and configuration
restore buffers             722     two moment slots 308, staged timing 162,
                                    staged carrier 64, slot descriptors
delay lines                 579     lookahead 192, gains 60, ``mu`` 65,
                                    ``c0`` and ``c1`` 124, block starts
per-carrier flags           512     five flags and a constellation a carrier
record register and queue   511     moment record 167, two entries 340
load registers              422     timing 162, carrier 64, moment 154 and
                                    their settings
save buffers                401     timing 162, carrier 64, moment 154
SRAM interface              338     write data and mask, addresses, read data
configuration queue         224     eight entries
=========================== ======= ==========================================

The wide reads are two-input multiplexers built as ``a22oi``: 8,942 of them
in the lane, 2,138 in the context control (the bypass choice of every state
bit between save buffer, restore buffer and reset), 1,448 in the table copy
(an 8-to-1 read of 116 bits and the write decode of two ports), 1,131 in the
moment stage (each bank's load choice and the record's bank choice) and 705
in the timing stage.

The datapath that every sample or symbol passes through (interpolator,
Gardner detector, derotator, CORDIC, ring detector and the moment
products) takes about 33,600 cells and 0.43 mm2 with its pipeline flops.
Its stage count is fixed by the loop budgets of the specification, since
the reference model counts the loop latencies in lane cycles, and it runs
at one sample per cycle. That part alone is above the 30,000-cell bar, so
the plan below cannot bring the lane to the bar with the function held; it
takes what the state structure and the copies give.

Recovery plan
-------------

Each change keeps every port bit-exact and every latency at the ports,
because it moves no stage of the sample, symbol or record path by a cycle
and computes each value from the same operands in the same cycle. The
locked testbench, the unit testbenches and the equivalence of each
synthesized netlist to its RTL check it. Estimates are from the breakdown
above.

1. **One constellation table for the block.** The lanes' copies hold the
   same eight ring entries, written by the same broadcast in the same
   cycle. One table in the configuration decoder, with a read port for
   each lane, serves them. The read stays combinational from the lane's
   ``slot_mode`` flop to its ``carrier_table`` flop, now across the block
   (about 1.5 mm of wire at most, 1 ns of the 6.67 ns). Estimate: -4,900
   cells and -0.083 mm2 a lane, +900 cells a lane in the shared unit (its
   read port). The table keeps its clock gate and its flops stay on the
   scan chains.
2. **Load registers folded into the restore buffers.** The bypass choice of
   the timing and carrier state (save buffer, restored words, reset state)
   is made as each word is staged, since the save buffer cannot change
   between a block's start and its timing switch (a capture happens only at
   a block's own switch, 16 cycles or more apart), and the staged words
   stay until the switch. The staged registers then are the load state.
   The moment choice stays at ``moment_compute``, because a save captured
   between restore and compute must still win. Estimate: -226 flops, about
   -0.012 mm2. No path from the SRAM gains logic: read data still lands in
   the wrapper's flop first.
3. **One moment accumulator.** Only the bank of the symbol's tag
   accumulates in a cycle, so one set of adders (136 bits of moments and
   the count) and one completion compare serve both banks, and the sum is
   written to the tagged bank. Estimate: -900 cells, -0.010 mm2.
4. **Squares by halves.** ``u * u`` and ``s2 * s2`` are squares: with
   ``x = H 2**12 + L`` the product is ``H*H 2**24 + 2 H L 2**12 + L*L``,
   which needs about half the partial products of the present 24-by-12
   split. Estimate: -600 cells.
5. **Record register folded into the queue.** The moment stage's record
   register (167 flops) only delays the record into the queue. The queue
   takes the record in the same edge and raises its valid a cycle later,
   so the estimator sees it in the same cycle as before. The slot it
   writes is free by then (the assertion on a full write slot holds one
   cycle later, and the estimator samples the slot before the edge that
   overwrites it). Estimate: -167 flops, -0.010 mm2.
6. **One update per operation in the timing and carrier stages.** The
   advance of a sample acts on the bank of its tag and a correction on the
   bank of its tag, so each operation needs one adder set and the result is
   written to its bank, chained where both tags name the same bank.
   Estimate: -600 cells. Its risk is the carrier loop's one-cycle
   integrator and NCO path, which gains a multiplexer; it is dropped if
   synthesis slack falls below zero.

Not planned: a moment stage with one bank (the A B A case would go through
the save buffer and add three SRAM writes in each block, which changes how
often the configuration queue drops words on malformed streams), fewer
per-carrier flags (the tracker reads them in the cycle of a block's first
sample) and shorter pipelines (the loop latencies are part of the function).

Together the plan gives about -8,000 cells and -0.13 mm2, a lane of about
50,000 cells and 0.74 mm2. The rest of the gap to the bar lies in the
datapath above.

The plan was reviewed before its RTL was committed (design review,
findings 46 to 49). Change 6 is taken in the timing stage only (finding
46), the record queue's write pointer moves with the record (finding 47)
and the shared table is written from the decoder's broadcast registers
(finding 48).

Changes
-------

Each change was committed on its own and measured with ``make
lane-breakdown`` (the lane built alone), the locked testbench (16 of 16
items in every case), ``make unit`` and the lane's synthesis estimate.
Units whose RTL a change does not touch move by up to 2% from one
synthesis to the next, because synthesis makes timing-driven choices at
the units' borders, so the changed unit's own figures are the reliable
measure of each step.

========================================= ============ ================== ===========================
change                                    changed unit lane, built alone   slack estimate (FLOW-040)
                                          (cells)      (cells, mm2, flops)
========================================= ============ ================== ===========================
release 1.2                               (none)       59,248, 0.8763,    met, 0.11 ns to spare
                                                       8,137
1: one table in the decoder               table 4,956  block 144,219 to   met, 0.009 ns (block)
                                          out of lane  139,976 cells,
                                                       -928 flops
3: one moment accumulator                 moment       58,164, 0.8668,    met, 0.01 ns
                                          10,459 to    8,137
                                          9,676
4: s2 * s2 as a square by halves          moment to    56,492, 0.8554,    met, 0.002 ns
                                          8,729        8,136
5: record register folded into the queue  moment to    56,746, 0.8501,    met, 0.02 ns
                                          8,376        7,969
2: timing load register folded            context      57,704, 0.8598,    met, 0.01 ns
                                          7,994 to     7,975
                                          7,296
2: carrier load register folded           context to   57,169, 0.8540,    met, 0.01 ns
                                          7,044        7,911
2: moment load register replaced by a     context to   57,408, 0.8504,    met, 0.03 ns
pick of the restore slot                  7,097        7,759
6: timing stage, one advance and one      timing       57,456, 0.8655,    met, 0.03 ns
clamped correction                        4,142 to     8,137
                                          3,824
all changes together (commit ``999dfec``) (all)        50,352, 0.7376,    met, 0.03 ns (block)
                                                       6,663
========================================= ============ ================== ===========================

Changes 3 to 5 and 2 were measured on their own branches from release
1.2's RTL, so their lane figures do not add. The moment square ``u * u``
was tried by halves too and built 62 cells more than the plain product,
so it was left as it was. Change 6 in the carrier stage saved 350 to 400
cells of the stage, but its frequency integrator read -0.46 ns by ideal
clocks against +0.13 ns before, on the one-cycle loop of finding 46, and
it was dropped. The timing stage's change was proved equal to release
1.2's stage register by register before it was taken.

The first whole sign-off of the layout found the shared table's read
0.090 ns short at the slow corner, from lane 1's restore multiplexer across
the decoder's select tree and back (run record "Whole sign-off runs", section "Release 1.3 (runs 52 and
53)"). The decoder now registers each lane's table index beside the table
(commit ``436ab36``): the index comes from the restored mode at phase 3 and
the lane loads its entry at phase 7, so the index of the cycle before is
the same one, which an assertion in the context control checks. It adds
six flops to the decoder.

In the block's synthesis at two lanes (commit ``999dfec``) a lane takes
50,559 cells and 0.741 mm2 of standard cells, against 58,257 cells and
0.873 mm2 in release 1.2: 13% fewer cells and 15% less area. The block
takes 134,320 cells (144,219) and 19,181 flops (21,201). The lane stays
above its bar of 30,000 cells and 0.47 mm2. The three attempts (the
copies and buffers of state, the shared arithmetic of the stages, and the
moment path's products and record register) leave about 33,000 cells and
0.40 mm2 in the datapath that runs at one sample per cycle with the loop
latencies of the reference model, which no change of structure removes.

Lane count
----------

The whole block synthesized at each lane count (commit ``999dfec``,
``make synth LANES=N``), cells and standard-cell area without SRAMs:

====== ============= ============= ============= ============= ============= =========
lanes  each lane     decoder with  estimator     report, FIFO, block         SRAMs
                     table                       pass-through
====== ============= ============= ============= ============= ============= =========
2      50,541,       7,600,        21,788,       3,850,        134,320,      5
       0.741 mm2     0.132 mm2     0.317 mm2     0.098 mm2     2.030 mm2
3      50,520,       10,725,       21,987,       4,158,        188,430,      7
       0.742 mm2     0.165 mm2     0.319 mm2     0.103 mm2     2.813 mm2
4      50,431,       14,751,       22,041,       4,467,        242,982,      9
       0.741 mm2     0.205 mm2     0.321 mm2     0.108 mm2     3.598 mm2
5      50,562,       16,071,       22,375,       4,800,        296,055,      11
       0.742 mm2     0.224 mm2     0.323 mm2     0.114 mm2     4.373 mm2
====== ============= ============= ============= ============= ============= =========

The report unit's figures include its SRAM's wrapper, not the macro. Each
lane adds about 54,000 cells with its share of the decoder's read ports.
Two lanes stay nearest the planned 105,000 cells, and three already pass
the 150,000 cells that one sign-off level takes at this node, so the
sizing rule of the specification, section "Size and lane count", keeps
the block at two lanes.
