Release 1.5: finding 35 as a metal-only ECO
============================================

Release 1.5 makes the change of design review finding 35 on release 1.4's
routed database (commit ``90aec8d``) with its spare cells alone. Every cell,
decap and fill cell keeps its place and size. The change's RTL,
specification, model, bench and unit test are patches in ``eco/``, which
make applies to a copy (run record "Function of release 1.5"). The figures
below come from the build of commit ``c3b3311`` (the ECO layout, unchanged
since) and the whole sign-off runs 60, 61 and 62 of
``signoff/esno_eco.toml``; run 62 (commit ``e94d526``) is the recorded one.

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
written: the edit needed no timing fix, and the ECO layout was timed by the
sign-off directly. Run 62 reads, against release 1.4's run 58:

============================ ============ ============
figure                       release 1.4  release 1.5
============================ ============ ============
setup, slow corner (ns)      +0.060       +0.061
hold, fast corner (ns)       +0.079       +0.079
power (mW)                   170.1        170.1
wire (m)                     7.62         7.64
============================ ============ ============

``make eco-paths`` times the ECO's final DEF in OpenROAD on run 62's own
extraction with the functional SDC, and reads the block's worst slack as
the sign-off does (+0.0609 and +0.0786 ns):

=============== ========= ================================================ ================================================
path            slack     start                                            end
=============== ========= ================================================ ================================================
worst setup,    +0.0609   ``u_cfg_decode/read_index[0]`` (Q)               ``g_lane[0].u_lane/u_context.carrier_table[68]``
slow corner                                                                (D)
worst hold,     +0.0786   ``u_wb_pipe/wb_out[109]`` (Q)                    ``u_wb_pipe/wb_out[97]`` (SCD)
fast corner
worst setup     +0.358    ``g_lane[1].u_lane/u_context.restore_slot`` (Q)  ``g_lane[1].u_lane/u_context.timing_load_state[74]``
through a                                                                  (D), through ``spare_lane1_c023_and2_1_0``
spare, slow
worst hold      +0.284    ``g_lane[1].u_lane/u_input.context_valid[10]``   the same flop's D, through
through a                 (Q)                                              ``spare_lane1_c055_and2_1_0``
spare, fast
=============== ========= ================================================ ================================================

The worst setup and hold paths are release 1.4's own paths. 182 spare
outputs were timed.

Paths that the change did not touch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-compare-timing`` times every endpoint of release 1.4 (its final
DEF on the extraction of its sign-off in the release run below) and of
release 1.5 (run 62's extraction) in OpenROAD with the functional SDC, and
traces each endpoint that lost more than 1 ps: its worst path counts as
touched if the path, or its launch or capture clock path back through the
fan-in, crosses a touched net or a cell with a pin on one. It fails if any
other endpoint lost more than 1 ps. It failed, as it should, on a base file
with 100 endpoints raised by 10 ps (100 listed, 10 more through touched
nets).

The 584 rerouted nets are not the only ones that the change reaches: the
new wires couple to the nets beside them, and the sign-off's extraction of
release 1.5 reads another capacitance on 5,192 of 153,464 nets
(``scripts/spef_changed_nets.py``), 129 clock nets among them (the most,
``clknet_leaf_73_clk_smp``, +12 fF on 60 fF). A path in lane 1's input
unit that crosses none of the rerouted nets lost 0.10 ns of setup (to
``relock[9]``, 1.13 ns left), every stage a little slower for the added
coupling. With the touched nets taken as the rerouted ones alone, 6,264
endpoints lost more than 1 ps at the slow corner (507 more than 10 ps, up
to 0.141 ns; the least slack among them 0.569 ns) and 871 at the fast
corner (up to 7.3 ps; least hold slack 0.098 ns). With every net whose
extraction changed counted as touched:

============= ========= ================ ================ ========== ==================
side          compared  worse, touched   worse, other     most lost  least slack of the
                                                                     other kind
============= ========= ================ ================ ========== ==================
setup, slow   50,102    3,894            4,093            7.3 ps     0.656 ns
hold, fast    50,082    869              236              3.9 ps     0.102 ns
============= ========= ================ ================ ========== ==================

The target, no endpoint worse than release 1.4 off the change's paths, is
not met by this reading: 4,093 and 236 endpoints lost up to 7.3 and 3.9 ps
(medians 1.2 and 1.9 ps) on paths that the trace finds untouched. The trace
does not pass through the clock gates (the fan-in stops at a gate), so the
clock paths above a gate, where 129 clock nets changed, are not followed;
that probably accounts for much of the remainder, and was not shown. None
of these endpoints comes near the block's worst slacks (+0.061 and
+0.079 ns). The item stays open (``eco_untouched_paths`` in
``signoff/pending``).

Sign-off
--------

Runs 60 (patience 2) and 61 (patience 4, ``--record``) of
``signoff/esno_eco.toml`` took as ``files.synth`` the plain synthesis of the
patched RTL. Both passed 30 checks, the bench among them with finding 35's
case, and failed ``equiv``::

    ERROR equiv        5 of 6 items passed
            error registers: 3 of 19187 registers' next states are undecided:
            g_lane[1].u_lane.u_timing.detector.product_i_low[11], ...[12], ...[13]

