# Layout ECO
set platform $::env(PLATFORM_DIR)
set started [clock seconds]
proc step {text} {
    puts [format "ECO %4d s: %s" [expr {[clock seconds] - $::started}] $text]
}

# Read both corners and the routed base layout
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_SLOW_LIB)
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(SRAM_FAST_LIB)
read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(FASTROUTE_TCL)
step "read [llength [$block getInsts]] instances from [file tail $::env(START_DB)]"

# Take out the fill cells
remove_fillers
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# Apply the netlist edits inside an incremental routing session
global_route -start_incremental
source $::env(ECO_EDIT_SCRIPT)
source $::env(ECO_EDITS)
set new_insts {}
foreach name $::eco_new_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "new instance $name is not in the design" }
    lappend new_insts $inst
}

# Escape the brackets in new cell names
# Release 1.0's names keep the escaped brackets of the netlist that the database was read from. The
# SPEF writer escapes every bracket, so a name without them is not found when the parasitics are read back.
foreach inst $new_insts {
    set name [$inst getName]
    if {[string first "\\" $name] < 0 && [string first "\[" $name] >= 0} {
        $inst rename [string map {"[" "\\[" "]" "\\]"} $name]
    }
}
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
step "edits applied: [llength $new_insts] cells to place, [llength $::eco_touched_nets] nets touched"

# Place each new cell at the centre of the pins it connects
# A cell whose neighbours are all new waits for them, so chains of new cells grow from placed cells.
proc pin_centre {inst placed} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || ![dict exists $placed [$owner getName]]} { continue }
            set box [$owner getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst isPlaced]} { dict set placed [$inst getName] 1 }
}
set waiting $new_insts
while {[llength $waiting]} {
    set still {}
    foreach inst $waiting {
        set centre [pin_centre $inst $placed]
        if {$centre eq {}} { lappend still $inst; continue }
        set master [$inst getMaster]
        $inst setLocation [expr {round([lindex $centre 0] - [$master getWidth] / 2.0)}] \
            [expr {round([lindex $centre 1] - [$master getHeight] / 2.0)}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    if {[llength $still] == [llength $waiting]} {
        error "[llength $still] new cells connect to no placed cell: [lmap inst $still {$inst getName}]"
    }
    set waiting $still
}

# Lock every other cell
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
step "new cells legalized, [llength $locked] cells locked"

# Move new loads off full tie and clock leaf nets
# The cells' fanout limit binds tie cells and clock leaves too. A new register that its edit hung on
# a full leaf moves to the nearest leaf with room under the same clock gate, and the new loads of a
# full tie net get a tie cell of their own beside them.
set max_fanout $::env(MAX_FANOUT)
proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}
proc signal_iterm {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal]} { return $iterm }
    }
    return NULL
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set leaves_moved 0
foreach inst $new_insts {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [input_count [$clock getNet]] <= $max_fanout} { continue }
    set leaf [driver_of [$clock getNet]]
    set trunk [[signal_iterm $leaf Input] getNet]
    set best NULL
    foreach iterm [$trunk getITerms] {
        set sibling [$iterm getInst]
        if {![$iterm isInputSignal] || $sibling eq $leaf} { continue }
        set output [signal_iterm $sibling Output]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [input_count [$output getNet]] >= $max_fanout} { continue }
        if {$best eq "NULL" || [distance $sibling $inst] < [distance [driver_of $best] $inst]} { set best [$output getNet] }
    }
    if {$best eq "NULL"} { error "no clock leaf with room beside [[$clock getNet] getName] for [$inst getName]" }
    lappend ::eco_touched_nets [[$clock getNet] getName]
    $clock disconnect
    $clock connect $best
    incr leaves_moved
}
set ties_added 0
foreach name [lsort -unique $::eco_touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [input_count $net] <= $max_fanout} { continue }
    set tie [driver_of $net]
    if {$tie eq "NULL" || ![string match sg13g2_tie* [[$tie getMaster] getName]]} { continue }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]]} { lappend loads $iterm }
    }
    if {![llength $loads]} { continue }
    set copy [odb::dbInst_create $block [$tie getMaster] "[$tie getName]_eco"]
    set copy_net [odb::dbNet_create $block "[$net getName]_eco"]
    foreach iterm [$tie getITerms] {
        set supply [$iterm getNet]
        if {$supply ne "NULL" && [$iterm getSigType] in {POWER GROUND}} { [$copy findITerm [[$iterm getMTerm] getName]] connect $supply }
        if {[$iterm isOutputSignal]} { [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net }
    }
    set x 0
    set y 0
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $copy_net
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    $copy setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $copy setPlacementStatus PLACED
    lappend new_insts $copy
    dict set new_names [$copy getName] 1
    incr ties_added
}
step "$leaves_moved new registers moved to clock leaves with room, $ties_added tie cells added"

