# Spare cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the plan
set plan_file [file join [file dirname [info script]] spare_plan.txt]
set mix {}
set units [dict create]
set needs [dict create]
set hots {}
set handle [open $plan_file]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        cell { lappend mix [lrange $words 1 3] }
        tie { lassign [lrange $words 1 3] tie_master tie_pin tie_fanout }
        distance { set distance [lindex $words 1] }
        pitch { set widest_pitch [lindex $words 1] }
        unit { dict set units [lindex $words 1] [lindex $words 2] }
        need { dict set needs [lindex $words 1] [lrange $words 2 end] }
        hot { lappend hots [lrange $words 1 3] }
        default { error "Spare plan: unknown line '$line'" }
    }
}
close $handle

# Count the cells of each class in one cluster
set per_cluster [dict create]
foreach entry $mix {
    lassign $entry master class count
    dict incr per_cluster $class $count
    if {[$db findMaster $master] eq "NULL"} { error "Spare plan: no master $master" }
}

# Find the legal row points
# A cluster site must lie in a row, so that legalization keeps the cluster where it was put. Sites over
# an SRAM or its halo move to the nearest row point inside the unit's area.
set row_boxes {}
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set cluster_width [expr {round(26 * $dbu)}]
set blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend blockages [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
proc in_rows {x y row_boxes width} {
    foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 - $width && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}
proc in_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}
proc legal_site {x y boxes row_boxes dbu cluster_width} {
    # Keep the whole cluster inside the box nearest the site
    set best {}
    set best_gap {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set gap [expr {max($x0 - $x, $x - $x1, 0) + max($y0 - $y, $y - $y1, 0)}]
        if {$best_gap eq "" || $gap < $best_gap} {
            set best $box
            set best_gap $gap
        }
    }
    lassign $best x0 y0 x1 y1
    # Keep 40 um to the box's edges, because legalization can move a cluster's cells by 15 um and the
    # unit areas are freed before it. With 15 um, a spare flop ended one row inside the next unit's area.
    set margin [expr {40 * $dbu}]
    set x [expr {round(min(max($x, $x0 + $margin), $x1 - $cluster_width - $margin))}]
    set y [expr {round(min(max($y, $y0 + $margin), $y1 - 60 * $dbu))}]
    if {[in_rows $x $y $row_boxes $cluster_width]} { return [list $x $y] }
    set step [expr {10 * $dbu}]
    for {set ring 1} {$ring <= 60} {incr ring} {
        foreach {dx dy} [list $ring 0 0 $ring [expr {-$ring}] 0 0 [expr {-$ring}] $ring $ring $ring [expr {-$ring}] [expr {-$ring}] $ring [expr {-$ring}] [expr {-$ring}]] {
            set cx [expr {$x + $dx * $step}]
            set cy [expr {$y + $dy * $step}]
            if {[in_boxes $cx $cy $boxes] && [in_rows $cx $cy $row_boxes $cluster_width]} { return [list $cx $cy] }
        }
    }
    error "Spare cells: no row near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

# Cut a unit's area into rectangles free of SRAMs and their halos
# Each box is cut into slabs at the blockages' x edges, each slab keeps the spans of y that no blockage
# covers, and neighbouring slabs with the same spans are joined again.
proc free_rectangles {boxes blockages least} {
    set rectangles {}
    set slabs {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set cuts [list $x0 $x1]
        foreach blockage $blockages {
            lassign $blockage bx0 by0 bx1 by1
            foreach x [list $bx0 $bx1] {
                if {$x > $x0 && $x < $x1} { lappend cuts $x }
            }
        }
        set cuts [lsort -integer -unique $cuts]
        set previous {}
        for {set k 0} {$k < [llength $cuts] - 1} {incr k} {
            set xa [lindex $cuts $k]
            set xb [lindex $cuts [expr {$k + 1}]]
            set covered {}
            foreach blockage $blockages {
                lassign $blockage bx0 by0 bx1 by1
                if {$bx0 < $xb && $bx1 > $xa && $by0 < $y1 && $by1 > $y0} { lappend covered [list [expr {max($by0, $y0)}] [expr {min($by1, $y1)}]] }
            }
            set spans {}
            set bottom $y0
            foreach span [lsort -integer -index 0 $covered] {
                lassign $span low high
                if {$low > $bottom} { lappend spans [list $bottom $low] }
                set bottom [expr {max($bottom, $high)}]
            }
            if {$bottom < $y1} { lappend spans [list $bottom $y1] }
            if {[llength $previous] && [lindex $previous 0] eq $spans} {
                lset previous 2 $xb
            } else {
                if {[llength $previous]} { lappend slabs $previous }
                set previous [list $spans $xa $xb]
            }
        }
        lappend slabs $previous
    }
    foreach slab $slabs {
        lassign $slab spans xa xb
        foreach span $spans {
            lassign $span ya yb
            if {$xb - $xa >= $least && $yb - $ya >= $least} { lappend rectangles [list $xa $ya $xb $yb] }
        }
    }
    return $rectangles
}

# Spread a lattice over a unit's free area
# Each rectangle gets columns and rows at no more than the pitch, with a site at the middle of each
# tile, so that no point of it lies further than one pitch from a site, counted in x and y together.
proc lattice {rectangles pitch} {
    set sites {}
    foreach box $rectangles {
        lassign $box x0 y0 x1 y1
        set columns [expr {max(1, int(ceil(($x1 - $x0) / double($pitch))))}]
        set rows [expr {max(1, int(ceil(($y1 - $y0) / double($pitch))))}]
        set width [expr {($x1 - $x0) / double($columns)}]
        set height [expr {($y1 - $y0) / double($rows)}]
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $rows} {incr j} {
                lappend sites [list [expr {round($x0 + ($i + 0.5) * $width)}] [expr {round($y0 + ($j + 0.5) * $height)}]]
            }
        }
    }
    return $sites
}