These registers belong to a multiplier that the change does not touch; the
resynthesis had built it apart from release 1.4's netlist, which the ECO
netlist keeps.

Synthesis as a patch
~~~~~~~~~~~~~~~~~~~~

``make eco-synth-patched`` (``scripts/eco_synth_patch.py``) makes the
change's synthesis as a patch on release 1.4's: it copies from the patched
RTL's synthesis the fan-in cone of every register, clock gate and macro
input, and every output, whose cone reads one of the registers that the
change's new terms read (the 128 carrier enables, the 128 valid flags, the
2 restored block flags and the 4 slot flags), down to registers, macros and
ports, moves the point onto the copy and sweeps the gates of release 1.4's
netlist that then drive nothing. Every other gate is release 1.4's. Each new
term gates an old one and gives it back when its source reads 1, so a point
whose cone reads no source computes what it did before. Random simulation
of both syntheses (65,536 vectors) checks the list: a point that differs but
reads no source fails the script, which it did when the slot flags were
left out of the sources (452 points).

================================== =========
figure                             value
================================== =========
points copied                      890
of these, differing in simulation  622
gates copied                       4,021
gates of release 1.4 swept         2,743
cells                              135,041
================================== =========

A first version took only the points that differed in random simulation
(621 at 8,192 vectors, 622 at 65,536). The project's proof of that netlist
against the patched RTL ended NOT-EQUIVALENT at lane 1's context SRAM
address after 626 cycles, and the proof of the ECO netlist against it at the
same pin after 2,992: a point whose change shows only in rare states had
been missed. The source rule replaced the simulation's choice.

The project's proofs of the chain, run after run 62 by ``make eco-signoff``:

================================================== ============ =======
proof                                              verdict      time
================================================== ============ =======
resynthesis against the patched RTL (stages as     EQUIVALENT   40 s
hints)
patched synthesis against the resynthesis          EQUIVALENT   10 s
ECO netlist against the patched synthesis          EQUIVALENT   8 s
================================================== ============ =======

The patched synthesis against the patched RTL in one step ended undecided
(exit 2) after 240 s and after 900 s with the resynthesis's stages as hints,
and EQUIVALENT in about 870 s without them, each beside other runs. The ECO
netlist against the patched RTL with those hints ended undecided after
540 s beside other runs; that one-step proof (``make eco-equivalence-rtl``)
is not part of the chain.

Run 62
~~~~~~

Whole sign-off run 62 (commit ``e94d526``, ``--record``) takes the patched
synthesis as ``files.synth`` and ends ``SIGNOFF PASS esno_eco: 31 passed``::

    PASS  equiv        6 of 6 items passed, 314 s
            19187 of 19187 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed, 2277 s
            note: not a full proof: 1929 of 59172 compare points rest on 20000 random cycles
    PASS  frozen       10 of 10 items passed, 658 s
            figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=584
    SIGNOFF PASS esno_eco: 31 passed; not applicable: levels, faults, record

Its figures are those of runs 60 and 61 (setup +0.06087 ns, hold
+0.07861 ns, 170.15 mW, IR drop 0.30%, 7.642 m of wire, 2.531 mm2 of
cells), with the synthesis's 135,036 cells in place of 133,852. The
project's checks after it passed on the ECO layout: route check, the three
proofs above, scan shift of all 16 chains and 19,187 flops, the four-state
reset run (patched RTL and patched synthesis), view timing in both modes at
both corners, the pin check against release 1.4's LEF, the floorplan check
with the spares, the patched unit tests and the accuracy page.

Decks on release 1.5's GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run alone, with no sign-off beside them, on the ECO GDS of the same build
(final DEF SHA-256 ``f5ca3316...``):

======================== ===================================== ========== =======================
check                    command                               time       result
======================== ===================================== ========== =======================
the kit's extra rules    ``signoff run ... --only drc`` with   53.5 min,  pass: 862 rules, no
                         ``extra_rules = true`` in a scratch   9.0 GB     marker; GDS wires and
                         copy of the configuration                        cells equal the DEF
stricter antenna deck    ``klayout -b -r strict.drc``, the     38.6 min,  no marker
                         copy that 'signoff help closing'      7.5 GB
                         gives
======================== ===================================== ========== =======================

The highest antenna ratio was not read out of the stricter deck this time.

Release run
~~~~~~~~~~~

Release run 63 cloned commit ``d107fa8`` into an empty folder with an empty
build folder and ran ``make signoff SIGNOFF_ARGS=--release`` after building
the layouts. It rebuilt release 1.4 and the ECO (the ECO's final DEF again
SHA-256 ``f5ca3316...``, the patched synthesis equal to the one of run 62)
and ended::

    SIGNOFF PASS esno: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS esno_eco: 32 passed; not applicable: levels, faults

The ECO's ``record`` check compared the figures of run 62 (16 of 16). Every
project check after each sign-off passed, the ECO's three proofs in 40, 13
and 9 s among them. ``signoff lock`` passes on the commit.
