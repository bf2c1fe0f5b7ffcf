Layout of release 1.3
=====================

Release 1.3 is placed and routed from the recovered RTL (commit
``999dfec``, 134,320 cells at synthesis) on a new outline at
``THREADS`` = 8. Runs repeat exactly at that thread count.

Outline and pins
----------------

``scripts/outline.py`` derives the outline from the synthesized netlist as
the specification, section "Floorplan", states: 2,308,790 um2 of cells with
every flop as its scan twin and 465,903 um2 of SRAMs at 62% give a core of
1,490.88 um by 3,001.32 um and a die of 1,510.88 um by 3,021.32 um (4.56
mm2, within the locked outline goal of 4.8 mm2). The floorplan reads 62.0%
starting utilization and the floorplan check 62.3%.

Pin names, directions, layers and edges are release 1.2's, and
``make check-pins`` now compares them, with the order along each edge and
the heights of the pass-through bits, against release 1.2's abstract
(``views/1.2/esno.lef``). On a copy of that abstract with ``chan_data[3]``
and ``chan_data[4]`` swapped it fails::

    FAIL  north edge keeps its 68 pins in the released order: position 30 holds chan_data[3], released chan_data[4]

The first layout on the new width failed it on the south edge, where the
scan ports sit within a track or two of the report stream
(``position 28 holds scan_in[3], released rpt_data[20]``). Scaling the
offsets with the core's width moved the swap to position 59, so the
floorplan now sorts the wanted places along the south edge and gives them
to the pins in the released abstract's order.

Unit areas
----------

The floorplan draws each unit's area before placement from its cell area
and its data flow (specification, section "Floorplan") and makes it a
region holding the unit's cells. The placer closes a region to every cell
outside its group, so the first trial left two rows along the north and
south edges and the ends of the corridor free for the port buffers. That
trial ran timing-driven global placement, whose repair buffers join no
group and landed in those free rows, far from their nets: its timing
iterations read slacks near -228 ns, the lanes' cycle-0 paths stretched
across their bands (``delay_valid[8]`` to ``mu_delay[1][10]`` 960 um apart
against 160 um in free placement), and routing estimates rose to 100 times
their target in places. With the ports buffered after the tree instead
(``DONT_BUFFER_PORTS``), the areas tile the core. Timing-driven placement
still needs free rows for its buffers (``GPL-0303``), and with its netlist
changes kept out (``-keep_resize_below_overflow 0``) it read -2.0 ns.
Placement by wire length and routes alone gave the best held result:

=============================== ============ ============ ============ ============
trial                           netlist      wire after   setup WNS at placed units
                                             detailed     placement    within 1%
                                             placement    (ns)         of their area
=============================== ============ ============ ============ ============
held, free edge rows, timing    1.3 table    7.29 m       -1.618       all but the
weights                         change only                            FIFO (1.21%)
free, timing weights            1.3 table    6.17 m       -0.012       none but
                                change only                            pass-through
held, tiled, timing weights     ``999dfec``  6.55 m       -1.991       not checked
without netlist changes
held, tiled, no timing weights  ``999dfec``  6.31 m       -0.285       all
free, no timing weights         ``999dfec``  5.85 m       -1.043       none but
                                                                       pass-through
=============================== ============ ============ ============ ============

Setup is read at the slow corner with ideal clocks and placement
parasitics (``build/esno/placed_timing.rpt``). Held, the layout costs 8% of
wire against free placement with the same settings and gains 0.76 ns of
setup slack, because free placement without timing weights spreads the
estimator and the decoder over the lanes. Placed free, lane 1 left its
band by 29.7% of its area, the estimator by 53% and the decoder and the
FIFO by 100%. The held areas were kept. The result FIFO is the closest to
its limit (0.97% of its area outside, cells up to 17.8 um beyond its
edge after detailed placement).

Hold at the inputs
------------------

