# Arzamas-ESNO functional mode
source /opt/signoff/sdc.tcl

# Sample clock
create_clock -name clk_smp -period 6.666 [get_ports clk_smp]
set_clock_uncertainty -setup 0.2 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# Housekeeping clock
create_clock -name clk_hk -period 20.0 [get_ports clk_hk]
set_clock_uncertainty -setup 0.6 [get_clocks clk_hk]
set_clock_uncertainty -hold 0.05 [get_clocks clk_hk]

# Scan controls
# Hold scan_en and scan_mode low, so that only functional paths are timed. The layout flow sets
# SCAN_CONTROLS_FREE to leave them open, so that repair also sees the shift paths between scan flops.
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# Electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Channelizer lanes
set sample_clock [at_mean_arrival clk_smp]
set lane_inputs [get_ports {chan_valid[*] chan_data[*]}]
set_input_delay {*}$sample_clock -max 2.7 $lane_inputs
set_input_delay {*}$sample_clock -min 0.0 $lane_inputs

# Pass-through bus
set_input_delay {*}$sample_clock -max 3.3 [get_ports {wb_in[*]}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {wb_in[*]}]
set_output_delay {*}$sample_clock -max 3.0 [get_ports {wb_out[*]}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {wb_out[*]}]

# Report stream
set housekeeping_clock [at_mean_arrival clk_hk]
set_input_delay {*}$housekeeping_clock -max 8.0 [get_ports rpt_ready]
set_input_delay {*}$housekeeping_clock -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$housekeeping_clock -max 8.0 [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$housekeeping_clock -min 0.0 [get_ports {rpt_data[*] rpt_valid}]

# Scan ports
# Chains 0 to 14 shift on clk_smp and chain 15 on clk_hk. The tester gets 2 ns each way.
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend chain_inputs [get_ports "scan_in\[$chain\]"]
    lappend chain_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$sample_clock -max 2.0 $chain_inputs
set_input_delay {*}$sample_clock -min 0.0 $chain_inputs
set_output_delay {*}$sample_clock -max 2.0 $chain_outputs
set_output_delay {*}$sample_clock -min 0.0 $chain_outputs
set_input_delay {*}$housekeeping_clock -max 2.0 [get_ports {scan_in[15]}]
set_input_delay {*}$housekeeping_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$housekeeping_clock -max 2.0 [get_ports {scan_out[15]}]
set_output_delay {*}$housekeeping_clock -min 0.0 [get_ports {scan_out[15]}]

# Asynchronous resets
# Each reset asserts at once in its own domain and is released through the reset synchronizer that
# its port drives. Each port also drives the first stage of a level synchronizer in the other clock
# domain, which flushes that domain's side of the result FIFO on its own clock. Bound each port to
# one sample period at those reset and data pins and drop hold, because the port has no clock. The
# release from each reset synchronizer onwards is timed as recovery and removal.
set reset_ports [get_ports {rst_smp_n rst_hk_n}]
set reset_synchronizers [get_pins {u_*reset*.u_sync.*/RESET_B u_*_reset_in_*.meta*/D}]
set_max_delay 6.666 -ignore_clock_latency -from $reset_ports -to $reset_synchronizers
set_false_path -hold -from $reset_ports -to $reset_synchronizers

# Clock domain crossings
# The first stage of each of the result FIFO's pointer synchronizers samples a Gray pointer bit of
# the other clock. Bound each such path to one sample period, which keeps the skew between
# pointer bits under one cycle of either clock, and drop hold.
set synchronizer_inputs [get_pins -hierarchical {*g_sync*.meta*/D}]
set_max_delay 6.666 -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# The result FIFO's entries are written on clk_smp and read on clk_hk only after the write pointer has
# passed its synchronizer, so an entry is stable for two clk_hk cycles before it is read. Bound the
# read paths to one sample period and drop hold.
set fifo_entries [get_cells -hierarchical {*g_entry*.held*}]
set_max_delay 6.666 -ignore_clock_latency -from $fifo_entries -to [get_clocks clk_hk]
set_false_path -hold -from $fifo_entries -to [get_clocks clk_hk]
