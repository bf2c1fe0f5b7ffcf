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