# Repair slew, load, fanout, setup and hold of the new logic alone
# The edit copies the cones as synthesis wrote them, unbuffered and at their first sizes. Every
# instance and net that the edit left alone is held by dont_touch, so that the repair can only size
# the new cells and buffer the nets that they drive or read. The setup margin covers the difference
# between these placement estimates and the sign-off's extraction.
set touched [dict create]
foreach name $::eco_touched_nets { dict set touched $name 1 }
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set touched [$net getName] 1 }
    }
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [$inst isDoNotTouch]} { continue }
    $inst setDoNotTouch 1
    lappend held $inst
}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isDoNotTouch]} { continue }
    $net setDoNotTouch 1
    lappend held $net
}
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_placing_again
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_placing_again
foreach object $held { $object setDoNotTouch 0 }

# Collect the new cells again
# The repair adds buffers and may take out new cells, so every cell that the base layout lacks counts.
set new_insts {}
set new_names [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new_insts $inst
        dict set new_names [$inst getName] 1
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "ECO placed %-60s %-20s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
step "new logic repaired and legalized, [llength $new_insts] new cells"

# Drop the wires of every net whose pins changed
set rerouted [dict create]
foreach name $::eco_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set rerouted $name $net }
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set rerouted [$net getName] $net }
    }
}
set destroyed 0
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
global_route -end_incremental
step "global routing updated, [dict size $rerouted] nets to reroute ($destroyed wires removed)"

# Route the changed nets
set route_args [list -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1]
detailed_route {*}$route_args
step "detailed routing done"

# Repair antennas on the rerouted nets with a margin
# The gates of a rerouted net are kept ANTENNA_MARGIN percent under the ratio limit, because the
# strict deck read release 1.0 and 1.1 at 199.3 of 200, and new wires should add nothing near the limit.
# Every other net is held by dont_touch meanwhile, so that the margin does not reach wires that the
# ECO left alone.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]] || [$net isDoNotTouch]} { continue }
    $net setDoNotTouch 1
    lappend held $net
}
set diode $::env(DIODE_CELL)
set diodes [repair_antennas $diode -ratio_margin $::env(ANTENNA_MARGIN) -spare_given]
foreach net $held { $net setDoNotTouch 0 }
step "antenna repair on [dict size $rerouted] nets with a $::env(ANTENNA_MARGIN)% margin added [llength $diodes] diodes"

# Route again over the repairs
detailed_route {*}$route_args
step "detailed routing after the antenna repair done"
set antenna_faults [check_antennas -report_file $::env(ECO_REPORTS)/antennas.log]
step "check_antennas: $antenna_faults violations"

# Fill the rows and join every supply pin
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
step "fill cells placed"

# Report timing at both corners on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_REPORTS)/eco.spef
read_spef $::env(ECO_REPORTS)/eco.spef
proc path_slack {args} {
    with_output_to_variable text { report_checks {*}$args -format end -group_path_count 1 -digits 3 }
    set worst "none"
    foreach {match slack state} [regexp -all -inline {(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text] {
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
set new_pins {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend new_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
foreach corner {slow fast} {
    puts [format "ECO timing %s: setup %s hold %s, through new cells setup %s hold %s" $corner \
        [path_slack -corner $corner -path_delay max] [path_slack -corner $corner -path_delay min] \
        [path_slack -corner $corner -path_delay max -through $new_pins] \
        [path_slack -corner $corner -path_delay min -through $new_pins]]
}
report_checks -path_delay max -through $new_pins -fields {slew cap fanout} -digits 3
report_checks -path_delay min -through $new_pins -fields {slew cap fanout} -digits 3

# List the cells added and removed and the nets rerouted
set added [open $::env(ECO_REPORTS)/cells_added.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_insts] {
    puts $added "[$inst getName] [[$inst getMaster] getName]"
}
close $added
set removed [open $::env(ECO_REPORTS)/cells_removed.txt w]
set removed_count 0
foreach name [lsort [dict keys $before]] {
    if {[$block findInst $name] eq "NULL"} {
        puts $removed "$name [dict get $before $name]"
        incr removed_count
    }
}
close $removed
set nets [open $::env(ECO_REPORTS)/nets_rerouted.txt w]
puts $nets [join [lsort [dict keys $rerouted]] \n]
close $nets
step "[llength $new_insts] cells added, $removed_count removed, [dict size $rerouted] nets rerouted"

# Write the layout for the final stage
write_db $::env(ECO_DB)
write_sdc -no_timestamp $::env(ECO_SDC)
step "wrote [file tail $::env(ECO_DB)]: [llength $new_insts] cells placed, [dict size $rerouted] nets rerouted"
