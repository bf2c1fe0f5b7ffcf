Routing and GDS
===============

The clock tree database was routed globally with timing and design repair
and antenna repair, routed in detail with antenna repair, filled with plain
fill cells, and written as DEF and as GDS with the SRAM layouts merged::

    make gds check-route

``make check-route`` then reads the routed database against the CI rules
(``flow/check_route.tcl``): every constraint of both modes matches, no
endpoint is unconstrained or unclocked, the SRAMs are fixed, inside the core,
on grid and apart, every supply pin is on a supply net and both grids are
connected, every signal net is routed with no opens, the router left no
marker, and slack on extracted wires is not negative unless
``signoff/pending`` lists it.

Results
-------

Figures from the build of commit ``29abc7c`` (``THREADS`` = 8), the layout of
sign-off runs 10 and 11.

============================== =========================================
figure                         value
============================== =========================================
global route wire              10.0 m; 29% of the tracks used, no edge
                               short of tracks
edges over adjusted capacity   35 gcell edges by 38 tracks after the last
                               repair, all with free tracks
antenna diodes                 100 after global route, 32 more in
                               detailed route
router violations              971 after the first pass, 0 after the
                               eighth
detailed route wire            7.28 m, 1.21 million vias
setup / hold, extracted        +0.349 ns / +0.070 ns (route check)
runtime                        39 s clock tree, 10 s global route, 11 s
                               detailed route, about 2.5 minutes from
                               synthesis to GDS on 8 threads
============================== =========================================

Global routing first ran with layer adjustments of 0.65 on Metal2 and 0.5 on
Metal3. It ended with 38 gcell edges over the adjusted capacity by 72 tracks,
all of them with free tracks, and the detailed router finished clean in 12 s.
Lowering the adjustments to 0.55 and 0.4 halved the excess (17 edges, 34
tracks) with no change in detailed routing time, so the lower values stay.
The remaining edges lie in the die margin beside the report SRAM, which sits
flush with the west core edge, where nets between the shared band and the
south edge run past the SRAM on Metal2 and Metal4.

Fixes found by the checks
-------------------------

The first run of the route check failed on 10 supply pins left floating: the
SRAM clock buffers that ``flow/cts.tcl`` creates had no supply connection.
The script now runs ``global_connect`` after placing them, and the check
passes. This was also the check's own failing case.

The first whole sign-off run on this flow found four input pins in the
report unit at 1.023 ns of slew at the slow corner, against the 1.0 ns
limit. All four hang on one net, driven by a ``sg13g2_buf_2`` that timing
repair had added at global route, 370 um from its loads. The flow repairs
slew before timing at that stage, so nothing checked the new buffer.
``flow/global_route_post.tcl`` repairs slew, capacitance and fanout once
more after timing repair (92 cells resized, 101 buffers added), legalizes
the new cells and routes the changed nets again, and the sign-off then
finds no pin over its limit.

An earlier sign-off reading of the routed block found five scan ports with no
buffer before their logic and one report SRAM data pin 1% over its slew limit
(0.602 ns against 0.595 ns). Every bare port now gets a buffer after the
clock tree repair, and slew and capacitance are repaired with 15% and 10% of
margin. The first try at the port buffers moved the port to a new net, which
the netlist writer then named after the port, so five outputs formed loops
and 36 buffer inputs read as undriven. The port now keeps its net and the
cells move to the new one.

Not checked here
----------------

The router's own DRC and antenna checks are clean. The kit's DRC and LVS,
IR drop and power run in the whole sign-off ("Whole sign-off runs").
