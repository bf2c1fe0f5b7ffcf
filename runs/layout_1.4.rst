Layout of release 1.4
=====================

Release 1.4 is release 1.3's netlist laid out again on release 1.3's
outline, pins, unit areas, flow and margins, with three additions: the
spare cells (run record "Spare cells of release 1.4"), decap in every row
gap that takes one (run record "Decap of release 1.4"), and a timing repair
on the routed wires. Every layout figure here comes from ``make gds
THREADS=8`` at commit ``ca794fe`` and from whole sign-off run 58 on it.

Timing repair on the routed wires
---------------------------------

With the spares and decap in place, the route check read +0.441 ns of setup
and the first sign-off runs of the layout (runs 55 and 57) +0.006 ns, on the decoder's
table read into lane 0 (``u_cfg_decode/read_index[2]`` to
``g_lane[0].u_lane/u_context.carrier_table[71]``). That path runs about
1.3 mm from the decoder's band to lane 0's context control through a chain
of inverters, and the sign-off's extraction counts the slow corner's wire
capacitance 12% above nominal (its ``corners`` note: max and min RC are the
nominal capacitance times 1.12 and 0.88), where the flow's repair and the
route check read nominal wires. The same routed layout, extracted by the
flow and read with the capacitance scaled that way, gave +0.026 ns on the
same path, so the scaling accounts for 0.35 ns of the 0.44 ns between the
two readings and 0.08 ns remains.

The hook after detailed routing (``flow/route_eco.tcl``) therefore extracts
the routed wires, scales them to each corner, takes out the decap and fill,
sizes and buffers setup to a margin of 0.15 ns and hold to 0.05 ns, routes
the changed nets again inside an incremental global route, repairs their
antennas and places the decap and fill again. The margin covers the 0.08
ns that remains.

============================================ ==================== ====================
scaled extraction, both corners              before the repair     after the repair
============================================ ==================== ====================
worst setup (slow)                           +0.026 ns             +0.136 ns
worst hold (fast)                            +0.048 ns             +0.104 ns
cells new or resized                                               323
nets routed again                                                  630
router violations                                                  0
============================================ ==================== ====================

Figures against release 1.3
---------------------------

Release 1.3's figures come from its whole sign-off run 53 and its layout
record. Starting utilization stays release 1.3's 62.3%, since the netlist
and the outline are the same.

=================================== ======================= =======================
figure                              release 1.3 (run 53)    release 1.4 (run 58)
=================================== ======================= =======================
setup slack, slow corner            +0.212 ns               +0.060 ns
hold slack, fast corner             +0.081 ns               +0.079 ns
worst setup path                    not named in its record see below
worst hold path                     not named in its record see below
setup slack at placement            -0.608 ns               -0.585 ns
global-route overflow               59 tracks on its edges  77 tracks on 65 edges
placed utilization                  64.3%                   65.7% (64.3% without
                                                            the spares)
cells placed, fill and decap aside  152,510                 156,875 (151,675 without
                                                            the spares)
cell area                           2.471 mm2               2.531 mm2
wire length                         7.59 m                  7.62 m
power, typical corner, workload     169.5 mW                170.1 mW
static IR drop, VDD and VSS         0.19%, 0.11%            0.30%, 0.14%
decap                               none                    2.83 nF (typical)
router violations, kit DRC, LVS     0, clean, clean         0, clean, clean
=================================== ======================= =======================

SRAM clock leads
----------------

The route check reads each SRAM's clock lead on the registers' mean
arrival and the margins of its pins (all in ns; slow corner unless marked):

======================= ======= ========= ========== ========== ==========
SRAM                    lead    read data pins setup pins hold  pins hold
                                (slow)    (slow)     (slow)     (fast)
======================= ======= ========= ========== ========== ==========
lane 0 context          0.814   0.786     4.316      0.337      0.161
lane 0 moment           1.000   1.241     4.129      0.355      0.115
lane 1 context          0.916   1.173     3.767      0.307      0.123
lane 1 moment           0.966   1.512     3.931      0.320      0.132
report (``clk_hk``)     1.104   13.739    15.315     0.363      0.159
======================= ======= ========= ========== ========== ==========

Lane 0's context SRAM stands 0.19 ns short of the 1.0 ns lead that the
tree aims at: the tree was padded on placement estimates, on which the
registers' mean arrival read 2.345 ns, and the routed wires brought it down
to 2.212 ns while the SRAM's own arrival stayed. Its pins still keep 0.161
ns of hold at the fast corner, more than the other SRAMs.

Worst paths of run 58
---------------------

The worst setup path is the decoder's table read into lane 0 that the
repair above worked on, now with the second index bit:

=============== ============================================================
start           ``u_cfg_decode/read_index[0]$_DFF_PN0_`` (``clk_smp``)
end             ``g_lane[0].u_lane/u_context.carrier_table[68]$_DFFE_PN0P_``
                (data pin)
slack           +0.060 ns
corner, mode    slow (1.08 V, 125 C), functional
=============== ============================================================

The next two read +0.246 ns and +0.316 ns, both into lane 0's carrier table
from the other index bits. The worst hold path is a scan shift step
between two pass-through flops, which both modes' reports give alike:

=============== ============================================================
start           ``u_wb_pipe/wb_out[109]$_DFF_PN0_``
end             ``u_wb_pipe/wb_out[97]$_DFF_PN0_`` (scan data pin ``SCD``)
slack           +0.079 ns
corner, mode    fast (1.32 V, -40 C), functional and shift
=============== ============================================================

Of the 15 hold paths that the fast corner's report lists, every one below
+0.28 ns ends on a scan data pin; the first on another pin is the sample
reset into a pass-through flop's reset pin, at +0.281 ns.
