Integration notes
=================

Arzamas-ESNO is one flat hard block, ``esno``, in IHP SG13G2. You place one
instance of it between the channelizer to the north, the ADC interface to the
west, the spectrum analyzer to the east and the housekeeping logic to the
south. It runs on two asynchronous clocks, ``clk_smp`` at 150 MHz and
``clk_hk`` at 50 MHz, and holds ``2 * LANES + 1`` RM_IHPSG13_1P_256x64_c2_bm_bist
SRAMs, five at the built size of two lanes. The behaviour at the ports is
given in the interface description, and the algorithm, floorplan and clocking
in the specification.

Release 1.7 is the block to integrate. It keeps release 1.3's outline and
pins, and ``make check-pins`` holds every pin's shapes and the outline to
release 1.6's LEF (``views/1.6/esno.lef``), whose pins are release 1.3's, so a
chip floorplan made for release 1.3 takes release 1.7 as it is. Its function
differs from release 1.4's in four corrections of the design review
(findings 35, 50, 51 and 52), the last of which writes each result FIFO
entry through a select flop that a reset can only clear. Each ``wb_out`` bit sits at
the height of its ``wb_in`` bit. Every record with usable moments gives its
estimate, and bit 0 of the margin carries the record's lock state
(interface description, section "Report packets"). Host software must test
that bit to raise a loss-of-lock alarm.

The block's spare cells (specification, section "Spare cells") are named
``spare_*`` and stay in the netlist with their inputs tied low and their
outputs open. Keep them: the chip's own flow must not remove them as
unused logic. Timing reports their 208 flops' clock pins as unclocked.

Host software should set each carrier's timing shifts in two steps, wide
for the first record after it enables the carrier and narrower after it
(specification, section "Timing loop gains"). The figures under
"Estimates" assume this. The second mode word must reach the lane while no
sample of that carrier has entered it in the last 12 cycles.

Views
-----

``views/1.1/`` to ``views/1.6/`` keep the committed LEF and Liberty models
of those releases, and the pin check runs against ``views/1.6/``. ``make
views`` builds every view from a clean checkout into
``build/esno/views/``, running the flow through routing and the GDS first.
The LEF and the two Liberty models are also committed in ``views/``:
``make views-commit`` copies them there after a layout that changes them, and
the sign-off fails when the committed copies differ from the ones just built.
The GDS, the netlist and the SPEF are built and never committed.

=========== =============================== ========= ====================================
view        file                            committed contents
=========== =============================== ========= ====================================
GDS         ``build/esno/final.gds``        no        routed block with the SRAM and cell
                                                      layouts merged
LEF         ``esno.lef``                    yes       outline, pins, supply straps, routing
                                                      obstructions
Liberty     ``esno_slow.lib``,              yes       timing model at the slow corner
            ``esno_fast.lib``                         (1.08 V, 125 C) and the fast corner
                                                      (1.32 V, -40 C, with the SRAM's
                                                      fast model at -55 C, the only
                                                      one that the kit gives)
clocks      ``esno_slow_clocks.tcl``,       no        mean register clock arrival of each
            ``esno_fast_clocks.tcl``                  clock at that corner
netlist     ``esno.v``                      no        Verilog of the routed block, scan
                                                      chains included
SPEF        ``esno.spef``                   no        nominal parasitics of the routed block;
                                                      scale its capacitance by 1.12 (slow)
                                                      and 0.88 (fast) for flat chip
                                                      timing, as the Liberty views do
constraints ``esno_func.sdc``,              no        one SDC per mode, written back
            ``esno_shift.sdc``                        against the final layout
=========== =============================== ========= ====================================

