Decap of release 1.4
====================

Release 1.3 filled its rows with plain fill cells. The setting carried the
note that the kit's decap cells broke Metal1 rule M1.b next to some cells,
but no run record held that fault. This record reproduces the platform's
decap fill on release 1.3's routed layout, reads the rule, and gives the
decap that release 1.4 carries.

The rule
--------

M1.b is a plain spacing check on drawn Metal1 in the kit's deck (Metal1
section, value ``M1_b`` of 0.18 um in its default values)::

    m1_b_l = metal1_drw.space(m1_b_value.um, euclidian)

A fault beside a decap cell therefore needs another Metal1 shape within
0.18 um of the decap's own. The decap cells keep their Metal1 fingers away
from their side edges, and no other cell of the kit brings Metal1 as close
to its side edge as that. The router draws no Metal1 wire, since signals
start on Metal2 (``MIN_ROUTING_LAYER``), and its Metal1 is via landings
inside the cells' outlines.

=========================== ===================================================
shape                       least distance to the cell's side edge (um)
=========================== ===================================================
``sg13g2_decap_4`` fingers  0.13 on both sides
``sg13g2_decap_8`` fingers  0.175 left, 0.155 right
any other kit cell          0.105 (``and2_1`` and ``and2_2``, input pin ``A``)
routed Metal1               none of 563,187 pieces lies outside a logic cell
                            or within 0.105 um of a side edge
=========================== ===================================================

Two abutting cells are therefore at least 0.235 um apart in Metal1, above
the 0.18 um that the rule asks.

Reproduction
------------

Release 1.3's routed database (the flow at commit ``fbe6cd8``, before fill)
was filled with the platform's own fill list (``sg13g2_fill_1``,
``sg13g2_fill_2``, ``sg13g2_decap_4``, ``sg13g2_decap_8``), streamed by the
flow's merge, and checked with the kit's deck (``run_drc.py --table=metal1``,
4 threads, 6 min 18 s). The deck read no M1.b marker and no marker of any
other Metal1 rule. A spacing search from every decap Metal1 shape to any
other Metal1 (rails aside, up to 0.25 um) found 61 pairs, all at 0.235 um:
a ``decap_4`` VSS finger against input pin ``A`` of ``and2_1`` (59) or
``and2_2`` (2). To see that the table run judges shapes between cells, a
small GDS with a Metal1 box 0.10 um beside a ``decap_4`` finger was run the
same way and gave 2 M1.b markers.

The fault of the old note was not found on this layout with either decap
placement, so its cause is not known. The note most likely comes from
another router or layout, for example one that routes on Metal1.

Placement
---------

Release 1.4 places decap ahead of detailed routing (``flow/decap.tcl`` as
``PRE_DETAIL_ROUTE_TCL``), so that the router sees the decap's Metal1 and
keeps clear of it whatever it draws. The hook fills every gap of the rows
with ``decap_8`` and ``decap_4`` and closes the gaps too narrow for a decap
with ``fill_2`` and ``fill_1``, since the filler placement must close every
gap. The route check's timing repair (``flow/route_eco.tcl``) takes the
decap and fill out while it sizes and buffers, and places them again the
same way after routing.

On release 1.3's routed layout the hook gave the same wiring, to the last
segment, as plain fill, and the same cell placement as decap placed after
routing (the DEFs' NETS and SPECIALNETS sections compared equal). The full
deck on it (main rules, extra rules off as in the sign-off configuration,
56 minutes at 4 threads) read no marker but 5,120 ``metal1_pin_Offgrid``
markers, 1,024 inside each SRAM's own layout, which the sign-off's DRC treats
as black boxes. The density rules, run apart, read 90 markers on Metal2 to
TopMetal2, from the missing metal fill.

Capacitance
-----------

The kit's Liberty marks the decap cells with ``is_decap_cell`` and gives no
capacitance, so each cell's capacitance was measured by a small-signal
simulation of the kit's own cell netlist at 1 MHz (ngspice, the kit's MOS
models):

================ ========================== ===============================
cell             typical, 1.2 V, 27 C (fF)  slow, 1.08 V, 125 C (fF)
================ ========================== ===============================
``decap_8``      35.46                      33.77
``decap_4``      17.92                      17.07
================ ========================== ===============================

Release 1.4's layout (commit ``ca794fe``, ``make gds THREADS=8``) carries
69,456 ``decap_8`` and 20,302 ``decap_4`` cells, 2.83 nF at the typical
corner and 2.69 nF at the slow corner by the figures above. They take
1.03 mm2, 88.3% of the 1.17 mm2 of row left free by the logic and the
spares; 28,456 ``fill_1`` and 23,463 ``fill_2`` cells close the rest. The
kit's deck in the sign-off's ``drc`` check and its LVS read the layout
clean in whole run 58, and the router left no violation. Their leakage by
the kit's Liberty is about 63 uW at the typical corner (66 uW for the 94,419
decap cells that release 1.3's rows would take). The netlist holds no decap
or fill cell, so the sign-off's power figure leaves them out.

Not run: the extra rules and the antenna table of the deck on the decap
layouts of release 1.3, and the deck on release 1.3's plain-fill layout.
OpenROAD's ``insert_decap``, which places decap by the drop of the power
grid, was not tried, since filling the rows gives the most capacitance and
the grid's drop is small (0.19% in whole run 53).
