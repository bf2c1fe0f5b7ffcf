# Slew, capacitance and fanout after timing repair
# The flow repairs slew before timing at global route, and the buffers that timing repair adds can then
# drive long wires unchecked: one drove 370 um into the report unit and gave 1.023 ns of slew at the
# slow corner against the 1.0 ns limit. Repair once more on global-route parasitics, legalize the new
# cells, route only the nets that changed, and repair antennas on those.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
estimate_parasitics -global_routing