Each Liberty model is written in a session of its own corner, so that no
other corner's clock-to-output leaks into it. It is written in functional mode
from the parasitics that OpenROAD's extractor reads from the final DEF with
the kit's extraction rules (the extraction that the sign-off uses, and the
view's SPEF), with the wire capacitance
raised by 12% for the slow corner and lowered by 12% for the fast corner, and
without the board's driving cell, which would otherwise be counted into every
arc. Its checks and arcs include the block's own clock tree. Time it with
propagated clocks. With ideal clocks the timer moves every check by the
model's clock tree arcs a second time.

Use the netlist with the SPEF and the mode's SDC where you time the chip flat.
The hand-off SDC names the reference register of each port budget (see
`Port budgets`_) as a pin, so it needs none of the sign-off's SDC procedures.

Outline and pins
----------------

The outline is a rectangle twice as tall as it is wide, 1,510.88 um by
3,021.32 um, with the core 10 um inside each edge. It was sized from release
1.3's netlist for 62% starting utilization. The LEF blocks Metal1 to Metal5
and TopMetal1 over the whole outline and leaves TopMetal2 free for your
routing and power. Every signal pin is a 0.20 um by 0.72 um shape at the
edge. The coordinates below are pin centres from the lower left corner of
the die, read from the LEF, which matches the final DEF pin for pin.

===== ======== ========================= ==========================================
edge  layer    pins                      position along the edge
===== ======== ========================= ==========================================
north Metal4   ``rst_smp_n``             x = 745.44 um
north Metal4   ``clk_smp``               x = 755.52 um
north Metal4   ``chan_valid[1:0]``       x = 834.72 um and 1,162.56 um
north Metal4   ``chan_data[63:0]``       x = 844.32 to 1,480.32 um
west  Metal3,  ``wb_in[135:0]``          y = 759.36 to 872.76 um, 0.84 um apart,
      Metal5                             even bits on Metal3, odd bits on Metal5
east  Metal3,  ``wb_out[135:0]``         same heights and layers as ``wb_in``
      Metal5
south Metal4   ``rpt_ready``,            x = 270.24 um, 274.56 um
               ``rpt_valid``
south Metal4   ``rpt_data[63:0]``        x = 278.40 to 530.40 um
south Metal4   ``clk_hk``                x = 755.52 um
south Metal4   ``rst_hk_n``,             x = 765.60, 775.68, 785.28 um
               ``scan_en``,
               ``scan_mode``
south Metal4   ``scan_in[15:0]``,        x = 57.60 to 1,452.96 um, spread along
               ``scan_out[15:0]``        the edge in pairs, among the report
                                         pins in release 1.2's order
===== ======== ========================= ==========================================

The pass-through bus crosses the block in a band without macros between the
lane 1 band and the shared band. Bit ``i`` of ``wb_out`` sits at exactly the
height and on the layer of bit ``i`` of ``wb_in``, so you can route the bus
straight through the block's edges. ``wb_out`` equals ``wb_in`` of exactly two
``clk_smp`` cycles earlier. Both pipeline stages are cleared by ``rst_smp_n``.

Power
-----

``VDD`` and ``VSS`` are the block's TopMetal1 straps, which are also its
supply pins. They run north to south, 2.2 um wide, one strap of each net every
75.6 um. The block routes its signals on Metal2 to Metal5 and uses Metal1,
Metal5 and TopMetal1 for its grid. The SRAM array supply (``VDDARRAY``) is tied to ``VDD``
inside the block.

============= ========================== ===================================
net           TopMetal1 straps at        your TopMetal2 straps must cross at
============= ========================== ===================================
``VDD``       x = 61.48 + 75.6 k um,     y = 75.6 + 302.4 k um,
              k = 0 to 19                k = 0 to 9
``VSS``       x = 23.68 + 75.6 k um,     y = 226.8 + 302.4 k um,
              k = 0 to 20                k = 0 to 9
============= ========================== ===================================

Run your TopMetal2 straps east to west over the block, each net every
302.4 um or closer, and join every TopMetal1 strap of the same net where they
cross. The block's IR-drop analysis feeds it at exactly those crossings, so its
figure holds only for that pitch or a finer one. At a wider pitch the block's
drop must be analyzed again.

