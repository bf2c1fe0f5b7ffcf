Release 1.1 ECO
===============

Patch
-----

The patch is derived from the resynthesized patched copy (144,533 cells,
21,149 of them registers) and the routed database of release 1.0.
``scripts/eco_cones.py`` traces the fan-in cone of every register that
``eco/registers.txt`` lists as changed or new, back to registers, SRAM
outputs, ports and constants, and stops at every net whose function a net
of the database already computes. That net is connected in place of the
cone and keeps its driver, because the sweep removes only cells that drive
nothing.

The matches are found by simulation. Both netlists are simulated over
4,096 vectors of the cone's leaves, which carry the same register, SRAM and
port names in both netlists, and every net gets its values as a signature.
The database's nets are taken from the combinational fan-out of those
leaves. Clock and scan enable trees, tie cells and the fan-out of the
removed registers are left out, and so is any net whose signature is
constant. A cone net whose signature equals a database net's is connected
to that net. A cone net whose signature is the complement of one is driven
by a new inverter on it, but only where that builds fewer cells than the
copy of its cone. Simulation only proposes these matches, and the two
proofs below decide them.

Half of the vectors give each register word and port random bits. The
other half give it one of eight corner values (0, 1, -1, -2, and the
largest and smallest signed values and their neighbours), because random
words almost never meet the boundary at which the old and the new margin
part. With random bits alone, the simulation matched carries of the new
rounded subtraction to carries of the old one, which differ only when the
low bits of the margin are all ones, and the proof rejected that netlist
(below). With the corner values, seeds 1 to 5 and 1,024 vectors give the
same matches as the default. The script is deterministic, and
``make eco-edits ECO_MATCH=structure`` writes the edit file of the earlier
match by structure alone, byte for byte.

The cell budget below was taken from the edit on the routed database
(``make eco-edits eco-netlist THREADS=4``), before any layout run of this
patch. The figures before matching come from commit ``b4769ef``, which
matched by structure, and those after from commit ``e6df720``. The
resynthesized netlist and the 1.0 database are the same in both runs.

=========================================================== ================ ================
cells                                                       before (added,   after (added,
                                                            removed)         removed)
=========================================================== ================ ================
scan flops (``sg13g2_sdfrbpq_1``)                           14, 4            14, 4
AND-OR and OR-AND gates (``a21o``, ``a21oi``, ``a22oi``...) 175, 137         58, 15
NAND, NOR, AND and OR gates                                 187, 109         71, 5
inverters                                                   56, 27           13, 3
XOR and XNOR gates                                          39, 23           19, 0
buffers                                                     0, 2             0, 0
total                                                       471, 302         175, 27
nets whose pins change                                      907              343
=========================================================== ================ ================

Of the 532 cells that a plain copy of the cones would add, the matching
saves 371. It connects 56 cone nets to nets of the database and 3 more
through an inverter each. The 14-way selection of the parked requirement
and the noise compare of release 1.0 are kept, and the 161 cone cells that
remain are these:

- 150 cells form the rounded margin ``(margin + 1) >> 1`` and its clamps
  for ``margin_s28[15:1]``. Synthesis of the patched copy took the rounding
  one into the subtraction as its carry in, and no net of the database
  has the signature of a carry of the new subtraction.
- 10 cells select the new lock bit ``held[25]`` of the read slot for
  ``margin_s28[0]``.
- 1 OR gate forms ``no_estimate[20]`` from ``no_estimate[19]`` and the
  database's compare of the noise term against zero.

``no_estimate[5]`` takes the Q of the normalizer's ``m2_zero`` directly,
and the D pins of the 14 new flops take the database's net of the selected
lock state, which fed the removed ``no_estimate[1]``. The new flops are
``g_slot[0..13].held[25]`` of the estimator. Each is placed in the scan
chain just before ``held[24]`` of its slot, on that flop's clock gate leaf
net, reset tie and scan enable, so chain 5 grows from 1,370 to 1,384 flops.
The removed flops are ``no_estimate[1..4]``, and their chains are bridged
(chain 2 loses 3 flops and chain 3 loses 1). The sweep removes the 23 gates
that the edit leaves driving nothing.

The checks below ran on commit ``e6df720`` with ``THREADS = 4``
(``make eco-edits eco-netlist eco-equivalence eco-scan-check``). The proof
of the resynthesized netlist alone against the patched RTL
(``make eco-equivalence-synth``) and the four-state run
(``make eco-xcheck``) were not run for this patch.