# Place clusters at the registers that a change touches
# The registers are the cells whose names start with the plan's prefix. They are halved along their
# longer extent, again and again, into as many groups of near equal count as there are clusters, and
# each group's centroid takes one cluster.
proc split_groups {points count} {
    if {$count <= 1} {
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        return [list [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]]
    }
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {[llength $points] * $first / $count}]
    return [concat [split_groups [lrange $points 0 [expr {$cut - 1}]] $first] \
        [split_groups [lrange $points $cut end] [expr {$count - $first}]]]
}
proc hot_sites {block prefix count} {
    set points {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string range $name 0 [expr {[string length $prefix] - 1}]] ne $prefix} { continue }
        lappend points [$inst getLocation]
    }
    if {[llength $points] < $count} { error "Spare cells: [llength $points] cells start with $prefix, fewer than $count clusters" }
    return [split_groups $points $count]
}

# Build one cluster
# Cells go side by side in rows no wider than the cluster width, from the site upwards. Every input is
# tied low, at most tie_fanout inputs a tie cell, and every output stays open. Combinational spares are
# held by dont_touch, so that repair neither sizes nor removes them. Spare flops stay free, since the
# tree builder stops on a dont_touch flop, and their clock pins on a tie keep them out of the tree.
proc build_cluster {block db name site mix tie_master tie_pin tie_fanout row_orient cluster_width} {
    set dbu [$block getDbUnitsPerMicron]
    set row_height [expr {round(3.78 * $dbu)}]
    set site_width [expr {round(0.48 * $dbu)}]
    set core [$block getCoreArea]
    lassign $site x y
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

    # Create the cells
    set cells {}
    set held {}
    set inputs {}
    foreach entry $mix {
        lassign $entry master_name class count
        set master [$db findMaster $master_name]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master "${name}_[string range $master_name 7 end]_$k"]
            lappend cells $inst
            if {$class ne "flop"} { lappend held $inst }
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} { continue }
                if {[$mterm getIoType] eq "INPUT"} { lappend inputs $term }
            }
        }
    }

    # Tie the inputs
    set tie [$db findMaster $tie_master]
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
        set index [expr {$first / $tie_fanout}]
        set inst [odb::dbInst_create $block $tie "${name}_tie_$index"]
        lappend cells $inst
        set net [odb::dbNet_create $block "${name}_low_$index"]
        [$inst findITerm $tie_pin] connect $net
        foreach term [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] { $term connect $net }
    }
    foreach inst $held { $inst setDoNotTouch 1 }

    # Pack the cells into rows
    set cursor 0
    set row_y $y
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $cluster_width} {
            set cursor 0
            incr row_y $row_height
        }
        if {![dict exists $row_orient $row_y]} { error "Spare cells: no row at y [expr {double($row_y) / $dbu}] for $name" }
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation [expr {$x + $cursor}] $row_y
        $inst setPlacementStatus PLACED
        incr cursor $width
    }
    return [llength $cells]
}

# Build the clusters of every unit
set total_clusters 0
set total_cells 0
dict for {unit region_name} $units {
    set region [$block findRegion $region_name]
    if {$region eq "NULL"} { error "Spare cells: no region $region_name for $unit" }
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Size the lattice by the distance and the unit's needs
    set least 0
    if {[dict exists $needs $unit]} {
        foreach {class cells} [dict get $needs $unit] {
            if {![dict exists $per_cluster $class]} { error "Spare plan: no $class cell in a cluster" }
            set least [expr {max($least, int(ceil(double($cells) / [dict get $per_cluster $class])))}]
        }
    }
    set unit_hots {}
    foreach hot $hots {
        lassign $hot hot_unit count prefix
        if {$hot_unit eq $unit} { set unit_hots [concat $unit_hots [hot_sites $block $prefix $count]] }
    }
    set rectangles [free_rectangles $boxes $blockages [expr {30 * $dbu}]]
    set pitch [expr {$widest_pitch * $dbu}]
    set sites [lattice $rectangles $pitch]
    while {[llength $sites] + [llength $unit_hots] < $least} {
        set pitch [expr {$pitch * 0.95}]
        set sites [lattice $rectangles $pitch]
    }

    # Create the clusters
    set index 0
    foreach site [concat $sites $unit_hots] {
        lassign [legal_site {*}$site $boxes $row_boxes $dbu $cluster_width] x y
        set name [format "spare_%s_c%03d" $unit $index]
        incr total_cells [build_cluster $block $db $name [list $x $y] $mix $tie_master $tie_pin $tie_fanout $row_orient $cluster_width]
        incr index
    }
    incr total_clusters $index
    puts [format "Spare cells: %-11s %3d clusters (%d on a %.1f um lattice, %d at changed registers, at least %d)" \
        $unit $index [llength $sites] [expr {$pitch / $dbu}] [llength $unit_hots] $least]
}
global_connect
puts "Spare cells: $total_clusters clusters, $total_cells cells"
