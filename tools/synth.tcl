# Synthesis of esno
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

# Bar cells that layout or test can't take
# Flops are limited to the Q-only reset flop, so that the scan swap has one twin for each size.
set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the text
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart for the count by module
set_keep_hierarchy {lane estimator cfg_decode result_fifo report wb_pipe}

# Read the design
read_rtl -arrays bits -top esno -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# Aim short of the clocks by the scan flops' extra setup
# Plain flops are swapped for scan flops after the floorplan, which adds about 0.2 ns of setup to
# every path at the slow corner, so synthesis keeps 0.25 ns more margin than the constraints.
set_clock_uncertainty -setup 0.45 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.85 [get_clocks clk_hk]

# Build at high effort, then report
# The default effort left the fitted interpolator and the NCO's multiplier at 64.2% starting utilization
# in the fixed outline. High effort takes 2.67 mm2 instead of 2.70 (63.5%) and also times better.
synthesize -effort high
report_results
report_cell_usage
write_netlist $::env(SYNTH_NETLIST)