====== ========== ========== ========================== =====================
rail   limit      block drop left to the chip's grid    run
====== ========== ========== ========================== =====================
VDD    3%         0.25%      2.75%                      whole sign-off run 77
                                                        on commit ``c07aa8b``
VSS    3%         0.13%      2.87%                      whole sign-off run 77
                                                        on commit ``c07aa8b``
====== ========== ========== ========================== =====================

The drops of the block and of your grid add. The 3% per rail covers both, so
your grid down to the block's TopMetal1 straps may drop at most what the
table leaves.

The supply is 1.2 V nominal, 1.08 V at the slow corner and 1.32 V at the
fast one. On the testbench's workload the block draws 173.1 mW at the
typical corner (sign-off power, run 77), about 144 mA from ``VDD``. Power
at the slow and fast corners was not computed.

Clocks and modes
----------------

======= ========= ============== ================= ====== ==========
clock   frequency pin            setup uncertainty hold   shift mode
======= ========= ============== ================= ====== ==========
clk_smp 150 MHz   north, middle  200 ps            50 ps  25 MHz
clk_hk  50 MHz    south, middle  0.6 ns            50 ps  25 MHz
======= ========= ============== ================= ====== ==========

The two clocks are asynchronous to each other. Inside the block they meet only
in the result FIFO (Gray pointers) and the reset synchronizers, which the SDC
bounds with maximum delays. There are no generated clocks. The block is timed
in two modes, ``func`` and ``shift``, with one SDC each. Setup is checked at
the slow corner and hold at the slow and fast corners.

Resets
------

``rst_smp_n`` and ``rst_hk_n`` are active low. Assertion is asynchronous, and
release is synchronized to each reset's own clock inside the block, so you can
drive them from any source. Each reset reaches the other domain only through a
synchronizer of that domain's clock, and a reset of one domain is allowed while
the other domain runs, if it is held low for the shortest time that the
interface description gives. The outcome at the ports is summarized below and
given fully in the interface description, section "Resets".

=============== ============================================================
reset alone     seen at the ports
=============== ============================================================
``rst_smp_n``   ``chan_valid`` words are ignored while it is asserted and at
                the first four ``clk_smp`` edges after its release. ``wb_out``
                reads 0 until new words pass: ``wb_in`` is first taken at
                the third ``clk_smp`` edge after the release and reaches
                ``wb_out`` at the fourth. The
                report unit finishes a packet in progress, and carriers then
                read "no estimate" until they have new results.
``rst_hk_n``    ``rpt_valid`` drops at once, in the middle of a packet if one
                is being sent, so the receiver can see a partial packet.
                ``rpt_valid`` stays low at the first three ``clk_hk`` edges
                after the release. The lanes keep running. Results made from
                the third or fourth ``clk_smp`` edge after it falls until the
                third edge after its release are dropped and counted, and
                results written just before are lost uncounted.
=============== ============================================================

Scan
----

The block has full scan with 16 chains, stitched by location after the first
global placement. Every chain starts and ends near the south edge.

====== ============== ========= ===============================
chains flops each     clock     ports
====== ============== ========= ===============================
0-14   1,244 or 1,245 clk_smp   ``scan_in[14:0]``, ``scan_out[14:0]``
15     595            clk_hk    ``scan_in[15]``, ``scan_out[15]``
====== ============== ========= ===============================

The chains hold 19,258 flops in all (scan check of the layout of whole
sign-off run 77), and no chain mixes clocks. The 208 spare flops stay off
the chains until a change takes one. ``scan_en``
selects shift and holds every clock gate open. ``scan_mode`` is the test
mode, and it bypasses the reset synchronizers, so both reset pins then reach
the flops directly. Hold ``rst_smp_n`` and ``rst_hk_n`` high during shift,
because a reset pulse would clear the chains. The shift-mode SDC holds them
there by case analysis. Shift runs at 25 MHz on both clocks, and the tester's
budget is 2 ns in and out on every scan port.

