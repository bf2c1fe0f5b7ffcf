# Hand-off views of one corner
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(LAYOUT_DB)

# Read the constraints without the board's driver
# The timing model would count that driver into every arc, which hides hold misses at the parent.
set source [open $::env(FUNC_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set views_sdc [file join $::env(VIEW_DIR) esno_views.sdc]
set target [open $views_sdc w]
puts $target [join $lines \n]
close $target
set ::clock_tree_built 1
read_sdc $views_sdc
read_spef $::env(LAYOUT_SPEF)
set_propagated_clock [all_clocks]

# Write the timing model, and the abstract once
# Source latency is set to 0, because the model carries the tree's own latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_DIR)/esno_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/esno.lef
}