Release 1.2's record of its layout read every input above +0.2 ns of hold
at the fast corner, and the sign-off of runs 41 and 43 read +0.024 ns on
``chan_data[13]`` into lane 0's input register. That path's clock reached
the input register 0.12 ns after the reference register of the port
budgets, which the sign-off takes as the register nearest the mean clock
arrival in a session of one corner. The repair had read the constraints
once, before the SRAM taps, their padding and the ports' buffers changed
the tree, and in a session of both corners, which picks its reference
register by the largest offset over both.

``flow/port_hold.tcl`` reads the worst input hold at the fast corner of the
tree's database with both corners loaded or the fast corner alone. On
release 1.3's tree (placement parasitics):

================================================ ============ ============ ============
repair                                           both corners fast alone   wb_in, fast
                                                 (chan)       (chan)       alone
================================================ ============ ============ ============
ports buffered after repair, constraints read    0.058 ns     0.047 ns     0.045 ns
once
ports buffered before repair, constraints read   0.079 ns     0.069 ns     0.075 ns
again before it
as above, inputs repaired 0.05 ns deeper         0.128 ns     0.118 ns     0.122 ns
================================================ ============ ============ ============

Repair aims at 0.1 ns (``HOLD_SLACK_MARGIN``). Reading the constraints again
before each repair makes repair see the tree that the sign-off sees, and
the remaining 0.01 ns between the two sessions and 0.02 ns of repair's own
shortfall are covered by repairing the inputs against an input delay 0.05
ns below the constraints' own, in the repair session only
(``flow/cts.tcl``).

On the layout of release 1.3 (commit ``c1893d9``) the tree's database reads
+0.154 ns on ``chan_data`` and +0.160 ns on ``wb_in`` in both sessions, and
the routed layout with the sign-off's extraction at the fast corner reads
+0.088 ns and +0.110 ns. The registers' mean clock arrival falls from 1.115
ns to 0.999 ns once the tree's wires are extracted, and the input
registers at the north edge gain less of that than the reference register,
so about 0.066 ns of the inputs' hold is given up between the repair and
the sign-off. The 0.05 ns of extra depth keeps the inputs above the
repair's 0.1 ns target less that loss, and the margin at the sign-off is
the +0.088 ns above.

Sign-off fixes
--------------

The first whole sign-off of this layout (run 52, commit ``e50791e``)
failed on two checks::

    fail setup/func/slow_1p08V_125C: -0.090482 ns (at least 0), g_lane[1].u_lane/u_context.restore_slot$_DFFE_PN1P_/Q to g_lane[1].u_lane/u_context.carrier_table[159]$_DFFE_PN0P_/D
    fail slew/func/slow_1p08V_125C: 3 pins over; worst g_lane[1].u_lane/_063831_/B1 1.045 ns (at most 1), u_wb_pipe/west[92]$_DFF_PN0_/D 1.006 ns (at most 1)

The setup path is the shared table's read: 0.38 ns from the restore
multiplexer to the lane's index, 3.45 ns through a chain of repair buffers
that fans the index out to the table's 8-to-1 multiplexers, and 1.2 ns back
across the block to the lane over a net of 303 fF, which is also the first
slew miss. The decoder now registers each lane's index beside the table
(run record "Lane size of release 1.3"). The second miss is a pass-through
stage flop that placement had put 1.5 mm from its port buffer, since the
corridor's area let each stage lie anywhere along it. Each stage now has an
area of its own at a third and at two thirds of the corridor's width. At
120 um wide, legalization pushed 6.6% of the west stage's area out of its
area, so the areas are 180 um wide.

================================ ================ ================
figure                           run 52           run 53
                                 (``e50791e``)    (``c1893d9``)
================================ ================ ================
setup, route check               +0.129 ns        +0.311 ns
hold, route check                +0.074 ns        +0.090 ns
setup, sign-off (slow)           -0.090 ns        +0.212 ns
hold, sign-off (fast)            +0.069 ns        +0.081 ns
slew over the limit              3 pins           none
wire length                      7.30 m           7.59 m
================================ ================ ================
