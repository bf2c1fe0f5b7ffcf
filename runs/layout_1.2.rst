Layout of release 1.2
=====================

Release 1.2 is placed and routed from its RTL on release 1.1's outline,
pin names, layers and positions. The runs below used the synthesis of the
RTL as it stands after release 1.1's patches were rolled in (144,533
cells), ``THREADS`` = 6, and one build folder each. Runs repeat exactly at
that thread count: the build of the final flow gave the same placement,
wire length and slack as the comparison's unconstrained build.

Unit areas at placement
-----------------------

The floorplan sorts the units into bands from north to south: lane 0,
lane 1, the corridor of the pass-through bus, and the shared band of the
estimator, the report unit, the result FIFO and the configuration decoder.
Placement held no unit to its band. The floorplan check now reads each
unit's cells from the placed DEF (the cells of the floorplan DEF, so that
buffers added later count as buffers) and fails where more than
``BAND_LEAK_LIMIT`` percent of a unit's cell area lies outside the area
that ``UNIT_BANDS`` states. With the bands of release 1.1 as those areas it
failed on the unconstrained placement, as it should::

    FAIL  g_lane[0] keeps to y 1920 to 3085 um: 16.41% of its cell area outside, limit 1%
    FAIL  g_lane[1] keeps to y 756 to 1920 um: 23.18% of its cell area outside, limit 1%
    FAIL  u_wb_pipe keeps to y 635 to 756 um: 19.48% of its cell area outside, limit 1%
    FAIL  u_cfg_decode keeps to y 11 to 635 um: 82.21% of its cell area outside, limit 1%
    FAIL  u_estimator keeps to y 11 to 635 um: 16.82% of its cell area outside, limit 1%

Two ways were laid out and taken through detailed routing. In the first,
each band was a region closed to every cell outside its group, with each
unit's cells in its band's group, found by hierarchical name. The placer
closes a region to all other cells whatever the region's type, so the
buffers of placement, the clock tree and repair, and the top-level reset
synchronizers, need rows outside every region. Each region therefore left
a channel of 17.76 um every 216 um (8% of the rows), wide enough for the
widest of those cells, a 17.28 um scan flop. Channels of 7.68 um left 19
cells without a place in legalization. In the second, placement stayed
free and the unit areas were redrawn to what it does.

=============================================== ================= =================
figure                                          regions           free placement
=============================================== ================= =================
wire length after global placement              6.66 m            5.70 m
wire length after detailed placement            7.25 m            6.18 m
setup slack at placement (slow, ideal clocks)   +0.054 ns         +0.302 ns
setup slack after the tree and its repair       +0.262 ns         +0.670 ns
hold slack after the tree (fast)                +0.061 ns         +0.100 ns
setup TNS                                       0                 0
global route wire                               11.89 m           10.35 m
global route edges over adjusted capacity       1,824 by 4,984    33 by 33 tracks,
                                                tracks, 249 short all with free tracks
                                                of tracks
detailed route wire, router violations          9.04 m, 0         7.58 m, 0
global and detailed route time                  171 s and 310 s   25 s and 17 s
=============================================== ================= =================

Slack after the tree is read at placement parasitics. The regions cost 17%
of wire and 0.41 ns of setup slack after the tree, and congested global
routing, so the unit areas were redrawn instead. Placement interleaves the
lanes: lane 0 takes the west side beside the SRAMs down to y 1,400 um,
below lane 1's context SRAM, and the east side down to y 2,200 um. Lane 1
takes the east side from there down past the corridor to y 300 um, and the
west side between y 900 and 1,500 um. The estimator fills the south and
climbs the west edge to y 1,400 um, and the configuration decoder sits
beside the pass-through flops in the corridor, with a few cells at lane 1's
north edge. ``UNIT_BANDS`` gives each unit's extent in y, 10 to 60 um
beyond the heights below and above which 1% of its area lies, and the
bands of the floorplan still place the SRAMs, the corridor and the pins. The check then
passes, with lane 0 the closest to its limit (0.35% outside, 127 cells down
to 807 um below its edge).

Hold margin
-----------

Release 1.1's sign-off read +0.047 ns of hold at the fast corner, on
``chan_data[52]`` into lane 1's input register, against the repair's
target of 0.1 ns. The sign-off's timing check (``signoff run
signoff/esno.toml --only slack`` on the routed layout below) reads the
release 1.2 layout as follows, worst path of each kind at the fast corner
in the functional mode:

================================ ============ =========================================================
kind                             hold slack   worst path
================================ ============ =========================================================
register to register             +0.0735 ns   ``g_lane[0].u_lane/u_input.port_data[29]`` to
                                              ``u_input.next_carrier[5]``
scan shift (into ``SCD``)        +0.0800 ns   ``u_context.save_carrier_carrier[1]`` to
                                              ``u_input.delay_sample[75]``, lane 0
