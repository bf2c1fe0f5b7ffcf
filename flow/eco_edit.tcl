# ECO netlist edits on an open database
# The edit file that scripts/eco_cones.py writes calls these procedures in this order: eco_begin,
# eco_add_register, eco_add_cell, eco_connect_d, eco_remove_register, eco_sweep and eco_end.
# Nothing here places or routes. ::eco_new_insts lists the instances to place and
# ::eco_touched_nets every surviving net whose pins changed.

proc eco_fail {message} {
    error "ECO edit: $message"
}

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_touched [$net getName] 1
    }
}

# Repeaters that the repair steps put on a net: buffers, delay cells and inverter pairs
proc eco_is_repeater {inst} {
    return [regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]]
}

proc eco_is_scan_flop {inst} {
    return [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
}

proc eco_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Find the next element of a scan chain from a net
# The chain may pass through repair buffers and inverter pairs. Returns the SCD pin of the next flop, or the scan output
# port at the end of the chain.
proc eco_scan_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend found [list port $bterm] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[eco_is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $iterm]
            } elseif {[eco_is_repeater $inst]} {
                set output [eco_output_iterm $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    if {[llength $found] != 1} {
        eco_fail "[llength $found] scan successors of net [$net getName]"
    }
    return [lindex $found 0]
}

# Walk every chain from its scan input and return the flops of each
proc eco_scan_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        while 1 {
            lassign [eco_scan_next $net] kind object
            if {$kind eq "port"} { break }
            set flop [$object getInst]
            lappend flops [$flop getName]
            if {[llength $flops] > 100000} { eco_fail "scan chain $chain does not end" }
            set net [[$flop findITerm Q] getNet]
            if {$net eq "NULL"} { eco_fail "scan flop [$flop getName] drives no net" }
        }
        lappend chains $flops
    }
    return $chains
}

proc eco_begin {} {
    set ::eco_block [ord::get_db_block]
    set ::eco_new_insts {}
    set ::eco_touched_nets {}
    set ::eco_touched [dict create]
    set ::eco_added [dict create]
    set ::eco_removed [dict create]
    set ::eco_tie_count 0

    # Map each scan flop to its chain
    set ::eco_chain_of [dict create]
    set ::eco_chain_lengths {}
    set chain 0
    foreach flops [eco_scan_chains] {
        foreach flop $flops { dict set ::eco_chain_of $flop $chain }
        lappend ::eco_chain_lengths [llength $flops]
        incr chain
    }
    set ::eco_chain_delta [lrepeat [llength $::eco_chain_lengths] 0]
    puts "ECO edit: [dict size $::eco_chain_of] flops on [llength $::eco_chain_lengths] scan chains before the edit"
}

proc eco_count {table master} {
    dict incr ::$table $master
}

proc eco_find_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} { eco_fail "no instance $name" }
    return $inst
}

proc eco_create_inst {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { eco_fail "no master $master_name" }
    if {[$::eco_block findInst $name] ne "NULL"} { eco_fail "instance $name exists already" }
    set inst [odb::dbInst_create $::eco_block $master $name]
    lappend ::eco_new_insts $name
    eco_count eco_added $master_name
    return $inst
}

proc eco_new_net {name} {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::eco_block $name]
    }
    return $net
}

