Placement at two lanes
======================

The two-lane netlist of "First synthesis at full size" (133,428 cells) was taken
through the floorplan, the scan swap, the power grid, global placement, scan
stitching, repair and detailed placement::

    make place check-floorplan

Timing was read at the slow corner in the functional mode, with placement
parasitics and ideal clocks (``build/esno/placed_timing.rpt``).

Results
-------

============================== =========================================
figure                         value
============================== =========================================
die                            1515.7 x 3032.7 um (2:1)
core                           1495.7 x 3012.7 um, 4.50 mm2
starting utilization           62.0% (flops counted as scan flops)
lane 0, lane 1, shared band    64.2%, 64.2%, 64.2% at the start
placed utilization             63.7%
SRAMs                          5 (2 per lane, 1 in the report unit)
scan                           19,768 flops in 16 chains (15 of about
                               1,280 on ``clk_smp``, 586 on ``clk_hk``)
setup WNS / TNS                -0.053 ns / -0.74 ns (ideal clocks)
hold, ideal clocks             -0.64 ns, into SRAM ``A_BM`` and ``A_DIN``
runtime                        under 1 minute from synthesis to placed DEF
============================== =========================================

The bands come out 1,183 um tall for each lane, 121 um for the corridor and
522 um for the shared band. Every band starts 2.2 points above the core,
because the corridor's rows hold only ``wb_pipe`` at the start. The floorplan
and scan check (``make check-floorplan``) passes every item, the per-band
utilization included. With the corridor height misstated as 300 um in a copy
of the settings, the check failed on the shared band (98.0%), as it should.

The few setup misses are ``clk_smp`` paths that the clock tree and its repair
close ("Clock tree and SRAM clock lead"). Hold into the SRAMs fails with ideal clocks,
as expected before the SRAM clock lead exists.

At RTL freeze
-------------

The netlist of 141,785 cells ("First synthesis at full size") was placed on the
outline that its area gives, 1,549.3 um by 3,096.9 um. Figures from the
build of commit ``29abc7c``:

============================== =========================================
figure                         value
============================== =========================================
starting utilization           61.7% (flops counted as scan flops)
lane 0, lane 1, shared band    63.8%, 63.8%, 63.7% at the start
placed utilization             63.6% of a 4.70 mm2 core
scan                           20,546 flops in 16 chains (15 of 1,330 or
                               1,331 on ``clk_smp``, 586 on ``clk_hk``)
setup, ideal clocks            +0.273 ns worst (no negative slack)
hold, ideal clocks             -0.642 ns, into the SRAM data and mask
                               pins before the SRAM clock lead exists
============================== =========================================

The floorplan and scan check passes every item.

Four lanes, first run
---------------------

The first placement used the four-lane netlist (248,029 cells) on a
2046 x 4091 um die. It reached -0.279 ns of setup slack, all of it recovery
into lane 0 from the single sample-domain reset synchronizer at the top
level, whose release net reached about 35,000 flops over 4 mm through the
scan bypass multiplexer and 36 buffers. The RTL now gives each lane its own
reset stage (``u_lane_reset``), and no recovery path appears among the worst
paths at two lanes.

================================================= ========= =========
run                                               WNS ns    TNS ns
================================================= ========= =========
4 lanes, placement without timing, SRAM views     -0.979    -186.2
as shipped
4 lanes, timing-driven global placement           -0.608    -121.6
4 lanes, SRAM views with a readable output        -0.279    -7.5
load limit
2 lanes, reset stage in each lane                 -0.053    -0.74
================================================= ========= =========

The SRAM's Liberty gives the ``A_DOUT`` load limit as ``6.4e-14`` in a library
counted in picofarads, so repair saw every read bit as over its limit and read
data nets carried up to 155 fF, beyond the 64 fF at which the delay tables
end. The flow reads a copy of each SRAM view with the limit at 0.064 pF.