output ports                     +0.121 ns    ``u_estimator/u_log_noise.fraction_s2[0]`` to
                                              ``scan_out[13]``
SRAM data and mask pins          +0.134 ns    ``u_context.context_write_data[33]`` to lane 0's
                                              context SRAM ``A_DIN[33]``
input ports                      over 0.2 ns
================================ ============ =========================================================

The SRAM pins, which the margin's old comment named, are no longer the
tight paths. ``HOLD_SLACK_MARGIN`` stays at 0.1 ns, about twice the
largest shortfall seen between the repair's target and the sign-off
(0.053 ns in release 1.1), and costs 978 hold buffers (0.4% of the cell
area). The shift mode reads the same worst path.

Pin check
---------

``make check-pins`` compares the built abstract with
``views/1.1/esno.lef``: the macro's ``SIZE``, the pin names, and each pin's
direction, use, layers and rectangles exactly. It reads every line of a
pin and fails on one it does not know. On the layout below all 444 pins
equal release 1.1's. On a copy of ``views/1.1/esno.lef`` with
``chan_data[0]`` moved by one track, which is not committed, it failed::

    INFO  chan_data[0]: released only Metal4 1171.1 3096.2 1171.3 3096.92; built only Metal4 1171.58 3096.2 1171.78 3096.92
    FAIL  every pin keeps its layers and rectangles exactly (1 of 444 differ: chan_data[0])
    1 failed

Flow to detailed routing
------------------------

Commit ``d3836e6``, from an empty build folder::

    make synth floorplan place cts route gds views check-route check-floorplan check-pins THREADS=6

============================== ============================================
figure                         value
============================== ============================================
placed utilization             64.9% of a 4.70 mm2 core
setup, slow                    +0.360 ns (route check), +0.316 ns
                               (sign-off, ``--only slack``)
TNS                            0
hold, fast                     +0.085 ns (route check), +0.0735 ns
                               (sign-off)
global route overflow          33 gcell edges by 33 tracks, all with free
                               tracks
router violations              0
detailed route wire            7.58 m, 1,252,031 vias
antenna diodes                 142
pins against release 1.1       444 of 444 equal
============================== ============================================

============================== ==========
stage                          wall time
============================== ==========
synthesis                      11 s
floorplan                      11 s
placement and placed timing    29 s
clock tree and repair          52 s
routing                        36 s
final stage and GDS            34 s
views                          26 s
route check                    15 s
floorplan check                8 s
pin check                      1 s
============================== ==========

CI time
-------

``make ci THREADS=6`` in a clean clone of commit ``d3836e6`` with an empty
build folder ended ``15 passed, 0 failed`` in 1,122 s (18.7 minutes),
beside other jobs on the machine. The layout's own steps took 190 s, 17%
of the run; with the early sign-off checks on the placed DEF and the
equivalence proofs, which read the layout's netlists, 527 s or 47%.

============================== ========== =====================================
step                           wall time  holds
============================== ========== =====================================
``gate``                       407 s      the sign-off's function checks
``unit``                       73 s
``accuracy``                   81 s
``formal``                     29 s
``place``                      43 s       synthesis, floorplan, placement
``early``                      95 s       the sign-off's early checks
``check-floorplan``            7 s
``route``                      80 s       clock tree, routing
``check-route``                11 s
``feed-points``                29 s       final stage and GDS
``equivalence``                242 s      both proofs
``scan-check``, ``xcheck``     5 s
``views``                      19 s
``check-pins``                 1 s
============================== ========== =====================================

The run stays 11 minutes inside the 30 minutes that CI aims at, so nothing
was changed for time.

Not checked here
----------------

Only the sign-off's ``slack`` check was run on this layout (release 1.1's
RTL at commit ``d3836e6``), not a whole sign-off. The whole sign-offs of
release 1.2's RTL are runs 40 and 41 (run record "Releases"). The unit areas
drawn on this layout were drawn again for release 1.2's netlist (next
section).

The layout of release 1.2's RTL
-------------------------------

The fitted interpolator and the NCO's multiplier add about 2,000 cells a
lane. At the default synthesis effort the netlist took 2,704,392 um2 and the
fixed outline started at 64.2%, which the floorplan check failed against its
62% within 2 points (run 37). The unit areas of the first comparison failed
too: lane 0 had 14% of its cell area outside, lane 1 11.5%. Synthesis at
high effort took 2,670,552 um2 (63.5%) and timed better after routing, with
+0.254 ns of setup slack in the route check against +0.169 ns (run 38).

The larger lanes took two more rows of the core, so the corridor between
the lane bands and the shared band moved 7.56 um down, and with it the 272
pass-through pins. The pin check failed on them::

    FAIL  every pin keeps its layers and rectangles exactly (272 of 444 differ: wb_in[0] ...)

