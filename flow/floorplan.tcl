# Bands, SRAMs and pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes $::env(LANES)
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set corridor $::env(CORRIDOR_HEIGHT)

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Sort cells and SRAMs into bands by hierarchy
# A name whose top level holds "lane" and a number belongs to that lane, wb_pipe to the corridor,
# and the rest to the shared band.
proc band_of {name} {
    set top [lindex [split $name /] 0]
    if {[regexp {lane\D*(\d+)} $top -> lane]} { return $lane }
    if {[string match *wb_pipe* $top]} { return corridor }
    return shared
}
set band_area [dict create shared 0.0 corridor 0.0]
for {set lane 0} {$lane < $lanes} {incr lane} { dict set band_area $lane 0.0 }
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set band [band_of [$inst getName]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set band_area $band [expr {[dict get $band_area $band] + $area}]
    if {[$master isBlock]} { dict lappend srams $band $inst }
}

# Size the bands from area at one density
# North to south: lane 0, lane 1, the corridor, lane 2 to LANES-1, the shared band. The corridor has a
# fixed height, and the others share the rest of the core in proportion to their area. The bands place
# the SRAMs, the corridor and the pins only. Placement keeps no cell in them, and UNIT_BANDS states
# where it puts each unit.
set order [list 0 1 corridor]
for {set lane 2} {$lane < $lanes} {incr lane} { lappend order $lane }
lappend order shared
set row_height 3.78

# Hold the corridor where CORRIDOR_BOTTOM puts it, if set
# The pass-through pins take the corridor's height, so a netlist of another size would move them. The
# bands above the corridor then share the core above it, and those below share the rest.
set corridor_bottom [expr {[info exists ::env(CORRIDOR_BOTTOM)] ? $::env(CORRIDOR_BOTTOM) : ""}]
proc size_bands {bands top bottom} {
    global band_area band_top band_bottom core_bottom row_height
    set sized_area 0.0
    foreach band $bands { set sized_area [expr {$sized_area + [dict get $band_area $band]}] }
    set span [expr {$top - $bottom}]
    foreach band $bands {
        set height [expr {$span * [dict get $band_area $band] / $sized_area}]
        set next [expr {$core_bottom + round(($top - $height - $core_bottom) / $row_height) * $row_height}]
        if {$band eq [lindex $bands end]} { set next $bottom }
        dict set band_top $band $top
        dict set band_bottom $band $next
        set top $next
    }
}
if {$corridor_bottom ne ""} {
    set corridor_top [expr {$corridor_bottom + $corridor}]
    set corridor_top [expr {$core_bottom + round(($corridor_top - $core_bottom) / $row_height) * $row_height}]
    dict set band_top corridor $corridor_top
    dict set band_bottom corridor $corridor_bottom
    size_bands [lrange $order 0 [expr {[lsearch $order corridor] - 1}]] $core_top $corridor_top
    size_bands [lrange $order [expr {[lsearch $order corridor] + 1}] end] $corridor_bottom $core_bottom
} else {
    set sized_area 0.0
    foreach band $order {
        if {$band ne "corridor"} { set sized_area [expr {$sized_area + [dict get $band_area $band]}] }
    }
    set top $core_top
    foreach band $order {
        if {$band eq "corridor"} {
            set height $corridor
        } else {
            set height [expr {($core_top - $core_bottom - $corridor) * [dict get $band_area $band] / $sized_area}]
        }
        set bottom [expr {$core_bottom + round(($top - $height - $core_bottom) / $row_height) * $row_height}]
        if {$band eq "shared"} { set bottom $core_bottom }
        dict set band_top $band $top
        dict set band_bottom $band $bottom
        set top $bottom
    }
}
foreach band $order {
    set top [dict get $band_top $band]
    set bottom [dict get $band_bottom $band]
    puts [format "Band %-8s y %8.2f to %8.2f (%6.1f um), %9.0f um2" $band $bottom $top [expr {$top - $bottom}] \
        [dict get $band_area $band]]
}

# Place each lane's SRAMs at the west edge
# The context SRAM stands at the top of the band (R0, pins down) and the moment SRAM at its bottom (MX,
# pins up), so both face the bank and buffer logic between them. Where two lane bands meet, each SRAM
# keeps half a halo from the boundary, which leaves a routing channel of one halo.
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach inst [dict get $srams $lane] {
        set name [$inst getName]
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        if {[regexp -nocase {context|ctx} $name]} {
            set y [expr {[dict get $band_top $lane] - $height}]
            if {$lane > 0 && $lane != 2} { set y [expr {$y - $halo / 2.0}] }
            set orientation R0
        } elseif {[regexp -nocase {moment|mom} $name]} {
            set y [dict get $band_bottom $lane]
            if {$lane != 1 && $lane != $lanes - 1} { set y [expr {$y + $halo / 2.0}] }
            set orientation MX
        } else {
            error "SRAM $name of lane $lane is neither the context nor the moment SRAM"
        }
        place_macro -macro_name $name -location [list $core_left $y] -orientation $orientation -exact
        puts "SRAM $name at ($core_left, $y) $orientation"
    }
}

