# Picture of the routed block

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM).lef
read_def $::env(LAYOUT_DEF)

# The GUI's commands work only once its window exists, so gui::show runs this proc offscreen and then
# closes the window.
proc draw_picture {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_width [ord::dbu_to_microns [$die dx]]
    set die_height [ord::dbu_to_microns [$die dy]]

    # Highlight group, legend colour and legend text of each unit. The GUI fixes the colour of each
    # group, so the colours here only repeat them.
    set units {
        0 green        "lane 0 (g_lane[0])"
        1 yellow       "lane 1 (g_lane[1])"
        2 cyan         "estimator (u_estimator)"
        3 magenta      "report unit (u_report)"
        5 dark_green   "result FIFO (u_result_fifo)"
        6 dark_magenta "configuration decoder (u_cfg_decode)"
        7 blue         "pass-through flops (u_wb_pipe)"
        4 red          "spare cell clusters (spare_*)"
    }

    if {[info exists ::env(PICTURE_USED_SPARES)]} {
        set units [string map {"spare cell clusters (spare_*)" "spare cells connected by a change"} $units]
    }

    # Highlight the standard cells by unit
    puts "picture: colouring the standard cells by unit"
    set counts [lrepeat 8 0]
    set others 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[string match spare_* $name]} {
            # Draw only the spares that drive a net other than a tie net, where a change has used them
            if {[info exists ::env(PICTURE_USED_SPARES)]} {
                set driving 0
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match *_low_* [$net getName]]} { set driving 1 }
                }
                if {!$driving} { continue }
            }
            set group 4
        } elseif {[regexp {^g_lane\\\[(\d+)\\\]} $name -> lane]} {
            if {$lane > 1} {
                error "picture: lane $lane has no colour of its own"
            }
            set group $lane
        } elseif {[string match u_estimator/* $name]} {
            set group 2
        } elseif {[string match u_report/* $name]} {
            set group 3
        } elseif {[string match u_result_fifo/* $name]} {
            set group 5
        } elseif {[string match u_cfg_decode/* $name]} {
            set group 6
        } elseif {[string match u_wb_pipe/* $name]} {
            set group 7
        } else {
            incr others
            continue
        }
        gui::highlight_inst $name $group
        lset counts $group [expr {[lindex $counts $group] + 1}]
    }
    foreach {group colour label} $units {
        set count [lindex $counts $group]
        puts [format "picture: %-40s %7d cells" $label $count]
        if {$count == 0} {
            error "picture: no cell found for $label"
        }
    }
    puts [format "picture: %-40s %7d cells" "other cells, not drawn" $others]

    # Name each SRAM in its outline
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set label [string map {\\ "" .u_macro ""} [$inst getName]]
        gui::add_label $x $y $label center white 12
    }

    # Collect the pin positions of each bus
    foreach bterm [$block getBTerms] {
        set bus [regsub {\[.*} [$bterm getName] ""]
        set box [$bterm getBBox]
        lappend bus_x($bus) [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend bus_y($bus) [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Name the data buses outside their edge
    set pixel $::env(PICTURE_RESOLUTION)
    set gap [expr {8 * $pixel}]
    foreach bus [lsort [array names bus_x]] {
        set width [llength $bus_x($bus)]
        if {$width < 32} {
            continue
        }
        set x [expr {[tcl::mathop::+ {*}$bus_x($bus)] / $width}]
        set y [expr {[tcl::mathop::+ {*}$bus_y($bus)] / $width}]
        if {$x < 1} {
            gui::add_label -$gap $y "$bus \u2192" "right center" white 14
        } elseif {$x > $die_width - 1} {
            gui::add_label [expr {$die_width + $gap}] $y "\u2192 $bus" "left center" white 14
        } elseif {$y > $die_height - 1} {
            gui::add_label $x [expr {$die_height + $gap}] "$bus \u2193" "bottom center" white 14
        } else {
            gui::add_label $x -$gap "\u2193 $bus" "top center" white 14
        }
    }

    # Write the legend beside the die
    set key_x [expr {$die_width + 40 * $pixel}]
    set text_x [expr {$key_x + 22 * $pixel}]
    set y [expr {$die_height - 10 * $pixel}]
    set line [expr {30 * $pixel}]
    foreach {group colour label} $units {
        gui::add_label $key_x $y "\u25a0" "left center" $colour 16
        gui::add_label $text_x $y $label "left center" white 13
        set y [expr {$y - $line}]
    }
    foreach note {
        "The clock tree, repair and port buffers,"
        "antenna diodes, top-level reset and glue,"
        "and the fill and decap cells are not drawn."
    } {
        gui::add_label $text_x [expr {$y + 0.3 * $line}] $note "left center" white 11
        set y [expr {$y - 0.7 * $line}]
    }
    set y [expr {$y - 0.3 * $line}]
    gui::add_label $key_x $y "\u25a1" "left center" white 16
    gui::add_label $text_x $y "SRAM, named by instance" "left center" white 13
    set y [expr {$y - $line}]
    gui::add_label $key_x $y "\u2500" "left center" gray 16
    gui::add_label $text_x $y "Metal5 and TopMetal1 straps" "left center" white 13
    set y [expr {$y - 2 * $line}]
    gui::add_label $key_x $y [format "Die %.0f x %.0f um" $die_width $die_height] "left center" white 13

    # Show only the cells, the SRAMs and the upper straps of the grid
    gui::set_display_controls "Layers/*" visible false
    foreach layer {Metal5 TopMetal1} {
        gui::set_display_controls "Layers/$layer" visible true
        gui::set_display_controls "Layers/$layer" color "#505050"
    }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false

    # Hide the pin shapes. The power pins span the die, so the GUI marks each strap at the die's middle.
    gui::set_display_controls "Shape Types/Pins" visible false

    # Save the die with room for the bus names and the legend
    set area [list [expr {-110 * $pixel}] [expr {-40 * $pixel}] \
        [expr {$die_width + 430 * $pixel}] [expr {$die_height + 40 * $pixel}]]
    save_image -resolution $pixel -area $area $::env(PICTURE)
    puts "picture: wrote $::env(PICTURE)"
}

gui::show draw_picture false
