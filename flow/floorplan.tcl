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
# fixed height, and the others share the rest of the core in proportion to their area. Each lane's
# inputs come from the north edge and its records go south to the estimator, so the lanes stack in
# input order above the corridor and the shared units lie below it.
set order [list 0 1 corridor]
for {set lane 2} {$lane < $lanes} {incr lane} { lappend order $lane }
lappend order shared
set row_height 3.78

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

# Hold the bands at the released edges
if {[info exists ::env(BAND_BOTTOMS)] && $::env(BAND_BOTTOMS) ne ""} {
    foreach {band bottom} $::env(BAND_BOTTOMS) {
        if {![dict exists $band_bottom $band] || $band eq "shared"} {
            error "BAND_BOTTOMS names $band, which is no band above the shared one"
        }
        set rows [expr {($bottom - $core_bottom) / $row_height}]
        if {abs($rows - round($rows)) > 1e-6} {
            error "BAND_BOTTOMS puts $band at y $bottom, off the rows"
        }
        dict set band_bottom $band $bottom
    }
    set top $core_top
    foreach band $order {
        if {[dict get $band_bottom $band] >= $top} {
            error "BAND_BOTTOMS leaves band $band no height"
        }
        dict set band_top $band $top
        set top [dict get $band_bottom $band]
    }
    if {abs([dict get $band_top corridor] - [dict get $band_bottom corridor] - $corridor) > $row_height} {
        error "BAND_BOTTOMS gives the corridor another height than CORRIDOR_HEIGHT"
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

# Unit areas
# Each unit gets an area drawn from its cell area before placement: the lanes and the pass-through flops
# take their bands, and the shared band is split by data flow. The report unit stays around the report
# SRAM at the south edge with its pins, the result FIFO east of it, the estimator fills the rest of the
# south and the rows above, and the configuration decoder lies along the corridor, next to the lanes
# whose table reads and global words it serves. The areas tile the core, since the placer keeps cells
# of no area out of every area: ports get their buffers after the clock tree (DONT_BUFFER_PORTS). The
# areas hold only global placement, and its hook removes them, so that buffers of repair and the
# clock tree can go anywhere.
set sram_width [expr {double([[[lindex [dict get $srams 0] 0] getMaster] getWidth]) / $dbu}]
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^g_lane\[(\d+)\]} $name -> lane]} { return "g_lane\[$lane\]" }
    if {[string match u_wb_pipe/west* $name]} { return u_wb_pipe/west }
    if {[string match u_wb_pipe/* $name]} { return u_wb_pipe/east }
    if {[regexp {^(u_estimator|u_cfg_decode|u_result_fifo|u_report)/} $name -> unit]} { return $unit }
    return u_cfg_decode
}
set unit_area [dict create]
set unit_insts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set unit [unit_of [$inst getName]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
    dict lappend unit_insts $unit $inst
}

proc snap_row {y} {
    global core_bottom row_height
    return [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
}
proc snap_site {x} { return [expr {round($x / 0.48) * 0.48}] }

# Fill the shared units at one density
# The report strip is fixed by the report SRAM: the SRAM, its halo, and two halos of rows above it. The
# other shared units share the rest of the band in proportion to their cell area.
set shared_top [dict get $band_top shared]
set report_sram [lindex [dict get $srams shared] 0]
set report_top [snap_row [expr {$core_bottom + 2 * $halo + double([[$report_sram getMaster] getHeight]) / $dbu + 3 * $halo}]]
set report_right [snap_site [expr {$core_left + $sram_width + $halo}]]
set strip_height [expr {$report_top - $core_bottom}]
set free_area [expr {($core_right - $core_left) * ($shared_top - $core_bottom) - ($report_right - $core_left) * $strip_height}]
set shared_cells 0.0
foreach unit {u_estimator u_cfg_decode u_result_fifo} {
    set shared_cells [expr {$shared_cells + [dict get $unit_area $unit]}]
}
set density [expr {$shared_cells / $free_area}]
set fifo_right [snap_site [expr {$report_right + [dict get $unit_area u_result_fifo] / $density / $strip_height}]]
set estimator_strip [expr {($core_right - $fifo_right) * $strip_height}]
set estimator_rows [expr {([dict get $unit_area u_estimator] / $density - $estimator_strip) / ($core_right - $core_left)}]
set estimator_top [snap_row [expr {$report_top + $estimator_rows}]]
set areas [dict create]
dict set areas u_report [list [list $core_left $core_bottom $report_right $report_top]]
dict set areas u_result_fifo [list [list $report_right $core_bottom $fifo_right $report_top]]
dict set areas u_estimator [list [list $fifo_right $core_bottom $core_right $report_top] \
    [list $core_left $report_top $core_right $estimator_top]]
dict set areas u_cfg_decode [list [list $core_left $estimator_top $core_right $shared_top]]
# Put each pass-through stage at a third of the corridor's width, so that no net of the bus runs much
# more than a third of the width. Spread along the whole corridor, a stage's flop stood up to 1.5 mm
# from the port buffer that drives it, and its pin read a slew of 1.006 ns at the slow corner.
set third [expr {($core_right - $core_left) / 3.0}]
set stage_half 90.0
foreach {unit middle} [list u_wb_pipe/west [expr {$core_left + $third}] u_wb_pipe/east [expr {$core_right - $third}]] {
    dict set areas $unit [list [list [snap_site [expr {$middle - $stage_half}]] [dict get $band_bottom corridor] \
        [snap_site [expr {$middle + $stage_half}]] [dict get $band_top corridor]]]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    dict set areas "g_lane\[$lane\]" [list [list $core_left [dict get $band_bottom $lane] $core_right [dict get $band_top $lane]]]
}

# Make each area a region with its unit's cells as the group
dict for {unit boxes} $areas {
    set name "unit_[regsub -all {\W} $unit _]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        puts [format "Area %-14s x %7.2f to %7.2f, y %7.2f to %7.2f" $unit $x0 $x1 $y0 $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $unit_insts $unit] { $group addInst $inst }
    puts [format "Area %-14s %6d cells, %9.0f um2 of cells in %9.0f um2" $unit \
        [llength [dict get $unit_insts $unit]] [dict get $unit_area $unit] $area]
}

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
    return $at
}

# Sample clock and reset at the middle of the north edge
set middle [expr {$die_width / 2.0}]
place_on_edge north Metal4 clk_smp $middle
place_on_edge north Metal4 rst_smp_n [expr {$middle - 10.0}]

# Lane inputs over the datapath, east of the SRAMs
# Lane 0 is the westmost group, so that the lanes further south run down the east side without
# crossing the others.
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

# South edge: the housekeeping clock and reset at the middle, the scan ports below their chains and
# the report stream below the report unit. Chains 0 to 14 take vertical strips of the core from west
# to east, and chain 15 the report unit.
set south [dict create]
dict set south clk_hk $middle
dict set south rst_hk_n [expr {$middle + 10.0}]
dict set south scan_en [expr {$middle + 20.0}]
dict set south scan_mode [expr {$middle + 30.0}]
set strip [expr {($core_right - $core_left) / 15.0}]
for {set chain 0} {$chain < 15} {incr chain} {
    set x [expr {$core_left + ($chain + 0.5) * $strip}]
    dict set south "scan_in\[$chain\]" [expr {$x - 2.0}]
    dict set south "scan_out\[$chain\]" [expr {$x + 2.0}]
}
set report_middle [expr {$core_left + $sram_width / 2.0}]
dict set south "scan_in\[15\]" [expr {$report_middle - 40.0}]
dict set south "scan_out\[15\]" [expr {$report_middle + 40.0}]
set report_pins [list rpt_ready rpt_valid]
for {set bit 0} {$bit < 64} {incr bit} { lappend report_pins "rpt_data\[$bit\]" }
set x [expr {$report_middle - [llength $report_pins] * 2.0}]
foreach name $report_pins {
    dict set south $name $x
    set x [expr {$x + 4.0}]
}

# Keep the released order along the south edge
# The wanted places interleave the scan ports with the report stream within a track or two, so a
# new core width can swap neighbours. The places, sorted, go to the pins in the order of the released
# abstract (RELEASED_ABSTRACT), each at least two tracks east of the one before.
proc released_order {lef edge} {
    set file [open $lef]
    set found {}
    set pin ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {RECT\s+(\S+)\s+(\S+)} $line -> x y]} {
            if {$edge eq "south" && $y == 0} { lappend found [list $x $pin] }
            set pin ""
        }
    }
    close $file
    return [lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }]
}
set order [released_order $::env(RELEASED_ABSTRACT) south]
if {[lsort $order] ne [lsort [dict keys $south]]} {
    error "south edge pins differ from those of $::env(RELEASED_ABSTRACT)"
}
set last -1.0
foreach name $order x [lsort -real [dict values $south]] {
    set last [place_on_edge south Metal4 $name [expr {max($x, $last + 0.96)}]]
}
