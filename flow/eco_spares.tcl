# Metal-only ECO on spare cells
set started [clock seconds]
proc step {text} {
    puts [format "ECO %4d s: %s" [expr {[clock seconds] - $::started}] $text]
}

read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FASTROUTE_TCL)
source $::env(ECO_EDITS)
set instance_count [llength [$block getInsts]]
step "read $instance_count instances from [file tail $::env(START_DB)], [llength $eco_spare_edits] edits"

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {"\\" ""} $name]] }
    if {$net eq "NULL"} { error "net $name is not in the design" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {"\\" ""} $name]] }
    if {$inst eq "NULL"} { error "instance $name is not in the design" }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the Metal2 that the routing session holds
# Nets with wire above the changed layers, and clock nets, stay fixed while the ECO routes, so a spare
# pin under their Metal2 can't be reached. The edit's own nets are rerouted and don't count.
set edit_nets [dict create]
foreach edit $eco_spare_edits {
    foreach name [lindex $edit 3] { dict set edit_nets [[find_net $name] getName] 1 }
    foreach sink [lindex $edit 4] {
        set net [[[find_inst [lindex $sink 0]] findITerm [lindex $sink 1]] getNet]
        dict set edit_nets [$net getName] 1
    }
}
set changed_layers {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend changed_layers $layer
    if {$layer eq $::env(ECO_TOP_LAYER)} { break }
}
set bin 5000
set held_metal2 [dict create]
set held_count 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $edit_nets [$net getName]]} { continue }
    set held [expr {[$net getSigType] eq "CLOCK"}]
    set metal2 {}
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers { if {$layer ni $changed_layers} { set held 1 } }
        if {"Metal2" in $layers} { lappend metal2 [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
    }
    if {!$held} { continue }
    incr held_count
    foreach box $metal2 {
        for {set column [expr {[lindex $box 0] / $bin}]} {$column <= [lindex $box 2] / $bin} {incr column} {
            dict lappend held_metal2 $column $box
        }
    }
}

# Reach a pin on a free Metal2 track over it
# A via on a track needs its Metal2 enclosure and the spacing clear of held Metal2.
proc reachable {iterm} {
    set box [$iterm getBBox]
    set pitch 480
    set keep 355
    for {set x [expr {(([$box xMin] + $pitch - 1) / $pitch) * $pitch}]} {$x <= [$box xMax]} {incr x $pitch} {
        set blocked 0
        foreach column [list [expr {($x - $keep) / $::bin}] [expr {($x + $keep) / $::bin}]] {
            if {![dict exists $::held_metal2 $column]} { continue }
            foreach shape [dict get $::held_metal2 $column] {
                lassign $shape x1 y1 x2 y2
                if {$x2 > $x - $keep && $x1 < $x + $keep && $y2 > [$box yMin] - $keep && $y1 < [$box yMax] + $keep} {
                    set blocked 1
                    break
                }
            }
            if {$blocked} { break }
        }
        if {!$blocked} { return 1 }
    }
    return 0
}

# Index the free spares of each cluster
# A spare is free while its output drives nothing and each signal input sits on a tie net.
set spare_masters [dict create]
set cluster_centre [dict create]
set spare_total 0
set unreachable 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_(c[0-9]+)_.+_[0-9]+$} [$inst getName] -> unit cluster]} { continue }
    incr spare_total
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { set free 0 }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
            && ($net eq "NULL" || ![string match *_low_* [$net getName]])} { set free 0 }
    }
    if {!$free} { continue }
    set shut 0
    foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [[$iterm getMTerm] getName] ne "CLK" && ![reachable $iterm]} { set shut 1 }
    }
    if {$shut} { incr unreachable; continue }
    set key "$unit $cluster"
    if {![dict exists $cluster_centre $key]} { dict set cluster_centre $key [centre $inst] }
    set master [[$inst getMaster] getName]
    set insts [expr {[dict exists $spare_masters $key $master] ? [dict get $spare_masters $key $master] : {}}]
    dict set spare_masters $key $master [linsert $insts end $inst]
}
step "$spare_total spares in [dict size $cluster_centre] clusters, $unreachable shut in by the Metal2 of $held_count held nets"

# Implementations of each function
# Each is a list of cells from one cluster: master, the pins that take inputs a and b or the other
# cell's output, and the output. A mux with one data input left on its tie serves as an AND gate.
# De Morgan forms take two cells and a spare inverter, and cost more.
set forms {
    and {
        {0 {{sg13g2_and2_1 {A a B b} X out}}}
        {0 {{sg13g2_mux2_1 {A1 a S b} X out}}}
        {30 {{sg13g2_nand2_1 {A a B b} Y mid} {sg13g2_inv_2 {A mid} Y out}}}
    }
    or {
        {0 {{sg13g2_or2_1 {A a B b} X out}}}
        {30 {{sg13g2_nor2_1 {A a B b} Y mid} {sg13g2_inv_2 {A mid} Y out}}}
    }
    and_not {
        {0 {{sg13g2_mux2_1 {A0 a S b} X out}}}
        {30 {{sg13g2_inv_2 {A a} Y mid} {sg13g2_nor2_1 {A mid B b} Y out}}}
    }
}

# Cost of a cluster: wire from each input net to the spare and from the spare to the sinks, in um
# An input net is reached at the nearest of its pins and wire shapes, so that the router extends its
# wire there and leaves the rest of it alone.
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] { lappend points [centre [$iterm getInst]] }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $::itr begin $wire
        while {[$::itr next $::shape]} {
            lappend points [list [expr {([$::shape xMin] + [$::shape xMax]) / 2}] [expr {([$::shape yMin] + [$::shape yMax]) / 2}]]
        }
    }
    return $points
}

