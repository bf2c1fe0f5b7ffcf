Release 1.5: finding 35 as a metal-only ECO
============================================

Release 1.5 makes the change of design review finding 35 on release 1.4's
routed database (commit ``90aec8d``) with its spare cells alone. Every cell,
decap and fill cell keeps its place and size. The change's RTL,
specification, model, bench and unit test are patches in ``eco/``, which
make applies to a copy (run record "Function of release 1.5"). The figures
below come from the build of commit ``c3b3311`` and the whole sign-off runs
60 and 61 of ``signoff/esno_eco.toml``.

The change
----------

A carrier enabled from disabled must start its next block from the reset
state, and a mode word that leaves the enable set must keep the state
(specification, section "Context valid flags"). The RTL patch does it in two
places of each lane:

* the lane input clears the context valid flag of every disabled carrier at
  each flags update (``context_valid <= context_valid & enabled``), one
  two-input gate in front of the pin that takes each flag today, 64 a lane;
* the context control gates the live and the other bank match by the block's
  restored flag, and the timing and carrier save-buffer hits by the restore
  slot's flag, four two-input gates a lane.

No flop is added. The patched RTL synthesizes to 133,857 cells against
133,763.

Review
------

The specification's new section and the RTL patch went to one reviewer,
who had them, the interface description and the two changed modules only.
The review worked the five cases that the change asks for cycle by cycle,
and checked the bank choice, the save buffer and the SRAM writes with a
model of its own over 80,000 random streams, in which removing any one of
the new gates failed at once.

===================================================== ======== ==========================================
case                                                  result   test
===================================================== ======== ==========================================
enable while the carrier's own block is in flight     works    lane context unit test, ``step`` run
disable and enable in consecutive mode words          works    unit test, ``step`` run (finding 35 part)
enable with a save or restore of that carrier, the    works    unit test, at every cycle of an eviction,
carrier in the live bank, the other bank or a save             save and restore
buffer
gain change that leaves the enable set                works    unit test, ``step`` run (first part)
reset of either clock domain in the middle            works    unit test (sample domain), ``step`` run
                                                               (housekeeping reset in the pull-in)
===================================================== ======== ==========================================

The review found nothing blocking or serious. Its minor points:

* the moment save-buffer hit is not gated by the flag, and is safe only
  because every enable from disabled also sets the restart flag; the unit
  test now checks that a clear flag comes with restart and relock;
* a disable word that a full configuration queue drops leaves the later
  enable acting as a gain change, which only the dropped-word count shows;
* after a restart both banks can name the same carrier until the stale one
  is evicted, which writes the old state to the SRAM before the new state;
* wording of the new specification text (which enable a flags update reads,
  and that corrections of the old blocks never land in the new bank), and
  the interface description, which does not yet say that an enable restarts
  the loops. These text changes were not made in this release and are open.

Netlist edit
------------

``scripts/eco_spare_edits.py`` finds each gate's inputs and sinks in release
1.4's final netlist by function, over 4,096 random vectors of the lane's
registers, and writes 136 edits (``make eco-layout`` writes them to
``build/eco/spare_edits.tcl``):

* for each valid flag, the one gate input of its D cone that reads the flag;
* the live match is gated at the input of the AND gate that forms it, and the
  other bank's match at the AND-OR gate that joins it to the live match;
* each save-buffer hit at the pin where its compare reads the save buffer's
  valid flag, with the restore slot's flag or its complement.

The layout session (``flow/eco_spares.tcl``) finds the spares by their name
prefix. It takes for each edit the free spare cluster of its unit that needs
the least wire to the input nets' nearest shapes and to the sinks. An AND is
an ``and2_1``, a ``mux2_1`` whose other data input stays on its tie, or,
where those run short, a ``nand2_1`` and an ``inv_2`` of one cluster (De
Morgan). A spare whose pins lie under Metal2 of a net that the routing holds
(123 of 5,200) is not taken. Where a gate takes every load of a net, it goes
in at the driver, so that the loads keep their wire.

============ ====== ======== ======== ======== ======== ======
unit         edits  and2_1   mux2_1   nand2_1  inv_2    nor2_1
============ ====== ======== ======== ======== ======== ======
lane 0       68     24       23       20       21       1
lane 1       68     25       18       25       25       0
============ ====== ======== ======== ======== ======== ======