``CORRIDOR_BOTTOM`` now holds the corridor at release 1.1's 635.04 um, and
the bands above and below it share the rest of the core by area, so the
bands are release 1.1's to the row (run 39)::

    Band 0        y  1920.24 to  3084.48 (1164.2 um),   1175031 um2
    Band 1        y   756.00 to  1920.24 (1164.2 um),   1173455 um2
    Band corridor y   635.04 to   756.00 ( 121.0 um),     17273 um2
    Band shared   y    11.34 to   635.04 ( 623.7 um),    619237 um2

The unit areas were drawn again from that placement, in
``flow/unit_areas.mk``, which the floorplan check reads and the flow does
not, so that redrawing them reruns no stage. Lane 0 now starts at y 1,100
um instead of 1,380, and lane 1 ends at 2,460 instead of 2,260. The areas
follow the netlist, and a netlist 1.3% larger moved them by up to 300 um,
so a later netlist must draw them again.

=============================== ================= ================= =================
figure                          run 36 (1.1 RTL)  run 38 (1.2 RTL)  run 39 (held
                                                                    corridor)
=============================== ================= ================= =================
cells at synthesis              144,533           144,219           144,219
starting utilization            63.4%             63.5%             63.5%
setup slack, route check        +0.360 ns         +0.254 ns         +0.229 ns
hold slack, route check         +0.085 ns         +0.064 ns         +0.034 ns
global route edges over         33 by 33 tracks   not measured      53 by 71 tracks
router violations               0                 0                 0
pins equal to release 1.1       444 of 444        not measured      444 of 444
=============================== ================= ================= =================

The route check reads hold with both corners in one session, and reads
lower than the sign-off on port paths. The whole sign-off of run 40 gives
the figures of the release.

View timing
-----------

After run 40, ``make view-timing`` failed on ``rpt_ready``: the Liberty
view read its setup slack 0.178 ns (slow) and 0.165 ns (fast) better than
the flat sign-off, against the check's tolerance of 0.1 ns. The flat path
runs from ``rpt_ready`` to the enable of a report-unit clock gate, and its
last stage is an ``sg13g2_inv_1`` driving about 85 fF of wire. The views
were written from the layout flow's own SPEF, scaled to each corner, and
the sign-off extracts afresh. In the view the port's setup arc was
3.294 ns where the flat path gives 3.447 ns.

OpenROAD's extractor (``extract_parasitics`` with the platform's rules, at
nominal) on the final DEF gives a SPEF whose body equals byte for byte the
one the sign-off extracted in run 40. With the views written from it
(``flow/extract.tcl``, now a step of ``make views``, which also hands that
SPEF off as ``esno.spef``), every input group agrees with the flat run
within 0.015 ns, and ``make view-timing`` passes in both modes at both
corners (functional mode; run on the layout of run 40, against run 40's
flat reports):

============= ====== ============ ============ =================
ports         check  view, slow   flat, slow   view - flat, fast
============= ====== ============ ============ =================
chan          setup  2.074 ns     2.071 ns     +0.002 ns
chan          hold   0.191 ns     0.177 ns     +0.008 ns
wb_in         setup  1.146 ns     1.144 ns     +0.002 ns
wb_in         hold   0.251 ns     0.242 ns     +0.006 ns
wb_out        setup  1.241 ns     1.472 ns     -0.100 ns
wb_out        hold   0.375 ns     0.596 ns     -0.096 ns
rpt_ready     setup  5.421 ns     5.422 ns     +0.000 ns
rpt_ready     hold   1.246 ns     2.660 ns     -0.848 ns
rpt_out       setup  9.473 ns     9.718 ns     -0.101 ns
rpt_out       hold   0.187 ns     0.427 ns     -0.099 ns
scan_in       setup  2.394 ns     2.390 ns     +0.002 ns
scan_in       hold   0.638 ns     0.642 ns     +0.012 ns
scan_out      setup  2.530 ns     2.759 ns     -0.100 ns
scan_out      hold   0.262 ns     0.483 ns     -0.096 ns
reset         setup  3.919 ns     3.948 ns     +0.001 ns
============= ====== ============ ============ =================

The outputs and ``rpt_ready`` hold read worse in the view, which errs on
the safe side: the flat run credits the clock path that a register shares
with the reference register of the port budgets, and the view cannot.

An earlier trial of OpenROAD's extraction was read
wrongly: it timed the new clock arrivals against the committed views of
the old extraction, and so showed ``wb_in`` hold 0.10 ns optimistic, which
the matched pair does not. A second trial swapped the clock path's early
and late derates while writing the model, on the guess that the model took
the wrong edge of the clock: it made every input 0.1 to 0.34 ns more
optimistic and was dropped.

The extraction step checks that the SPEF holds every routed signal net. A
scratch copy of ``flow/extract.tcl`` that cut the written SPEF to its first
1,000 nets failed it::

    Error: extract_bad.tcl, 35 the SPEF holds 1000 nets, fewer than the 163758 routed signal nets