proc nearest {x y points} {
    set best {}
    foreach point $points {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq {} || $distance < $best} { set best $distance }
    }
    return $best
}

set candidates [dict create]
foreach edit $eco_spare_edits {
    lassign $edit name unit function inputs sinks
    set groups [lmap net_name $inputs { net_points [find_net $net_name] }]
    foreach sink $sinks { lappend groups [list [centre [find_inst [lindex $sink 0]]]] }
    set list {}
    dict for {key masters} $spare_masters {
        if {[lindex $key 0] ne $unit} { continue }
        lassign [dict get $cluster_centre $key] x y
        set wire 0
        foreach points $groups { set wire [expr {$wire + [nearest $x $y $points]}] }
        set wire [expr {double($wire) / $::dbu}]
        foreach form [dict get $forms $function] {
            lassign $form penalty cells
            lappend list [list [expr {$wire + $penalty}] $key $cells]
        }
    }
    dict set candidates $name [lsort -real -index 0 $list]
}

# Assign spares, nearest first over all edits
proc available {key cells} {
    set need [dict create]
    foreach cell $cells { dict incr need [lindex $cell 0] }
    dict for {master count} $need {
        if {![dict exists $::spare_masters $key $master]} { return 0 }
        if {[llength [dict get $::spare_masters $key $master]] < $count} { return 0 }
    }
    return 1
}

set edits_by_name [dict create]
foreach edit $eco_spare_edits { dict set edits_by_name [lindex $edit 0] $edit }
set pending [dict keys $edits_by_name]
set choices [dict create]
while {[llength $pending]} {
    set best {}
    foreach name $pending {
        foreach candidate [dict get $candidates $name] {
            lassign $candidate cost key cells
            if {[available $key $cells]} {
                if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $name $key $cells] }
                break
            }
        }
    }
    if {$best eq {}} { error "no spares are left for [llength $pending] edits: $pending" }
    lassign $best cost name key cells
    set taken {}
    foreach cell $cells {
        set master [lindex $cell 0]
        set insts [dict get $spare_masters $key $master]
        lappend taken [lindex $insts 0]
        dict set spare_masters $key $master [lrange $insts 1 end]
    }
    dict set choices $name [list $cost $key $cells $taken]
    set pending [lsearch -all -inline -not -exact $pending $name]
}

# Connect the spares
# Inputs come off their tie nets, the output drives a new net, and the sinks move onto it. The spares
# stay dont_touch once connected.
set touched [dict create]
set used {}
set report [open $::env(ECO_REPORTS)/spares_used.txt w]
puts $report "# edit unit function cluster cost_um cells"
foreach name [lsort [dict keys $choices]] {
    lassign [dict get $edits_by_name $name] - unit function inputs sinks
    lassign [dict get $choices $name] cost key cells taken
    set source [find_net [lindex $inputs 0]]
    set nets [dict create a $source b [find_net [lindex $inputs 1]]]
    if {[llength $cells] > 1} { dict set nets mid [odb::dbNet_create $block "eco_${name}_mid"] }

    # Put the gate at the driver where it takes every load, so the loads keep their wire
    set sink_iterms [lmap sink $sinks { [find_inst [lindex $sink 0]] findITerm [lindex $sink 1] }]
    set loads [lmap iterm [$source getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set at_driver [expr {[llength $loads] == [llength $sink_iterms]}]
    foreach iterm $loads { if {$iterm ni $sink_iterms} { set at_driver 0 } }
    if {$at_driver} {
        set driver [lindex [lmap iterm [$source getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        dict set nets a [odb::dbNet_create $block "eco_${name}_in"]
        $driver disconnect
        $driver connect [dict get $nets a]
        dict set nets out $source
        set sinks {}
    } else {
        dict set nets out [odb::dbNet_create $block "eco_${name}"]
    }
    foreach cell $cells inst $taken {
        lassign $cell master pins output role
        $inst setDoNotTouch 0
        foreach {pin role_in} $pins {
            set iterm [$inst findITerm $pin]
            set tie [$iterm getNet]
            $iterm disconnect
            dict set touched [$tie getName] $tie
            $iterm connect [dict get $nets $role_in]
        }
        [$inst findITerm $output] connect [dict get $nets $role]
        $inst setDoNotTouch 1
        lappend used [list $unit $master [$inst getName]]
    }
    foreach sink $sinks {
        set iterm [[find_inst [lindex $sink 0]] findITerm [lindex $sink 1]]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect [dict get $nets out]
        dict set touched [$old getName] $old
    }
    dict for {role net} $nets { dict set touched [$net getName] $net }
    puts $report [format "%s %s %s %s %.1f %s" $name $unit $function [lindex $key 1] $cost \
        [join [lmap inst $taken {$inst getName}] ","]]
}
close $report

# Drop tie nets that feed nothing now
set dropped 0
dict for {name net} $touched {
    if {![string match *_low_* $name]} { continue }
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr dropped
    }
}
step "[llength $used] spares connected for [dict size $choices] edits, [dict size $touched] nets touched, $dropped tie nets dropped"

# Write the spares used by unit and master
set summary [dict create]
foreach entry $used { dict incr summary "[lindex $entry 0] [lindex $entry 1]" }
set out [open $::env(ECO_REPORTS)/spares_by_unit.txt w]
dict for {key count} $summary { puts $out "$key $count" }
close $out
set out [open $::env(ECO_REPORTS)/nets_touched.txt w]
foreach name [lsort [dict keys $touched]] { puts $out $name }
close $out

write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
step "wrote [file tail $::env(ECO_DB)] and [file tail $::env(ECO_DEF)], [llength [$block getInsts]] instances against $instance_count"