That is 182 spare cells. The wire that each edit needs, by the session's
estimate, has a median of 186 um and a maximum of 369 um. The floorplan
check on the ECO layout (``make eco-check-floorplan``) reads 89 spares used
in lane 0 and 93 in lane 1, none elsewhere, and every unit's free spares
still hold one share of the plan's needs (lane 0: 393 NAND-class, 125
inverters, 50 muxes left). It failed on a copy with 280 of lane 0's NAND and
NOR spares recast.

Routing
-------

``scripts/eco_prune.py`` cuts the wire of each net that lost a pin back to
the pins that it keeps, and never removes a shape above Metal4: 253 nets
lost 287 Metal2, 63 Metal3 and 1 Metal4 segments and 458 Via1, 192 Via2 and
2 Via3 cuts. ``flow/eco_route.tcl`` then reads the cut DEF, holds as fixed
special wiring every clock net and every net that reaches Metal5 (14,802),
fills the free room of Via4 and Metal5 around the nets with new pins with
blockages, and connects each new pin again, so that the router extends the
450 nets with new pins from their present wire. The router ended with 0
violations and the antenna check with 0. ``scripts/eco_merge.py`` merges the
routing into the DEF, and 584 nets take new wire.

Three attempts kept fewer layers or none held, and each changed more:

=============================================== ==================================
attempt                                          layers changed above Metal3
=============================================== ==================================
incremental routing on the database, no hold     Metal4 225, Metal5 41 shapes; a clock
                                                 leaf rerouted
Metal4 and Metal5 blocked around the new pins    1,008 nets rerouted, clocks among them
every net above Metal3 held, routing on Metal2   18 Via3 and Metal4 shapes, 1 Via4;
and Metal3                                       dangling cut wires above Metal3 are
                                                 trimmed by the router
Metal5 and clocks held, Via4 and Metal5 blocked  none above Metal4 (this release)
=============================================== ==================================

The change therefore costs seven masks: Metal1 (the enclosures of the new
and removed Via1 cuts), Via1, Metal2, Via2, Metal3, Via3 and Metal4. Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, which the
frozen check reads (``[frozen]`` ``layers`` lists the layers that it
compares, so the configuration names the held ones)::

    PASS  frozen       10 of 10 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=584

Timing
------

The session's own timing on the sign-off's extraction of release 1.4 was not
written. The sign-off reads the ECO layout as follows, against release 1.4's
run 58:

============================ ============ ============
figure                       release 1.4  release 1.5
============================ ============ ============
setup, slow corner (ns)      +0.060       +0.061
hold, fast corner (ns)       +0.079       +0.079
power (mW)                   170.1        170.1
wire (m)                     7.62         7.64
============================ ============ ============

The worst setup and hold paths of run 61 and the worst path through the new
gates were not read out of its reports in this session, and are open.

Sign-off
--------

Runs 60 (patience 2) and 61 (patience 4, ``--record``) of
``signoff/esno_eco.toml`` passed 30 checks each, the bench among them with
finding 35's case, and failed ``equiv``::

    ERROR equiv        5 of 6 items passed
            error registers: 3 of 19187 registers' next states are undecided:
            g_lane[1].u_lane.u_timing.detector.product_i_low[11], ...[12], ...[13]

These registers belong to a multiplier that the change does not touch, and
the synthesis of the patched RTL builds it apart from release 1.4's netlist.
The project's own proof of the same two netlists (``make
eco-equivalence-synth eco-equivalence-resynth``) reads ``Verdict:
EQUIVALENT`` for the synthesis against the patched RTL and for the final
netlist against the synthesis, in 9 s, and the sign-off's ``rtl`` check
passes 7 of 7. The row stands in ``signoff/pending`` as a tool row.

The project's checks after run 61 passed on the ECO layout: route check
(``make eco-check-route``), scan shift of all 16 chains and 19,187 flops
(``make eco-scan-check-final``), the four-state reset run, view timing in
both modes at both corners (no port more than 0.004 ns optimistic), the pin
check against release 1.4's LEF, the floorplan check with the spares, the
patched unit tests and the accuracy page. The ECO layout built again for
them gave the same final DEF, SHA-256 ``f5ca3316...``. The release run from a clean checkout and the kit's extra rules deck on the ECO
GDS were not run in this session.