The RTL ties ``scan_out`` low and gets its chains only in the layout, so use
the netlist for any chip-level scan simulation. In functional mode, tie or
drive ``scan_en`` and ``scan_mode`` low.

Port budgets
------------

The budgets below are the chip's share of each path. They count from the
mean clock arrival at the block's registers, not from the edge at its clock
pin. Every input is assumed to be driven by an ``sg13g2_buf_4`` and every
output to see 10 fF, and the SDC states both. When you time the Liberty view,
add the mean arrival of ``esno_CORNER_clocks.tcl`` to each input delay and
subtract it from each output delay.

======= ======== ======== ==================================================
clock   slow     fast     source
======= ======== ======== ==================================================
clk_smp 2.094 ns 0.935 ns views of the layout of whole sign-off run 77, all
                          registers
clk_hk  1.964 ns 0.819 ns views of the layout of whole sign-off run 77, all
                          registers
======= ======== ======== ==================================================

The views and the sign-off use the same extraction, scaled to each corner.
The flat sign-off takes the arrival at the reference register of each port
budget rather than the mean over all registers, so its port figures differ
from the view's by the clock path that the two share (below).

``make view-timing`` times the committed Liberty views in a parent that
holds only the block, with each mode's budgets, and compares every port with
the flat sign-off. It reads the flat timing reports of a whole sign-off run
in ``build/signoff/esno``, so run ``make signoff`` first. The sign-off lists
each endpoint's worst path alone, so a port none of whose paths is the worst
at its endpoint has no figure there, and such a port takes its figure from
the project's own flat timing on the sign-off's extraction. It fails where the view misses a budget, where a port
has a path in the flat run and none in the view, or where the view's slack
is more than 0.1 ns better than the flat run's. The figures below are the
worst slack of each group in functional mode, from ``make view-timing`` on
the views of the layout of whole sign-off run 77, against that run's flat
reports. Shift mode gives the same hold slack and 33.3 ns
(``clk_smp``) or 20 ns (``clk_hk``) more setup slack.

============================= ======= ============== ========== ========= =========
ports                         clock   budget         setup,     hold,     hold,
                                                     slow       slow      fast
============================= ======= ============== ========== ========= =========
``chan_valid``, ``chan_data`` clk_smp 2.7 ns input   1.843 ns   0.431 ns  0.131 ns
``wb_in``                     clk_smp 3.3 ns input   1.835 ns   0.304 ns  0.098 ns
``wb_out``                    clk_smp 3.0 ns output  2.208 ns   0.448 ns  0.119 ns
``rpt_ready``                 clk_hk  8.0 ns input   5.242 ns   1.100 ns  0.372 ns
``rpt_valid``, ``rpt_data``   clk_hk  8.0 ns output  9.730 ns   0.297 ns  0.074 ns
``scan_in``                   both    2.0 ns input   2.877 ns   0.330 ns  0.107 ns
``scan_out``                  both    2.0 ns output  2.942 ns   0.417 ns  0.108 ns
``rst_smp_n``, ``rst_hk_n``   both    6.666 ns to    3.306 ns   none      none
                                      synchronizers
============================= ======= ============== ========== ========= =========

All minimum delays are 0 ns. The reset ports have no hold budget. Their bound
is a maximum delay to the reset synchronizers that ignores clock latency.
Against the flat run the view is at most 0.006 ns better at any port
(``rpt_ready`` setup, slow) and up to 1.453 ns worse (``rpt_ready`` hold,
slow), because the flat run credits the clock path that a register shares
with the reference register, which the view cannot.

SRAMs
-----

Every SRAM is wrapped in ``sram_256x64``, which ties the macro's pins that
the design does not use.

================================ ========================================
macro pin                        tied to
================================ ========================================
``A_DLY``                        1, as the kit's datasheet of the SRAM
                                 recommends in its pin table
