# Routing of a metal-only ECO
set started [clock seconds]
proc step {text} {
    puts [format "ECO route %4d s: %s" [expr {[clock seconds] - $::started}] $text]
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM).lef
read_def $::env(ECO_PRUNED_DEF)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

# Read the pins that the edit connects, by net
set added [dict create]
set in [open $::env(ECO_ADDED)]
foreach line [split [string trim [read $in]] "\n"] {
    lassign $line net_name inst_name pin
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} { error "pin $inst_name/$pin of $net_name is not in the layout" }
    dict lappend added [$net getName] [$inst findITerm $pin]
}
close $in

# Hold the nets that reach above the changed layers
# A held net keeps its wire as fixed special wiring. Clocks are held too. Nets that take new pins,
# and nets wired on the changed layers alone, stay free, so that the router can move them aside there.
set changed_layers {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend changed_layers $layer
    if {$layer eq $::env(ECO_TOP_LAYER)} { break }
}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set free 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} { continue }
    if {[dict exists $added [$net getName]]} { incr free; continue }
    set high [expr {[$net getSigType] eq "CLOCK"}]
    $itr begin $wire
    while {!$high && [$itr next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $changed_layers} { set high 1 }
    }
    if {!$high} { incr free; continue }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
set out [open $::env(ECO_REPORTS)/held_nets.txt w]
foreach net $held { puts $out [$net getName] }
close $out
step "[llength $held] nets held, $free left free"

# Keep the router off the held layers
# Blockages fill the free room above the changed layers around the new pins, and each net that
# takes new pins is marked for routing by connecting those pins again.
source $::env(ECO_BLOCKAGES)
set tech [ord::get_db_tech]
set obstructions {}
foreach blockage $eco_blockages {
    lassign $blockage layer x1 y1 x2 y2
    set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
    set width [[$tech findLayer $layer] getWidth]
    if {$width > 0} { $obstruction setEffectiveWidth $width }
    lappend obstructions $obstruction
}
global_route -start_incremental
dict for {name iterms} $added {
    set net [$block findNet $name]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental
step "[llength $obstructions] blockages, [dict size $added] nets to route"

set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -verbose 1
step "routed"
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }

# Give the held nets back their pins, without wire
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)
step "wrote [file tail $::env(ECO_ROUTED_DEF)]"
