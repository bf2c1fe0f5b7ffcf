# Arzamas-ESNO layout settings
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_ROOT)/tools/tools.mk

# Design
export DESIGN_NAME = esno
export DESIGN_NICKNAME = esno
export PLATFORM = ihp-sg13g2
export LANES ?= 2
export NUM_CORES = $(THREADS)
export SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

# Synthesis
BUILD_DIR ?= $(PROJECT_ROOT)/build/esno
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/esno_func.sdc

# Leave scan_en and scan_mode free in the functional constraints, so that repair also sees the
# shift paths between scan flops. Sign-off holds them per mode.
export SCAN_CONTROLS_FREE = 1

# Libraries and corners
export CORNERS = slow fast
# The SRAM views are the build's copies with a readable output load limit.
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(BUILD_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(BUILD_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(BUILD_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# Floorplan
# Outline of release 1.3, a 2:1 die at 62% starting utilization of its synthesized netlist with a
# 10 um core margin (scripts/outline.py on the netlist of commit 999dfec: 2,308,790 um2 of cells with
# every flop as its scan twin and 465,903 um2 of SRAMs)
export DIE_AREA = 0 0 1510.88 3021.32
export CORE_AREA = 10 10 1500.88 3011.32
export CORRIDOR_HEIGHT = 120
# Band edges of release 1.3, from north to south the bottoms of lane 0, lane 1 and the corridor. Sized
# from cell area, the bands move with every netlist change, and the corridor with them carries the
# pass-through pins, which the released abstract fixes.
export BAND_BOTTOMS = 0 1942.92 1 876.96 corridor 756.00
export MACRO_PLACE_HALO = 40 40
# Pin order along the edges, kept from the released abstract
export RELEASED_ABSTRACT = $(PROJECT_ROOT)/views/1.2/esno.lef
export REMOVE_ABC_BUFFERS = 1
# Ports get their buffers after the clock tree (flow/cts.tcl), because the unit areas tile the core and
# the placer keeps cells of no area out of every area.
export DONT_BUFFER_PORTS = 1
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/utilization.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route_post.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.70
# Place globally by wire length and routes alone. The unit areas hold each unit in its area, and
# timing-driven placement puts its repair buffers, which join no area, in the rows left outside them:
# with those rows it read -1.6 ns at placement and 18% more wire, and with the buffers' netlist
# changes kept out it still read -2.0 ns, against -0.29 ns without timing weights (run record
# "Layout of release 1.3"). Repair after the clock tree closes the rest.
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place_post.tcl
export SCAN_CHAINS = 16

# First stage of every two-flop synchronizer, which no chain may end on
export SYNC_FIRST_STAGE = [.]meta\$$
export SKIP_REPORT_METRICS = 1

# Repair margins
# Hold is repaired to 0.1 ns at both corners, about twice the largest shortfall yet seen between the
# repair's target and the sign-off's reading (+0.047 ns on a chan_data input in release 1.1). The
# sign-off's worst fast-corner hold paths run register to register and along the scan chains (+0.074
# and +0.080 ns on the first layout of release 1.2), not into the SRAM data and mask pins (+0.134 ns).
# The margin costs about 1,000 hold buffers, 0.4% of the cell area.
# Slew is repaired 35% inside its limits: the SRAM data pins allow only 0.595 ns at the slow corner,
# and on the long scan nets the extracted slews came out up to 37% above the estimates that the
# repair saw (1.161 ns against the 1.0 ns limit with a 15% margin, sign-off run 15).
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 35
export CAP_MARGIN = 10

# Clock tree
# The cells' fanout limit of 8 binds the tree too. The SRAM clock pins leave the tree before it is
# built and are hung back SRAM_CLOCK_LEAD ns (slow corner) ahead of the registers' mean arrival.
export CTS_CLUSTER_SIZE = 8

# Keep the smallest buffer out of the tree. The builder took sg13g2_buf_1 for 28 branches, and one of
# them, loaded with 113 fF of routed wire, delayed lane 1's input registers by 0.7 ns at the slow corner
# and cost the path into the timing stage's interpolator 0.22 ns of setup.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Keep each leaf's sinks within 60 um. On a clock-gated branch of the report unit the builder put two
# registers 220 um from the other two of their leaf, and their clock pins saw 221 ps of slew at the
# typical corner, where the sign-off allows 150.
export CTS_CLUSTER_DIAMETER = 60
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_LEAD = 1.0
export FLOW_SDC = $(PROJECT_ROOT)/constraints/esno_func.sdc

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Timing repair on the routed wires, scaled to the sign-off's corners (flow/route_eco.tcl)
# The setup margin covers the 0.08 ns that the sign-off still read below this extraction on the
# decoder's table read into lane 0. The hold margin only catches what the setup repair takes.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_eco.tcl
export ROUTE_ECO_SETUP_MARGIN = 0.15
export ROUTE_ECO_HOLD_MARGIN = 0.05
export ROUTE_ECO_SLEW_MARGIN = 10

# Finishing
# Decap fills the rows ahead of detailed routing (flow/decap.tcl), so that the router sees its Metal1 and
# keeps clear of it. Release 1.3 kept decap out for a fault of rule M1.b that the kit's deck does not
# show on this layout with decap placed either way (run record "Decap of release 1.4"). Plain fill
# closes the gaps that no decap fits.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
