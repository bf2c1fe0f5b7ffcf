# Hold of the input ports at the fast corner, with one corner or both loaded
set platform $::env(PLATFORM_DIR)
set corners $::env(PORT_HOLD_CORNERS)

# Read the corners as the session asks
define_corners {*}$corners
foreach corner $corners {
    set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner [dict get [list slow $::env(SRAM_SLOW_LIB) fast $::env(SRAM_FAST_LIB)] $corner]
}
read_db $::env(LAYOUT_DB)
source $platform/setRC.tcl

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    foreach corner $corners { read_spef -corner $corner $::env(LAYOUT_SPEF) }
} else {
    estimate_parasitics -placement
}

# Report the reference register and the worst input hold
puts "Port hold: corners $corners"
puts [format "Port hold: mean register arrival %.4f ns at the fast corner" [mean_clock_arrival clk_smp fast]]
foreach group {chan_* wb_in*} {
    set path [lindex [find_timing_paths -from [get_ports $group] -path_delay min -corner fast -group_path_count 1] 0]
    if {$path eq ""} { error "no hold path from $group" }
    puts [format "Port hold: %-8s worst fast hold %.4f ns into %s" $group [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
report_checks -from [get_ports chan_*] -path_delay min -corner fast -digits 4
