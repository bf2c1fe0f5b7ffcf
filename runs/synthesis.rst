First synthesis at full size
============================

The whole RTL (34 files, ``LANES`` = 4) was synthesized at the slow corner
with the functional constraints, every RTL register kept, and the units kept
apart for this count::

    make synth

The cell count by unit is written to ``build/esno/synth_cells.txt``. Area
includes the SRAMs (two a lane, one in ``report``, 93,180 um2 each).

================ ======== ============= ===============================
unit             cells    area (um2)    note
================ ======== ============= ===============================
lane 0           56,369   1,026,841     2 SRAMs
lane 1           56,022   1,024,113     2 SRAMs
lane 2           56,599   1,029,498     2 SRAMs
lane 3           56,319   1,026,315     2 SRAMs
estimator        14,270   216,055
cfg_decode       3,671    66,408
result_fifo      1,665    45,142
report           2,687    144,082       1 SRAM
wb_pipe          272      13,325
top level        155      1,646         reset synchronizers
total            248,029  4,593,424
================ ======== ============= ===============================

Of these, 35,794 are flops (all ``sg13g2_dfrbpq``, 1.75 mm2), 70 are the
instantiated clock gates and 13,375 are buffers that the floorplan stage
removes and placement builds again. Synthesis estimates that ``clk_smp`` is
met with 0.19 ns to spare after keeping 0.25 ns for the scan swap.

Against the plan
----------------

The plan counts 25,000 cells a lane and 105,000 in all. A lane synthesizes to
about 56,000 cells (0.84 mm2 of logic), 2.2 times the plan, so the block at
four lanes has 248,000 cells and 3.75 mm2 of logic against 1.9 mm2. This is
above the 150,000 synthesized cells that one sign-off level fits at 130 nm.
By the sizing rule two lanes (about 135,000 cells) come nearest 105,000,
unless the lane's logic shrinks first. The lane is dominated by AND-OR gates
(``a22oi`` alone is 34,700 cells of the block), which points at wide
register-file reads (banks, tables, staging buffers) more than at the
multipliers.

Two lanes
---------

``LANES`` is now 2, the RTL's default, and the same command gives the count
below. The floorplan, SRAM count (five) and ports follow it.

================ ======== ============= ===============================
unit             cells    area (um2)    note
================ ======== ============= ===============================
lane 0           56,361   1,027,084     2 SRAMs
lane 1           56,594   1,029,018     2 SRAMs
estimator        13,938   211,266
cfg_decode       2,419    43,371
result_fifo      1,681    45,211
report           2,084    133,772       1 SRAM
wb_pipe          272      13,325
top level        79       1,277         reset synchronizers
total            133,428  2,504,324
================ ======== ============= ===============================

Of these, 19,768 are flops. Synthesis estimates that ``clk_smp`` is met with
0.11 ns to spare after keeping 0.25 ns for the scan swap. The lanes are as
large as at four lanes, and the shared units shrink a little because
``cfg_decode`` and the estimator serve two lanes. The count stays within what
one sign-off level takes at this node.

At RTL freeze
-------------

The estimator's interpolated logarithm and exponent and the lock state of
each carrier (specification, sections "Estimator" and "Lock state") added
about 8,000 cells. Synthesis now also names the bits of unpacked arrays by
flat index, as the sign-off's RTL reader does, so that its register
comparison pairs every bank and table register. The count below is the
netlist that the first whole sign-off runs ("Whole sign-off runs") were made on.

================ ======== ============= ===============================
unit             cells    area (um2)    note
================ ======== ============= ===============================
lane 0           56,451   1,030,113     2 SRAMs
lane 1           56,931   1,033,650     2 SRAMs
estimator        22,141   320,452
cfg_decode       2,135    41,936
result_fifo      1,674    45,224
report           2,074    133,600       1 SRAM
wb_pipe          272      13,325
top level        107      1,486         reset synchronizers
total            141,785  2,619,786
================ ======== ============= ===============================

The sign-off's size check counts 132,654 logic cells (buffers and ties
aside) and 20,546 registers. With every flop counted as its scan twin, the
cells take 2.45 mm2 and the five SRAMs 0.47 mm2. At 62% starting
utilization and a 2:1 outline this gives a core of 1,529.28 um by
3,076.92 um and a die of 1,549.28 um by 3,096.92 um. The floorplan then
computed it from each netlist, and it has since been fixed as settings in
``flow/config.mk``. After
the tree, repair and antenna diodes the placed cells take 2.58 mm2 beside
the SRAMs' 0.47 mm2, 64.8% of the core. The count is 35% over the
specification's estimate of about 105,000 cells at the smallest lane count
in range, which the README records.

Final RTL
---------

The clock gates added on the large ungated register groups (commit
``7e423fd``, run record "Clock gating share and the added gates") brought
the count to the figures below, which every later build gives, run 25's
included (``build/esno/synth_cells.txt``). The sign-off's size check counts
144,173 cells, the five SRAMs aside.

================ ======== =============
unit             cells    area (um2)
================ ======== =============
lane 0           57,558   1,049,410
lane 1           58,080   1,053,178
estimator        22,502   322,822
cfg_decode       2,108    41,811
result_fifo      1,669    45,142
report           1,878    132,149
wb_pipe          272      13,325
top level        111      1,510
total            144,178  2,659,347
================ ======== =============

The layout runs are recorded in "Placement at two lanes", "Clock tree and
SRAM clock lead" and "Routing and GDS".
