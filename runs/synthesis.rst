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

The layout runs are recorded in ``runs/placement.rst``,
``runs/clock_tree.rst`` and ``runs/routing.rst``. Nothing here is signed off.
