First placement at full size
============================

The netlist of ``runs/synthesis.rst`` (248,029 cells, ``LANES`` = 4) was
taken through the floorplan, the scan swap, the power grid, global placement,
scan stitching, repair and detailed placement::

    make place

Timing was read at the slow corner in the functional mode, with placement
parasitics and ideal clocks (``build/esno/placed_timing.rpt``). No clock tree
is built yet, and the flow has not repaired setup beyond what timing-driven
placement does.

Results
-------

============================== =========================================
figure                         value
============================== =========================================
die                            2046.1 x 4091.1 um (2:1)
core                           2026.1 x 4071.1 um, 8.24 mm2
starting utilization           61.7% (flops counted as scan flops)
placed instances               271,731, utilization 63.5%
scan                           35,794 flops in 16 chains (15 of about
                               2,339 on ``clk_smp``, 715 on ``clk_hk``)
setup WNS / TNS                -0.279 ns / -7.50 ns (recovery only)
``clk_smp`` worst setup        0.000 ns
``clk_hk`` worst setup         +2.37 ns
hold, ideal clocks             -0.66 ns, into SRAM ``A_BM`` and ``A_DIN``
runtime                        62 s from synthesis to placed DEF, 8 threads
============================== =========================================

The floorplan and scan check (``make check-floorplan``) passes every item.

Worst endpoints
---------------

All ten worst setup endpoints are recovery checks of lane 0, fed by the
sample-domain reset synchronizer at the top level:

============================================================= ========
endpoint (recovery against ``clk_smp``)                        slack ns
============================================================= ========
``g_lane[0].u_lane/u_context.staged_carrier[39]``              -0.279
``g_lane[0].u_lane/u_context.staged_carrier[35]``              -0.279
``g_lane[0].u_lane/u_context.staged_carrier[38]``              -0.279
``g_lane[0].u_lane/u_context.context_write_data[51]``          -0.278
``g_lane[0].u_lane/u_context.context_write_data[53]``          -0.278
``g_lane[0].u_lane/u_context.context_write_data[52]``          -0.278
``g_lane[0].u_lane/u_context.staged_carrier[37]``              -0.278
``g_lane[0].u_lane/u_context.staged_carrier[36]``              -0.277
``g_lane[0].u_lane/u_timing.bank[1][50]``                      -0.218
``g_lane[0].u_lane/u_timing.bank[1][53]``                      -0.218
============================================================= ========

Each path starts at ``u_smp_reset.u_sync.q`` and reaches its ``RESET_B`` pin
through the scan bypass multiplexer and 36 buffers, because one net carries
the release to about 35,000 flops over the whole 4 mm die. The fix is
structural: a reset stage in each lane (asserted at once, released by
``smp_rst_n`` one cycle later) cuts the net into short local trees and costs
the same cycle in every lane.

The worst ``clk_smp`` paths are the carrier loop's phase detector in lane 2
(``u_carrier.detect.decide_mag[5]`` to ``phase_correction[6]``, 0.000 ns, and
``freq_correction[4..8]``, up to 0.084 ns), 41 cells deep with no long wire,
and the moment SRAM's read into ``u_moment_sram.read_data[27]`` (0.005 ns).
The first is the known carrier loop risk and is met by logic depth alone; the
second gains the SRAM clock lead that the clock tree will give.

Hold into the SRAMs fails by up to 0.66 ns with ideal clocks. That is the
hold of ``A_DIN`` and ``A_BM`` which the plan covers with a clock lead of
about 1 ns on every SRAM, still to be built.

What changed the result
-----------------------

====================================================== ========= =========
run                                                    WNS ns    TNS ns
====================================================== ========= =========
placement without timing, SRAM views as shipped        -0.979    -186.2
timing-driven global placement                         -0.608    -121.6
SRAM views with a readable output load limit           -0.279    -7.5
====================================================== ========= =========

Timing-driven placement took ``clk_smp`` from -0.98 to +0.04 ns. The SRAM's
Liberty gives the ``A_DOUT`` load limit as ``6.4e-14`` in a library counted in
picofarads, so repair saw every read bit as over its limit and could not
mend it, and read data nets carried up to 155 fF, beyond the 64 fF at which
the delay tables end. The flow now reads a copy of each SRAM view with the
limit at 0.064 pF, after which repair kept the read nets within the tables.

Not checked yet
---------------

Clock tree, routing, extracted timing, the fast corner, the shift mode and the
power grid's drop were not run. The placed DEF passes the early sign-off run
(``signoff run --early``, SIGNOFF PARTIAL) once ``signoff/esno.toml`` lists
both modes and port entries for the scan ports, the board's driver and load,
and the shift mode. Without them its ``sdc`` check fails on exactly those
entries.
