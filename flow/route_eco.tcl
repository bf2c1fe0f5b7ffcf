# Timing repair on the routed design
# Repair before routing works on estimates, and the sign-off's extraction counts the slow corner's wire
# capacitance 12% above nominal (0.88 at the fast corner). On long nets that left the sign-off up to
# 0.4 ns below the flow's own reading: the decoder's table read into lane 0 read +0.44 ns in the route
# check and +0.026 ns on the same extraction scaled to the corners (run record "Layout of release
# 1.4"). This hook extracts the routed wires, scales them as the sign-off does, sizes and buffers what
# falls short of the margin, and routes only the nets that changed.
set platform $::env(PLATFORM_DIR)
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef

# Cut resistances of the technology LEF
# The platform's RC setting for the estimates writes a tenth of the LEF's via resistance (2 ohm for
# 20) into the database, and the extractor takes its via resistance from there. Extracted that way, a
# 490 um net from lane 0 to the estimator read 1,328 ohm where the sign-off read 2,826, and 0.86 ns of
# slew where the sign-off read 1.34 ns.
proc lef_cut_resistances {lef} {
    set resistances [dict create]
    set layer ""
    set cut 0
    set source [open $lef]
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} { set cut 0 }
        if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
        if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} { dict set resistances $layer $ohms }
    }
    close $source
    if {[dict size $resistances] == 0} { error "Route ECO: no cut resistance in $lef" }
    return $resistances
}
set ::route_eco_cuts [lef_cut_resistances $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]

# Read the routed wires at each corner's scaling
proc read_scaled_wires {spef} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::route_eco_cuts { [$tech findLayer $layer] setResistance $ohms }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set source [open $spef]
        set target [open $spef.$corner w]
        set scaled 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT 1 PF$} $line]} {
                puts $target "*C_UNIT $scale PF"
                set scaled 1
                break
            }
            puts $target $line
        }
        if {!$scaled} { error "$spef states no capacitance unit of 1 PF" }
        fcopy $source $target
        close $source
        close $target
        read_spef -corner $corner $spef.$corner
    }
}
proc slack_summary {label} {
    foreach side {max min} {
        with_output_to_variable text { report_worst_slack -$side -digits 3 }
        if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack($side)]} { error "Route ECO: unread slack '$text'" }
    }
    puts "Route ECO: $label, worst setup $slack(max) ns, worst hold $slack(min) ns"
}

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
read_scaled_wires $spef
slack_summary "routed"

# Size up the drivers near the slew limit
# A net that crosses an SRAM and its halo can take no buffer, and repair_design left one such driver
# (an sg13g2_inv_2 with 0.31 pF of wire past lane 1's moment SRAM) at 1.01 ns. Every inverter or buffer
# that drives a pin over 0.9 ns takes the size 8 of its function, or 16 where it has 8 already.
proc size_slew_drivers {} {
    set_max_transition 0.9 [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set_max_transition 1.0 [current_design]
    set sized 0
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set pin_object [get_pins -quiet $pin]
        if {$pin_object eq ""} { continue }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin_object] -filter "direction==output"]
        if {$driver eq ""} { continue }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^(sg13g2_(inv|buf))_(1|2|4|8)$} $master -> function kind size]} { continue }
        set stronger [expr {$size == 8 ? 16 : 8}]
        if {[catch {replace_cell $cell ${function}_$stronger} message]} {
            puts "Route ECO: [get_full_name $cell] keeps $master: $message"
            continue
        }
        incr sized
    }
    puts "Route ECO: $sized drivers sized up for slew"
    return $sized
}

# Repair, then route again every net on a new or changed cell
# The decap and fill come out for the repair and go back after the routing.
proc repair_round {label repairs} {
    set block [ord::get_db_block]
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

    global_route -start_incremental
    uplevel #0 $repairs
    detailed_placement
    check_placement

    # Drop the wires of every net on a new or changed cell
    set changed 0
    set rerouted [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} { continue }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set rerouted [$net getName] $net }
        }
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    puts "Route ECO: $label, $changed cells new or resized, [dict size $rerouted] nets to route again"

    # Route the changed nets and repair their antennas
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    set rounds 0
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_args
        incr rounds
    }

    # Place the decap and fill again
    source [file join $::route_eco_dir decap.tcl]
    read_scaled_wires $::route_eco_spef
    slack_summary "$label, repaired"
    with_output_to_variable text { report_check_types -max_slew -violators }
    puts "Route ECO: $label, [regexp -all {VIOLATED} $text] pins over their slew limit"
}

# Repair slew, setup and hold
# The margins cover what remains between this extraction and the sign-off's. Slew comes first, because
# nets that run past the SRAMs on the west edge, where no buffer can stand, left up to 87 pins over the
# 1.0 ns limit at the sign-off after the repair at global route had read them within it.
set ::route_eco_spef $spef
set ::route_eco_dir [file dirname [info script]]
repair_round "first round" {
    repair_design -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN) -cap_margin 10
    repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -sequence size,buffer -skip_last_gasp \
        -skip_placing_again
    repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -skip_placing_again
    size_slew_drivers
}

# Repair what the routed wires of each round leave near the slew limit
# The buffers of a round are timed on estimated wires until they are routed. Run 74's first round left
# 40 pins over the limit and its second, with sizing alone, one.
proc pins_over {limit} {
    set_max_transition $limit [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set_max_transition 1.0 [current_design]
    return [regexp -all {VIOLATED} $text]
}
for {set round 2} {$round <= 4 && [pins_over 0.95] > 0} {incr round} {
    repair_round "round $round" {
        repair_design -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN) -cap_margin 10
        size_slew_drivers
    }
}
puts "Route ECO: [pins_over 1.0] pins over the 1.0 ns slew limit after the last round"
