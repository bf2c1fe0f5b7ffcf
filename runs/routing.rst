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

============================== =========================================
figure                         value
============================== =========================================
global route wire              9.4 m, no edge short of tracks
edges over adjusted capacity   20 gcell edges by 20 tracks, all with free
                               tracks, in the 10 um margin west of the
                               report SRAM
antenna diodes                 78 after global route, 3 more after
                               detailed route
router violations              0
setup / hold, extracted        +0.117 ns / +0.080 ns (route check)
cell area with SRAMs           3.06 mm2, 65% of the core with fill left
                               out
runtime                        43 s clock tree, 15 s global route, 20 s
                               detailed route, under 4 minutes from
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

The first sign-off reading of the routed block found five scan ports with no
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
IR drop and power run only in the whole sign-off (``runs/signoff.rst``).
