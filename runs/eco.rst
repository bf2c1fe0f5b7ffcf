Release 1.1 ECO
===============

Patch
-----

The patch is derived from the resynthesized patched copy (144,304 cells,
against 144,178 for release 1.0) and the routed database of release 1.0.
``scripts/eco_cones.py`` traces the fan-in cone of every register that
``eco/registers.txt`` lists as changed or new, back to registers, SRAM
pins, ports and constants, and takes a net of the database wherever one
has the same structure. The budget below comes from a dry run of the edit
on commit ``3b1d93b`` (``make eco-netlist THREADS=4``, release 1.0 rebuilt
with ``make gds THREADS=4``, whose netlist equals the one built at 8
threads), before any layout run.

==================================================================== ======= =======
cells                                                                added   removed
==================================================================== ======= =======
scan flops (``sg13g2_sdfrbpq_1``)                                    14      4
AND-OR gates (``a22oi``, ``a221oi``, ``a21oi``, ``a21o``, ``o21ai``) 128     3
NAND, NOR, AND and OR gates                                          144     2
inverters                                                            83      1
XOR and XNOR gates                                                   21      0
total                                                                390     10
==================================================================== ======= =======

The 14 new flops are ``g_slot[0..13].held[25]`` of the estimator. Each is
placed in the scan chain just before ``held[24]`` of its slot, on that
flop's clock gate leaf net, reset tie and scan enable, so chain 5 grows from
1,370 to 1,384 flops. The removed flops are ``no_estimate[1..4]``, and
their chains are bridged (chain 2 loses 3 flops and chain 3 loses 1).
``no_estimate[5]`` takes the Q of the normalizer's ``m2_zero`` directly, so
its new next state adds no gate. The sweep removes 6 gates of the old lock
path that are left driving nothing. The edit changes the pins of 698 nets,
which the layout reroutes.

The largest part of the patch is the cone of ``margin_s28[0]`` and
``margin_s28[1]``: the 17-bit margin subtraction, the two clamps and the
14-way selection of ``parked`` (now 26 bits wide). Synthesis of the patched
copy built the selection anew, and none of the 89 ``a22oi`` gates of the copied
selection matches the structure of the database's, so the cone is copied
whole. A match by function, proved for each candidate net, would keep
release 1.0's selection and subtraction and was not tried.

The checks below ran on commit ``dc13195`` with ``THREADS = 4``
(``make eco-equivalence``, ``eco-scan-check`` and ``eco-xcheck``). The proof
of the resynthesized netlist alone against the patched RTL
(``make eco-equivalence-synth``) was not run.

========================================================= ============== ========
check on the edited netlist (``build/eco/edited.v``)      result         time
========================================================= ============== ========
equivalence with the patched RTL (registers free)         equivalent     304 s
equivalence with the resynthesized netlist (paired)       equivalent     4 s
scan shift through all 16 chains, 21,149 flops            pass           3 s
========================================================= ============== ========

The four-state reset run passes on the patched RTL and on the resynthesized
netlist. On the edited netlist it fails only because the scan outputs read
unknown in functional mode, as they do on release 1.0's routed netlist
(20 errors, all on ``scan_out``), since the last flop of each chain has no
reset.

Failing run: an edit file with the D connections of ``margin_s28[0]`` and
``margin_s28[1]`` exchanged gave a netlist that the paired proof against the
resynthesized netlist rejected (not equivalent, exit 1, in 4 s), naming both
flops' data as the points that differ. The proof against the patched RTL
rejected it too (not equivalent, exit 1, in 180 s).