========================================================= ============== ========
check on the edited netlist (``build/eco/edited.v``)      result         time
========================================================= ============== ========
equivalence with the patched RTL (registers free)         equivalent     262 s
equivalence with the resynthesized netlist (paired)       equivalent     4 s
scan shift through all 16 chains, 21,149 flops            pass           3 s
========================================================= ============== ========

Failing runs: a scratch copy of the script forced one match, the carry
net ``_14738_`` of the new subtraction to the database's ``_35070_``, a
carry of the old subtraction with the same signature over 4,096 random
vectors without corner values. The paired proof rejected the edited
netlist (not equivalent, exit 1, in 5 s) and named the data of
``margin_s28[1..15]`` as the 15 points that differ. The proof of the same
netlist against the patched RTL did not pass either: it ended undecided
(exit 2) after 471 s, out of its budget, with 9 points reported as
differing. A second scratch copy
with random bits alone proposed several such matches (136 cells added,
18 removed), and the paired proof rejected it the same way.

Layout
------

The layout of release 1.1 is made by one session on release 1.0's final
database (``flow/eco.tcl``, run by ``make eco-layout``). It reads both
corners' libraries, the database and the functional constraints, takes out
the fill cells and opens an incremental global route. The edit procedures and
the edit file then change the netlist. Each new cell is placed at the centre
of the cells and ports it connects, and ``detailed_placement`` legalizes the
new cells with every other cell locked. A new register that the edit hangs on
a clock leaf with 8 loads already moves to the nearest leaf with room under
the same clock gate, and new loads of a full tie net get a tie cell of their
own. The new logic is then repaired on placement estimates, with every cell
and net that the edit left alone held by ``dont_touch``: ``repair_design``
with the flow's slew and load margins, and ``repair_timing`` for setup
(0.4 ns margin) and hold (the flow's 0.1 ns). The session destroys the wires
of every net whose pins changed, closes the incremental global route, routes
in detail, repairs antennas on the rerouted nets alone with a 20% margin
under the ratio limit, routes again, fills the rows and writes
``6_1_fill.odb``. The flow's final stage, under a variant of its own in
``build/eco/orfs``, writes the DEF, netlist, SPEF and GDS as it does for
release 1.0 (``make eco-gds``). The session lists the cells added and
removed and the nets rerouted, and ``make eco-frozen`` writes the frozen
check's exceptions from those lists.

The figures below come from commit ``532a62b`` (``make eco-gds
THREADS=4``), with the release 1.0 layout built by ``make gds THREADS=4``,
whose database equals the one built at 8 threads. The sign-off figures come
from ``signoff run signoff/esno_eco.toml --only GROUPS -j 4`` on that
layout, and release 1.0's from the record of whole run 17.

================================== ============================ ============================
figure                             release 1.0                  release 1.1 ECO
================================== ============================ ============================
setup slack, slow corner           +0.190 ns                    +0.185 ns
hold slack, fast corner            +0.046 ns                    +0.047 ns
placed cells, fill aside           163,331                      163,631
cell area                          2,672,780 um2                2,676,304 um2
wire length                        7,621,130 um                 7,646,550 um
router DRC markers                 0                            0
kit DRC deck (sign-off ``drc``)    clean                        clean
LVS (sign-off ``lvs``)             clean                        clean
strict antenna deck, highest ratio 199.3                        199.3 (the same gate)
strict deck, gates at 180 or more  89                           89 (the same gates)
static IR drop VDD, VSS            0.20%, 0.14%                 0.20%, 0.14%
power, typical corner              171.9 mW                     172.0 mW
================================== ============================ ============================

The edit adds 175 cells and removes 27. The repair of the new logic brings
the count of added cells to 327: 120 cells of the edit that it kept, 116
cells of cones that ``repair_timing`` built anew, 74 repeaters (54 buffers
and 20 inverters, 45 of them from setup repair), 14 scan flops and 3 tie
cells. The 27 removed cells are the four ``no_estimate`` registers and 23
gates that the edit swept. No cell of release 1.0 moved or changed size
(frozen figures ``cells_moved`` and ``cells_resized`` are 0). The session
rerouted 498 nets, the 327 new nets and 169 of release 1.0 whose pins
changed. The detailed router also moved wires of 55 other nets to make way,
3 of them clock nets, and the frozen check reports 578 nets rerouted. The
sign-off found no fault on any of them, and the timing above includes them.

Sign-off checks
---------------

Each group ran alone with ``--only`` on the layout above.

=================================================================== ====== ========
checks                                                              result time
=================================================================== ====== ========
``slack``, ``electrical``, ``clocks``, ``parasitics``               pass   10.8 min
``frozen``, ``placement``, ``routing``, ``antenna``, ``grid``       pass   11.0 min
``drc``, ``lvs``                                                    pass   25.0 min
``rebuilt``                                                         pass   1 s
``power``, ``ir``                                                   pass   14.5 min
=================================================================== ====== ========

The frozen check keeps ports, pins, pin order, outline, placement and the
clock tree of ``build/esno/final.def``. Its 41 exceptions are the 14 added
registers, the 4 removed ones and the 23 swept gates, each with its reason
from ``eco/registers.txt`` or its cell, and the check finds none of them
unused. ``make eco-frozen-check`` fails when the configuration's list
differs from the session's. With one removed cell dropped from the
session's list of the patch before functional matching it ended ``the
frozen exceptions ... differ from the ECO session's 315 cells`` (exit 1),
and with a register missing from the register list ``... is not listed as
removed in the register list`` (exit 1).

The final netlist ``build/eco/final.v`` is proved equal to the patched RTL
(334 s) and to the resynthesized netlist, register by register (4 s), by
``make eco-equivalence ECO_CHECK_NETLIST=build/eco/final.v THREADS=4``, and
``make eco-scan-check`` with the same netlist shifts through all 16 chains
(21,149 flops, pass). The route check (``make eco-check-route``) and the
feed points (``make eco-feed-points``, 410 points, the straps of release
1.0) pass.

Antennas
--------

The kit's antenna deck with the stricter diode rule of ``signoff help
closing`` (section ihp-sg13g2), as release 1.0 ran it (run record "Further
checks: FIFO pointer and reset proofs, extra and density rules, strict
antennas", section "Stricter antenna deck"), ran on
``build/eco/final.gds`` in KLayout on one thread (33 minutes, 6.6 GB). A loop added
after its cumulative steps writes every gate whose cumulative metal ratio
is 40 or more to the report with its ratio, and the gates are compared by
their shapes. The same deck on release 1.0's GDS gave the recorded figures
exactly (199.3, and 89 gates at 180 or more, 285 at 150, 1,062 at 100 and
6,347 at 40).

The deck found no marker in any rule. Its highest ratio is still 199.3,
at the input of release 1.0's ``load_slew40257``, and the 89 gates at 180
or more are release 1.0's, each with its ratio unchanged. Of the gates
whose ratio the ECO changed or that it added, 58 are at 40 or more and none
is at 150 or more. The highest is 141.5 at the new ``remap41025``
(``sg13g2_or2_2``), then 105.3 at ``no_estimate[20]`` and 102.8 at the new
``u_estimator/eco_cell108``.

========================== =========== ===========
cumulative metal ratio     release 1.0 release 1.1
========================== =========== ===========
200 or more                0           0
180 or more                89          89
150 or more                285         285
100 or more                1,062       1,066
40 or more                 6,347       6,379
========================== =========== ===========

Run times
---------

On 4 threads:

==================================================== =========
step                                                 time
==================================================== =========
release 1.0 to GDS (``make gds``)                    3.5 min
patched copy, resynthesis and edit file              26 s
ECO session (``make eco-layout``)                    28 s
final stage and GDS (``make eco-gds``)               24 s
hand-off views (``make eco-views``)                  22 s
route check (``make eco-check-route``)               15 s
proofs of ``final.v`` (``make eco-equivalence``)     5.6 min
strict antenna deck, one thread                      33 min
==================================================== =========

CI
--

The ECO's steps through routing and its proof took 6.5 minutes on 4
threads from an empty ECO folder of their own (``ECO_BUILD``), with
release 1.0's GDS in place and sign-off runs and a KLayout deck running
beside them. Added to the 16 minutes of today's CI, that gives about
23 minutes, within the 30 that CI aims at. The proof's reference and
staged resynthesis are part of its step.

=============================================================== ====== =====
target                                                          result time
=============================================================== ====== =====
``eco-src``                                                     pass   0 s
``eco-synth``                                                   pass   10 s
``eco-edits``                                                   pass   16 s
``eco-layout``                                                  pass   28 s
``eco-check-route``                                             pass   15 s
``eco-gds``                                                     pass   24 s
``eco-equivalence ECO_CHECK_NETLIST=build/eco/final.v``         pass   296 s
=============================================================== ====== =====

``make eco-frozen-check`` and ``make eco-feed-points`` take a few seconds
each, and ``make eco-scan-check ECO_CHECK_NETLIST=build/eco/final.v``
4 s.

What failed on the way
----------------------

The session was first written against a stand-in edit of three cells (one
flop beside ``g_slot[0].held[24]`` and two buffers). Antenna repair with a
10% margin over the whole design then bridged 39 nets of release 1.0 that
were within 10% of the limit, though only 7 nets had been rerouted
(``GRT-0012 Found 39 antenna violations``). The repair now holds every
other net by ``dont_touch``, and added one diode on the stand-in.

The first run of the real edit (the first patch, 390 cells added) placed
and routed the copied cones as synthesis wrote them. The sign-off failed on
setup and electrical rules::

    fail setup/func/slow_1p08V_125C: -0.069974 ns (at least 0), u_estimator/read_slot[0]$_DFFE_PN0P_/Q to u_estimator/margin_s28[1]$_DFF_P_/D
    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_estimator/eco_cell372/A 2.128 ns (at most 1)
    fail fanout/func/slow_1p08V_125C: 7 pins over; worst u_estimator/eco_cell372/Y 14 (at most 8), u_estimator/read_slot[1]$_DFFE_PN0P_/Q 12 (at most 8)

The session's own extraction had read that path at +0.146 ns, 0.22 ns
better than the sign-off, which sets the 0.4 ns setup margin of the
repair. With the repair of the new logic, setup passed at +0.157 ns, and
three clock leaves failed the fanout limit::

    fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_leaf_1_u_estimator__00002_/X 9 (at most 8), clkbuf_leaf_1_u_estimator__00004_/X 9 (at most 8)

The edit hangs each new flop on the leaf net of ``held[24]`` of its slot,
and three of those leaves already drove 8 flops. Their three reset ties
were full too, and the repair had put a buffer behind one of them. The
session now moves such a flop to the nearest leaf with room under the same
clock gate, and gives the new loads of a full tie net a tie cell of their
own.

The patch then changed twice (the margin rounded half-up, and no estimate
for a noise term at or below zero), with 18 changed registers instead of 3.
Copied by structure, its edit added 471 cells and removed 302, and the new
cones started 1.7 ns short of the setup margin on placement estimates. The
repair rebuilt 339 of their cones and brought the added cells to 955. That
layout passed ``slack`` (+0.183 ns), ``electrical``, ``frozen`` with 316
exceptions, ``placement``, ``routing``, ``antenna``, ``grid``, ``drc`` and
``lvs``, and kept the strict deck's figures of release 1.0 (highest ratio
199.3, 89 gates at 180 or more, none of them changed). The edit by
functional matching then replaced it, with the figures above. The frozen
exceptions, which a hand-kept list could no longer follow, are now written
by ``scripts/eco_frozen.py``.

The sign-off's ``power`` and ``ir`` checks run the testbench's workload on
the final netlist. With release 1.0's test cases in the copy they stopped
at the lock bit of the first report word, which release 1.1 sets::

    error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: [161310.0 ns] ERROR packet 0 (entry 0 of workload.exp) mismatch at hk cycle 8066, word 1: expected 07100ad00ed312d3, got 07100ad10ed312d3

With the cases regenerated by ``make eco-cases`` the workload passed, and
the checks then found no parasitics for the 14 new registers::

    error run: the parasitics do not fit the layout (instance u_estimator/g_slot\[11\].held\[25\]$_DFF_P_:CLK not found)

The edit names them with bare brackets, and the names of release 1.0 carry
escaped ones, which the SPEF writer gives every name. The session now
escapes the brackets of new cell names. The layout is the same apart from
those 14 names. ``drc`` and ``lvs`` ran again on it and passed, and the
antenna deck above, which ran before that change, stands for it.

Not run or open
---------------

* The whole sign-off of ``signoff/esno_eco.toml`` ran later as run 29 and
  passed (31 checks), with the route check, the proofs and the scan shift
  of the final netlist, the four-state runs and view timing of
  ``views/1.1`` after it. Before it the groups ran alone as above.
* The power and IR-drop checks need the copy's test cases of release 1.1
  (``make eco-cases``), since the workload runs from them. ``make
  eco-signoff`` makes them first.
* The detailed router moved wires of 55 nets that the session did not
  reroute. The frozen check holds no wires, and the sign-off found no fault
  on them.
* The views of release 1.1 carry the first line of release 1.0's view
  script, which names ``make views``.
* The extra DRC rules and the density rules were not run on the ECO's GDS.
