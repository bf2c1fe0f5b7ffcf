# Placed timing at the slow corner
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(LAYOUT_DB)
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

puts "Timing: functional mode, slow corner, placement parasitics, ideal clocks"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
