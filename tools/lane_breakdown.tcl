# Synthesis of one lane by unit
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set_thread_count $::env(THREADS)

# Read the technology, cells and SRAM
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_LIB)
flow_source $platform/setRC.tcl

# Bar the same cells as the block's synthesis
set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the lane's units apart
set_keep_hierarchy $::env(BREAKDOWN_UNITS)

# Read the lane alone at the block's lane count
read_rtl -arrays bits -top lane -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
create_clock -name clk_smp -period 6.666 [get_ports clk]
set_clock_uncertainty -setup 0.45 [get_clocks clk_smp]

# Build as the block's synthesis does, then count
synthesize -effort high
report_results
report_cell_usage
write_netlist $::env(SYNTH_NETLIST)