``A_REN``                        ``A_MEN``, so a write also updates the
                                 macro output
``A_BIST_EN``, ``A_BIST_CLK``,   0
``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``
``A_BIST_ADDR``, ``A_BIST_DIN``, 0
``A_BIST_BM``
================================ ========================================

The BIST port is therefore inactive, and the SRAMs cannot be tested through it
from the chip.

Fill and density
----------------

The block carries no metal fill. On release 1.4's layout the kit's density
rules pass on Activ (37.75%), GatPoly and Metal1 (37.59%), which the decap
cells in the row gaps raise above their minimums, and fail on Metal2 to
Metal5 (11.5% to 15.2%, against 35% and 25% in every 800 um window),
TopMetal1 (5.8% against 25%) and TopMetal2 (run record "Further checks",
section "Release 1.4"). You must fill inside the outline at chip level, on
Metal2 to TopMetal1, in the GDS after the merge, because the LEF blocks
every one of those layers over the whole outline and a fill step that reads
the LEF would leave the block empty. The chip's TopMetal2 straps and fill
close TopMetal2. The stricter antenna deck read no marker on release 1.4's
GDS, with a highest ratio of 199.7 against 200. Neither deck was run on
release 1.7's layout.

Estimates
---------

The figures below hold for records of 16,384 symbols, the host's two-step
timing gains and the noise that the channelizer's matched filter leaves
(page "Estimator accuracy", run record "Accuracy behind the matched
filter").

Every record gives a valid Es/No estimate with its mean within 0.5 dB from
QPSK at 0 dB, 8PSK at 5 dB, 16APSK at 9 dB and 32APSK at 12 dB up to 20 dB,
at every compression of the accuracy page and at 2.02 and 2.08 samples per
symbol. At those low ends this held in each of 60 draws, with no mean more
than 0.21 dB from the true Es/No. 32APSK at 20 dB holds it in most draws
only.

At 20 dB the symbol mix of a record spreads the APSK estimate. Over 220
draws each, the mean of eight records had a standard deviation of 0.12 dB
for 16APSK and 0.19 dB for 32APSK. It stayed within 0.5 dB in every draw for
16APSK (19.54 to 20.20 dB) and in 217 of 220 for 32APSK (19.47 to
20.42 dB). If you need 0.5 dB for 32APSK at 20 dB in every case, average
more records.

The lock bit in bit 0 of the margin is set in 8 of 8 records in each of 60
draws from QPSK at 5.0 dB, 8PSK at 11.5 dB, 16APSK at 14.0 dB and 32APSK at
16.5 dB (specification, section "Lock state"). Below those points a record
gives its estimate with the lock bit clear, or set in only some records.

What was not run
----------------

* The kit's extra DRC rules in the sign-off (``decks.extra_rules = false``).
  They passed apart on release 1.0's layout. On release 1.4's only three of
  their rules ran to the end, with no marker (run record "Further checks").
  They were not run on release 1.7's layout.
  The SRAMs are black boxes to DRC and LVS.
* Glitch power. Power comes from a simulation without cell delays.
* A chip-level flow on the LEF. The abstract was compared with the final DEF
  pin by pin and its obstructions were checked, but no parent was placed or
  routed with it.
* A shift-mode Liberty view. The views are written in functional mode, and
  shift mode is timed against them only at the ports.
* ATPG. No test patterns or fault coverage figure exist, only the scan shift
  simulation through every chain.
* A gate-level simulation with delays. Every simulation of the netlists is
  zero-delay.
* Metastability. The proofs of the result FIFO sample every synchronizer
  exactly.
* A minimum pulse width on ``rst_smp_n`` and ``rst_hk_n``.
* The stricter antenna deck is not part of the repository. It ran apart on
  release 1.4's GDS (no marker, run record "Further checks"), not on
  release 1.7's.