# Resolve a net reference of the edit file
# {new NAME} is a net of the edit, {pin INST PIN} the net on a pin of the database, {port NAME} a
# top-level input and {tie 0|1} the output of a new tie cell.
proc eco_net {reference} {
    lassign $reference kind first second
    switch -- $kind {
        new { return [eco_new_net $first] }
        pin {
            set iterm [[eco_find_inst $first] findITerm $second]
            if {$iterm eq "NULL"} { eco_fail "no pin $second on $first" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [eco_new_net "${first}_$second"]
                $iterm connect $net
                eco_touch $net
            }
            return $net
        }
        port {
            set bterm [$::eco_block findBTerm $first]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { eco_fail "no net on port $first" }
            return [$bterm getNet]
        }
        tie {
            incr ::eco_tie_count
            set master [expr {$first ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin [expr {$first ? "L_HI" : "L_LO"}]
            set inst [eco_create_inst "eco_tie$::eco_tie_count" $master]
            set net [eco_new_net "eco_tie_net$::eco_tie_count"]
            [$inst findITerm $pin] connect $net
            eco_touch $net
            return $net
        }
    }
    eco_fail "unknown net reference $reference"
}

proc eco_connect {iterm net} {
    eco_touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    eco_touch $net
}

# Add a register as the scan twin of its synthesized cell
# It takes the neighbour's clock leaf, reset and scan enable nets, and goes into the neighbour's
# scan chain just before it.
proc eco_add_register {name master neighbour_name q_net} {
    if {![regsub {^sg13g2_dfrbpq_} $master sg13g2_sdfrbpq_ scan_master]} {
        eco_fail "register $name is a $master, which has no scan twin"
    }
    set neighbour [eco_find_inst $neighbour_name]
    set neighbour_name [$neighbour getName]
    if {![dict exists $::eco_chain_of $neighbour_name]} { eco_fail "$neighbour_name is on no scan chain" }
    set flop [eco_create_inst $name $scan_master]
    foreach pin {CLK RESET_B SCE SCD} {
        set net [[$neighbour findITerm $pin] getNet]
        if {$net eq "NULL"} { eco_fail "$pin of $neighbour_name is unconnected" }
        eco_connect [$flop findITerm $pin] $net
    }
    set q [eco_new_net $q_net]
    eco_connect [$flop findITerm Q] $q
    eco_connect [$neighbour findITerm SCD] $q

    set chain [dict get $::eco_chain_of $neighbour_name]
    dict set ::eco_chain_of [$flop getName] $chain
    lset ::eco_chain_delta $chain [expr {[lindex $::eco_chain_delta $chain] + 1}]
}

proc eco_add_cell {name master output_pin output_net connections} {
    set inst [eco_create_inst $name $master]
    eco_connect [$inst findITerm $output_pin] [eco_new_net $output_net]
    foreach {pin reference} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { eco_fail "$master has no pin $pin" }
        eco_connect $iterm [eco_net $reference]
    }
}

proc eco_connect_d {name reference} {
    set d [[eco_find_inst $name] findITerm D]
    eco_connect $d [eco_net $reference]
}

# Remove a register and bridge its scan chain
proc eco_remove_register {name} {
    set flop [eco_find_inst $name]
    set name [$flop getName]
    if {![dict exists $::eco_chain_of $name]} { eco_fail "$name is on no scan chain" }
    set previous [[$flop findITerm SCD] getNet]
    set q [[$flop findITerm Q] getNet]
    lassign [eco_scan_next $q] kind next
    if {$kind eq "port"} {
        eco_touch [$next getNet]
        $next connect $previous
        eco_touch $previous
    } else {
        eco_connect $next $previous
    }

    set chain [dict get $::eco_chain_of $name]
    lset ::eco_chain_delta $chain [expr {[lindex $::eco_chain_delta $chain] - 1}]
    dict unset ::eco_chain_of $name
    eco_destroy $flop
}

proc eco_destroy {inst} {
    foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
    eco_count eco_removed [[$inst getMaster] getName]
    set index [lsearch -exact $::eco_new_insts [$inst getName]]
    if {$index >= 0} { set ::eco_new_insts [lreplace $::eco_new_insts $index $index] }
    odb::dbInst_destroy $inst
}

proc eco_is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# Remove every cell that is left driving nothing, until none is
# Antenna diodes on a dead net go with its driver. Registers, clock gates and macros are never swept.
proc eco_sweep {} {
    set nets [dict keys $::eco_touched]
    while {[llength $nets] > 0} {
        set nets [lassign $nets name]
        set net [$::eco_block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
        set driver NULL
        set loads 0
        set diodes {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[eco_is_diode $inst]} {
                lappend diodes $inst
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL" && [llength $diodes] == 0} { continue }
        if {$driver ne "NULL"} {
            set master [[$driver getMaster] getName]
            if {[$driver isBlock] || [regexp {^sg13g2_(s?df|slgcp|dl[hl])} $master]} { continue }
            if {[llength [$driver getITerms]] > 0} {
                foreach iterm [$driver getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
                }
            }
            eco_destroy $driver
        }
        foreach diode $diodes { eco_destroy $diode }
        set net [$::eco_block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# Check the edit and leave the lists for the layout
proc eco_end {} {
    set undriven {}
    set ::eco_touched_nets {}
    foreach name [lsort [dict keys $::eco_touched]] {
        set net [$::eco_block findNet $name]
        if {$net eq "NULL"} { continue }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        lappend ::eco_touched_nets $name
        if {[$net getSigType] in {POWER GROUND}} { continue }
        set drivers [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { incr drivers }
        }
        if {$drivers != 1} { lappend undriven "$name ($drivers drivers)" }
    }
    if {[llength $undriven] > 0} {
        eco_fail "[llength $undriven] nets without exactly one driver: [lrange $undriven 0 9]"
    }

    # Walk the chains again against the lengths before the edit and the changes
    set chain 0
    foreach flops [eco_scan_chains] {
        set expected [expr {[lindex $::eco_chain_lengths $chain] + [lindex $::eco_chain_delta $chain]}]
        if {[llength $flops] != $expected} {
            eco_fail "scan chain $chain holds [llength $flops] flops, expected $expected"
        }
        set change [lindex $::eco_chain_delta $chain]
        set note [expr {$change != 0 ? [format " (%+d)" $change] : ""}]
        puts [format "Scan chain %2d: %5d flops, ends at %s%s" $chain $expected [lindex $flops end] $note]
        incr chain
    }

    # Report the patch
    set added 0
    set removed 0
    dict for {master count} $::eco_added { incr added $count }
    dict for {master count} $::eco_removed { incr removed $count }
    puts "ECO edit: $added cells added, $removed removed, [llength $::eco_touched_nets] nets touched"
    foreach master [lsort -unique [concat [dict keys $::eco_added] [dict keys $::eco_removed]]] {
        set plus [expr {[dict exists $::eco_added $master] ? [dict get $::eco_added $master] : 0}]
        set minus [expr {[dict exists $::eco_removed $master] ? [dict get $::eco_removed $master] : 0}]
        puts [format "ECO edit:   %-22s +%-4d -%d" $master $plus $minus]
    }
}
