# Arzamas-ESNO, flat hard block: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Sample clock, 150 MHz
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

# Housekeeping clock, 50 MHz, asynchronous to the sample clock
[[timing.clock]]
name = "clk_hk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift, 25 MHz on both clocks
[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_hk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Channelizer lanes, north edge
[[timing.port]]
name = "chan_*"
modes = ["func"]
input_ns = [0.0, 2.7]

# Wideband pass-through bus, west to east
[[timing.port]]
name = "wb_in*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "wb_out*"
modes = ["func"]
output_ns = [0.0, 3.0]

# Report stream, south edge
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Sustained throughput of each lane through carrier switches
[[goal]]
figure = "bench_lane_msps"
min = 150.0

# Outline fixed at RTL freeze: a 2:1 rectangle at 62% starting utilization of the frozen
# netlist's cells (flops counted as scan flops) and SRAMs, 1,549.28 um by 3,096.92 um
[[goal]]
figure = "die_area_um2"
max = 4800000
