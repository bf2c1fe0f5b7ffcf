# Hand-off views of one corner
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(LAYOUT_DB)

# Read the constraints without the board's driver
# The timing model would count that driver into every arc, which hides hold misses at the parent.
# Each corner writes its own copy, so that the two sessions can run side by side.
set source [open $::env(FUNC_SDC)]
set lines [split [read $source] \n]
close $source
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set views_sdc [file join $view_dir esno_views_$corner.sdc]
set target [open $views_sdc w]
puts $target [join $lines \n]
close $target
set ::clock_tree_built 1
read_sdc $views_sdc

# Scale the wire capacitance to the corner
# The flow extracts at nominal. The copy changes only the SPEF's capacitance unit, so that every
# capacitance is read times VIEW_CAP_SCALE.
set spef [file join $view_dir esno_${corner}_scaled.spef]
set source [open $::env(LAYOUT_SPEF)]
set target [open $spef w]
set scaled 0
while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        puts $target "*C_UNIT $::env(VIEW_CAP_SCALE) PF"
        set scaled 1
        break
    }
    puts $target $line
    if {[string match "\*NAME_MAP*" $line]} break
}
if {!$scaled} {
    error "$::env(LAYOUT_SPEF) states no capacitance unit of 1 PF ahead of its name map"
}
fcopy $source $target
close $source
close $target
read_spef $spef
set_propagated_clock [all_clocks]

# Write a view with a fixed first line in place of the writer's stamp
# The first line then names the project's generator and is the same in every build.
proc write_with_header {path header} {
    set source [open $path.raw]
    set lines [split [read -nonewline $source] \n]
    close $source
    if {[string match "*generated-by*" [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set target [open $path.tmp w]
    puts $target $header
    puts $target [join $lines \n]
    close $target
    file delete $path.raw
    file rename -force $path.tmp $path
}

# Write the timing model
# Source latency is set to 0, because the model carries the tree's own latency.
set_clock_latency -source 0 [all_clocks]
set lib_file [file join $view_dir esno_$corner.lib]
write_timing_model -library_name esno_$corner -cell_name esno $lib_file.raw
write_with_header $lib_file "/* esno timing model at the $corner corner, written by flow/views.tcl (make views) from the routed layout and its extracted parasitics */"

# Write the abstract once
# Every layer from Metal1 to TopMetal1 is blocked over the whole outline and TopMetal2 is left free.
if {$corner eq "slow"} {
    set lef_file [file join $view_dir esno.lef]
    write_abstract_lef -bloat_occupied_layers $lef_file.raw
    write_with_header $lef_file "# esno abstract, written by flow/views.tcl (make views) from the routed layout"
}

# Record the mean register clock arrival with the board's driver
# The port budgets count from it, so a parent that times the Liberty view adds it to each input delay and
# takes it from each output delay. The SPEF is read again, because the timer keeps the old port loads
# until it is.
foreach line $drivers {
    eval $line
}
read_spef $spef
set arrival_file [file join $view_dir esno_${corner}_clocks.tcl]
set target [open $arrival_file w]
puts $target "# Mean register clock arrival of esno at the $corner corner, written by flow/views.tcl (make views)"
foreach clock {clk_smp clk_hk} {
    set arrival [mean_clock_arrival $clock]
    if {$arrival <= 0.0} {
        error "no clock arrival measured for $clock"
    }
    puts $target [format "set clock_arrival(%s) %.4f" $clock $arrival]
}
close $target
file delete $spef
