Integration notes
=================

Arzamas-ESNO is one flat hard block, ``esno``, in IHP SG13G2. You place one
instance of it between the channelizer to the north, the ADC interface to the
west, the spectrum analyzer to the east and the housekeeping logic to the
south. It runs on two asynchronous clocks, ``clk_smp`` at 150 MHz and
``clk_hk`` at 50 MHz, and holds ``2 * LANES + 1`` RM_IHPSG13_1P_256x64_c2_bm_bist
SRAMs, five at the built size of two lanes. The behaviour at the ports is given in the
interface description, and the algorithm, floorplan and clocking in the
specification.

Views
-----

The block is handed over as the views below. ``make views`` builds them
from a clean checkout in ``build/esno/views/``: it runs the flow through
routing and the GDS, then writes each Liberty model in a session of its own
corner, so that no corner's delays leak into the other's.

============== ================ ==========================================
view           file             contents
============== ================ ==========================================
GDS            ``final.gds``    the routed block, SRAM and cell layouts
                                merged (in ``build/esno/``)
LEF            ``esno.lef``     outline, pins, supply straps and routing
                                obstructions
netlist        ``esno.v``       Verilog of the routed block, scan chains
                                included
constraints    ``esno_func.sdc``, one SDC per mode, written back against the
               ``esno_shift.sdc`` final layout
Liberty        ``esno_slow.lib``, the block's timing model at the slow corner
               ``esno_fast.lib`` (1.08 V, 125 C) and the fast corner (1.32 V,
                                -40 C)
SPEF           ``esno.spef``    parasitics of the routed block
============== ================ ==========================================

The Liberty models are written from the routed block with its extracted
parasitics and without the board's driving cell, which would otherwise be
counted into every arc. Use them for the chip-level paths to and from the
block, and the netlist with SPEF where you time the chip flat. The port
budgets in the SDC count from the registers' mean clock arrival, which the
hand-off copy states as a reference pin on one register of that arrival.

Outline and pins
----------------

The outline is a rectangle twice as tall as it is wide, 1,549.28 um by
3,096.92 um, with the core 10 um inside each edge. It was sized at RTL freeze
from the measured cell area with scan flops, at 62% starting utilization.
TopMetal2 over the block is free for your use.

===== ================================================ ==========================
edge  pins                                             notes
===== ================================================ ==========================
north ``chan_valid``, ``chan_data``, ``clk_smp``,      ``clk_smp`` at the middle
      ``rst_smp_n``
west  ``wb_in``                                        in the corridor
east  ``wb_out``                                       same heights as ``wb_in``
south ``rpt_data``, ``rpt_valid``, ``rpt_ready``,      ``clk_hk`` at the middle
      ``clk_hk``, ``rst_hk_n``, ``scan_en``,
      ``scan_mode``, ``scan_in``, ``scan_out``
===== ================================================ ==========================

The corridor is a band without macros between the lane 1 band and the
shared band, where the pass-through bus crosses the block. Bit ``i`` of ``wb_out`` sits at
the same height as bit ``i`` of ``wb_in``, so the bus keeps its bit order and
height from one edge to the other. Pin positions and layers are in the LEF.

Port budgets
------------

The block is designed to the budgets below, taken from the specification's
targets. The input and output delays are the chip's share of each path,
measured from the clock edge at the block's clock pin, and the chip-level
paths must fit them. Every input is assumed to be driven by an
``sg13g2_buf_4`` and every output to see a load of 10 fF, and the SDC states
both.

============================= ======= ================ ================
ports                         clock   delay outside    left inside
============================= ======= ================ ================
``chan_valid``, ``chan_data`` clk_smp 2.7 ns input     3.77 ns
``wb_in``                     clk_smp 3.3 ns input     3.17 ns
``wb_out``                    clk_smp 3.0 ns output    3.47 ns
``rpt_valid``, ``rpt_data``   clk_hk  8.0 ns output    11.4 ns
``rpt_ready``                 clk_hk  8.0 ns input     11.4 ns
============================= ======= ================ ================

The figures inside the block are the clock period less the outside delay and
the setup uncertainty. ``wb_out`` equals ``wb_in`` of exactly two ``clk_smp``
cycles earlier. The channelizer lanes have no backpressure, so a lane word is
taken in every cycle in which its ``chan_valid`` bit is high.

Clocks and modes
----------------

======= ========= ============== ================= ====== ==========
clock   frequency pin            setup uncertainty hold   shift mode
======= ========= ============== ================= ====== ==========
clk_smp 150 MHz   north, middle  200 ps            50 ps  25 MHz
clk_hk  50 MHz    south, middle  0.6 ns            50 ps  25 MHz
======= ========= ============== ================= ====== ==========

The two clocks are asynchronous to each other. Inside the block they meet only
in the result FIFO (Gray pointers) and the reset synchronizers, and the SDC
declares them asynchronous. There are no generated clocks. The block is timed
in two modes, ``func`` and ``shift``, with one SDC each. Setup is checked at
the slow corner and hold at the slow and fast corners.

Resets
------

``rst_smp_n`` and ``rst_hk_n`` are active low. Assertion is asynchronous, and
release is synchronized to each reset's own clock inside the block, so you can
drive them from any source. Each reset is also synchronized into the other
domain. A reset of one domain alone is allowed while the other domain runs,
and its outcome is given in the interface description, section Resets. The
pass-through stages are cleared by ``rst_smp_n``.

Note that a housekeeping reset drops ``rpt_valid`` at once, in the middle of a
packet if one is being sent, so the receiver can see a partial packet.

Scan
----

The block has full scan with 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``). Chains 0 to 14 are on ``clk_smp`` and chain 15 is on
``clk_hk``, and no chain mixes clocks. ``scan_en`` selects shift, and the
clock gates are held open while it is high. ``scan_mode`` bypasses the reset
synchronizers, so both reset pins then reach the flops directly and must be
held inactive during shift. Shift runs at 25 MHz on both clocks.

The chains are inserted after synthesis. The RTL ties ``scan_out`` low, so use
the netlist for any chip-level scan simulation. Chains 0 to 14 hold 1,330 or
1,331 flops each and chain 15 holds 586, 20,546 in all. The SRAM BIST pins are tied inactive inside the
block, so the SRAMs cannot be tested through their BIST from the chip.

Power
-----

``VDD`` and ``VSS`` are vertical TopMetal1 straps, and these straps are the
block's supply pins. You join them from your TopMetal2 straps. The block uses
Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid.
TopMetal2 belongs to the chip. The SRAM array supply (``VDDARRAY``) is tied to
``VDD`` inside the block.

The static IR-drop limit inside the block is 3% per rail. That limit is the
block's share only. The drop in your grid up to the TopMetal1 straps adds to
it, so the chip level must hold its own drop within its own share. The block's
analysis places its feed points where your TopMetal2 straps are assumed to
cross its TopMetal1 straps: east to west, one strap of each net every
302.4 um (``VDD`` at 75.6 um above the die's lower edge and every 302.4 um
from there, ``VSS`` 151.2 um above each ``VDD`` strap). If your straps are
spaced wider than that, the block's drop must be analyzed again at your
pitch.

Sign-off status
---------------

The block is not signed off. The table of targets against measured results in
the README is the reference for what has been measured and what is still
open, and ``signoff/pending`` lists each open miss with its figure. Take the
views as final only when that table shows the block signed off.
