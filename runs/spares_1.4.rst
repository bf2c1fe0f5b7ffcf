Spare cells of release 1.4
==========================

Release 1.4 lays release 1.3's netlist out again with spare cells, so that a
fault found after tape-out costs a metal mask set only. The plan is in the
specification, section "Spare cells", and in ``flow/spare_plan.txt``, which
the placement hook (``flow/spares.tcl``) and the floorplan check read. This
record gives the two changes that size it, and the figures of the placed
spares.

Release 1.1's change
--------------------

The edit of release 1.1 on release 1.0's routed database added these cells,
all in the estimator (run record "Release 1.1 ECO", cell budget after
matching and the layout's list of added cells):

=========================================== ====== ==================================
cells                                       added  where
=========================================== ====== ==================================
scan flops (``sdfrbpq_1``)                  14     ``g_slot[0..13].held[25]``
AND-OR and OR-AND gates                     58     rounded margin and its clamps,
                                                   ``margin_s28``
NAND, NOR, AND and OR gates                 71     same
inverters                                   13     same
XOR and XNOR gates                          19     same
buffers from the repair of the new logic    54     nets of the new logic
inverters from the same repair              20     same
=========================================== ====== ==================================

The 116 cells that the repair built anew in place of the edit's own are
left out. A metal-only change keeps the gates that it connects, and the
buffers above stand for what the repair did to the new nets. Twice over,
the estimator needs 28 flops, 116 AND-OR gates, 142 NAND to OR gates, 66
inverters, 38 XOR gates and 108 buffers.

Design review finding 35
------------------------

The change (a carrier slot whose enable goes from 0 to 1 starts its next
block from the reset state, while a mode word that leaves the enable set
keeps the state) was written on a scratch copy of release 1.3's RTL to size
it, and is not part of this release. The smallest form found:

* In the lane input, every flags update takes ``context_valid &
  enabled``, so a disabled carrier loses its valid flag and its next block
  loads the reset state of both loops, the NCO phases and the interpolator
  history (specification, "Banks and bypass", rule 5). One two-input gate
  for each of the 64 flags, in front of the pin that takes the flag today,
  and no change of the flags' clock gate.
* In the context control, the live and other bank matches and the timing
  and carrier save-buffer hits are each gated by the restored valid flag,
  so that neither a bank that still holds the carrier nor a save still in
  flight brings its old state back. Four two-input gates.
* The moments and the symbol count already restart on every mode word.

It adds no flop. The scratch copy passed all eight unit testbenches with
the context control's testbench extended by a directed run of enables,
and that run failed with any one of the three parts taken out. The
block's synthesis of the copy gave 133,857 cells against 133,763, and the
lane input's fan-in cones of the valid flags grew by 60 and 61 cells in
the two lanes, one gate a flag as counted by hand. Twice over, each lane
needs 136 NAND to OR gates, 128 of them at the lane input's valid flags.

The registers that the change touches are ``u_input.context_valid[0..63]``
and, in the context control, ``live_tag``, ``owner_valid``,
``owner_carrier``, ``slot_tag``, ``slot_keep``, ``slot_evict``,
``timing_load_state`` and ``carrier_load_state``.

Placement
---------

The placement hook builds each unit's clusters after global placement and
the scan stitch, and detailed placement legalizes them with the rest. Each
unit's area, less the SRAMs and their halos, is cut into rectangles, and
each rectangle gets a lattice of at most 180 um pitch. The clusters at the
changed registers sit at the centroids of equal groups of those registers,
which are halved along their longer extent until there is one group a
cluster. A first trial grouped them by x alone and left one of lane 0's
valid flags, which stand 390 um tall and 200 um wide, 144.5 um from the
nearest NAND-class spare; halved, the farthest is 58.0 um away.

The figures come from the placement of commit ``06e9285`` (``make place
THREADS=8``) and ``make check-floorplan``.

============ ======== ===== ============================================ ==============
unit         clusters cells by class                                      farthest cell
                            (flop, AND-OR, NAND to OR, inverter, XOR,     from a spare of
                            mux, buffer, tie)                             each master (um)
============ ======== ===== ============================================ ==============
lane 0       73       1,825 73, 292, 438, 146, 146, 73, 219, 438          193.6
lane 1       73       1,825 73, 292, 438, 146, 146, 73, 219, 438          196.9
estimator    37       925   37, 148, 222, 74, 74, 37, 111, 222            157.6
decoder      9        225   9, 36, 54, 18, 18, 9, 27, 54                  160.4
result FIFO  4        100   4, 16, 24, 8, 8, 4, 12, 24                    160.9
report unit  10       250   10, 40, 60, 20, 20, 10, 30, 60                142.4
pass-through 1 and 1  25    1, 4, 6, 2, 2, 1, 3, 6 each                   139.0, 134.6
stages                each
cells of no  none     none  none                                          219.5
unit
============ ======== ===== ============================================ ==============

In all, 208 clusters and 5,200 cells take 1.4% of the core: placed
utilization is 65.7%, and 64.3% without the spares, as in release 1.3.
Every spare lies inside its unit's area, every input is on a tie of at
most 8 inputs, and no output drives a net. The cells of no unit are the
buffers of repair and the clock tree, measured to the nearest spare of any
unit. Near the changes:

=============================================== ===============================
changed registers                               spares near them
=============================================== ===============================
lane 0, 64 context valid flags                  157 NAND-class spares within
(x 1,288 to 1,492, y 1,945 to 2,334)            100 um of a flag; farthest
                                                flag 58.0 um from one
lane 1, 64 context valid flags                  147 within 100 um; farthest
(x 1,182 to 1,436, y 1,435 to 1,586)            flag 28.7 um
context control owner registers, each lane      farthest 24.5 and 27.0 um
estimator, 19 margin registers                  245 spare cells within 100 um
=============================================== ===============================

Checks
------

The floorplan check (``scripts/check_floorplan.py``, run by ``make
check-floorplan`` and in CI) reads the plan and counts the spares of each
unit by class against its needs, and checks that no cluster lacks a cell,
that each spare lies inside its unit's area, that every input is tied and
every output open, and the distance from every standard cell to the
nearest spare of each master. On a copy of the placed DEF with the report
unit's 250 spares taken out it failed (exit 1)::

    FAIL  spares of report: 0 clusters (at least one), 0 incomplete, needs by class met
    FAIL  every cell of no unit (16564) within 468.8 um of a spare of each master (worst sg13g2_buf_4), limit 250 um
    FAIL  every cell of report (1720) within 476.6 um of a spare of each master (worst sg13g2_buf_2), limit 250 um
    3 failed

The scan check counts the 208 spare flops apart and fails if a chain
takes one. Timing reports the spare flops' clock pins as unclocked, and
the route check (``flow/check_route.tcl``) allows unclocked clock pins on
spare flops alone. With one register's clock pin taken off its net in a
copy of the routed database, it failed::

    FAIL  esno_func.sdc: every endpoint constrained and clocked but the 208 spare flops' clock pins
    u_report/rpt_data[52]$_DFF_PN0_/CLK

The first sign-off run with spares failed its parasitics check at every
corner on 1,248 nets, every spare tie net, because each tie net had the
name of its tie cell and the parasitics' name map joined the two. The nets
are now named ``*_low_N``, and the check passes.

The equivalence proofs (``make equivalence``) passed with the spares in the
layout netlist, which they leave aside as driving nothing, and so did the
sign-off's ``equiv`` and ``rtl`` checks (runs below).

Not done: ``dont_touch`` is not held in the DEF, so the floorplan check
does not read it; the hook sets it, and the clusters' counts after repair
show that no spare was sized or removed. No change was made with the spares
here; the ECO flow has not yet been run on release 1.4.