# Place the report SRAM near the south edge
# It faces down (R0) onto the report unit, which sits between it and the report pins. Two halos
# below it leave one halo of rows for that logic.
foreach inst [dict get $srams shared] {
    set y [expr {$core_bottom + 2 * $halo}]
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation R0 -exact
    puts "SRAM [$inst getName] at ($core_left, $y) R0"
}

# Keep cells a halo away from every SRAM
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set halo_dbu [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
# Each edge gets its pins at chosen places, snapped to the layer's tracks. A place that is taken moves
# to the next free track, two tracks on.
set ::pin_tracks [dict create]
set ::die_size [list $die_width $die_height]
proc place_on_edge {edge layer name coordinate} {
    lassign $::die_size die_width die_height
    set pitch [expr {$edge in {north south} ? 0.48 : 0.42}]
    set track [expr {round($coordinate / $pitch)}]
    while {[dict exists $::pin_tracks $edge,$layer,$track] || [dict exists $::pin_tracks $edge,$layer,[expr {$track - 1}]]} {
        incr track 2
    }
    dict set ::pin_tracks $edge,$layer,$track 1
    set at [expr {$track * $pitch}]
    switch $edge {
        north { set location [list $at $die_height] }
        south { set location [list $at 0] }
        west { set location [list 0 $at] }
        east { set location [list $die_width $at] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Sample clock and reset at the middle of the north edge
set middle [expr {$die_width / 2.0}]
place_on_edge north Metal4 clk_smp $middle
place_on_edge north Metal4 rst_smp_n [expr {$middle - 10.0}]

# Lane inputs over the datapath, east of the SRAMs
# Lane 0 is the westmost group, so that the lanes further south run down the east side without
# crossing the others.
set sram_width [expr {double([[[lindex [dict get $srams 0] 0] getMaster] getWidth]) / $dbu}]
set east_start [expr {$core_left + $sram_width + $halo}]
set lane_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend lane_pins "chan_valid\[$lane\]"
    for {set bit 31} {$bit >= 0} {incr bit -1} {
        lappend lane_pins "chan_data\[[expr {32 * $lane + $bit}]\]"
    }
}
set step [expr {($core_right - 10.0 - $east_start) / [llength $lane_pins]}]
set x $east_start
foreach name $lane_pins {
    place_on_edge north Metal4 $name $x
    set x [expr {$x + $step}]
}

# Pass-through bus across the corridor
# Bit i of wb_in and wb_out share one y, on Metal3 for even bits and Metal5 for odd ones.
set bus_span [expr {136 * 0.84}]
set y [expr {([dict get $band_top corridor] + [dict get $band_bottom corridor] - $bus_span) / 2.0}]
for {set bit 0} {$bit < 136} {incr bit} {
    set layer [expr {$bit % 2 ? "Metal5" : "Metal3"}]
    place_on_edge west $layer "wb_in\[$bit\]" $y
    place_on_edge east $layer "wb_out\[$bit\]" $y
    set y [expr {$y + 0.84}]
}

# Housekeeping clock and reset at the middle of the south edge
place_on_edge south Metal4 clk_hk $middle
place_on_edge south Metal4 rst_hk_n [expr {$middle + 10.0}]
place_on_edge south Metal4 scan_en [expr {$middle + 20.0}]
place_on_edge south Metal4 scan_mode [expr {$middle + 30.0}]

# Scan ports below their chains
# Chains 0 to 14 take vertical strips of the core from west to east, and chain 15 the report unit.
set strip [expr {($core_right - $core_left) / 15.0}]
for {set chain 0} {$chain < 15} {incr chain} {
    set x [expr {$core_left + ($chain + 0.5) * $strip}]
    place_on_edge south Metal4 "scan_in\[$chain\]" [expr {$x - 2.0}]
    place_on_edge south Metal4 "scan_out\[$chain\]" [expr {$x + 2.0}]
}
set report_middle [expr {$core_left + $sram_width / 2.0}]
place_on_edge south Metal4 "scan_in\[15\]" [expr {$report_middle - 40.0}]
place_on_edge south Metal4 "scan_out\[15\]" [expr {$report_middle + 40.0}]

# Report stream below the report unit
set report_pins [list rpt_ready rpt_valid]
for {set bit 0} {$bit < 64} {incr bit} { lappend report_pins "rpt_data\[$bit\]" }
set x [expr {$report_middle - [llength $report_pins] * 2.0}]
foreach name $report_pins {
    place_on_edge south Metal4 $name $x
    set x [expr {$x + 4.0}]
}
