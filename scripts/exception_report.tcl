# Timing exception report
namespace eval exceptions {
    variable calls {}
    variable failures 0
    variable script [file normalize [info script]]
}

proc exceptions::fail {text} {
    variable failures
    puts "FAIL  $text"
    incr failures
}

# Find the file and line of the calling constraint
proc exceptions::site {} {
    variable script
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source" || ![dict exists $frame file]} { continue }
        if {[file normalize [dict get $frame file]] eq $script} { continue }
        return "[file tail [dict get $frame file]]:[dict get $frame line]"
    }
    return "?"
}

# Collect the object lists of -from, -to and -through and their edge forms
proc exceptions::object_options {arguments} {
    set found {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend found $word [lindex $arguments [incr at]]
        }
    }
    return $found
}

# Describe objects by kind, and a command by its options
proc exceptions::describe {objects} {
    set kinds {}
    foreach object [concat {*}$objects] {
        if {![regexp {_p_(\w+)$} $object -> kind]} { set kind object }
        dict incr kinds [string tolower $kind]
    }
    if {![dict size $kinds]} { return "nothing" }
    join [lmap {kind count} $kinds { format "%d %s" $count $kind }] ", "
}

proc exceptions::summary {command arguments} {
    set words [list $command]
    set objects [object_options $arguments]
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[dict exists $objects $word]} {
            lappend words $word "\[[describe [lindex $arguments [incr at]]]\]"
        } elseif {$command eq "set_case_analysis" && $at == [llength $arguments] - 1} {
            lappend words "\[[describe [list $word]]\]"
        } else {
            lappend words $word
        }
    }
    join $words
}

# Name the unit of an endpoint from its instance
set unit_rules {
    {^g_lane\[(\d+)\]\.u_lane/}                         {lane \1}
    {^g_lane\[(\d+)\]\.u_lane_reset\.u_sync\.}          {lane \1 reset synchronizer}
    {^(u_\w*reset\w*)\.u_sync\.}                        {\1 synchronizer}
    {^(u_\w*_reset_in_\w*)\.}                           {\1 synchronizer}
    {^u_result_fifo/g_sync\[\d+\]\.u_write_to_read\.}   {result FIFO write-pointer synchronizers}
    {^u_result_fifo/g_sync\[\d+\]\.u_read_to_write\.}   {result FIFO read-pointer synchronizers}
    {^u_result_fifo/g_entry\[\d+\]\.}                   {result FIFO entries}
    {^u_result_fifo/}                                   {result FIFO pointers and counts}
    {^u_report/}                                        {report unit}
    {^u_cfg_decode/}                                    {configuration decoder}
    {^u_estimator/}                                     {estimator}
    {^u_wb_pipe/}                                       {pass-through stages}
    {^_\d+_$}                                           {top level}
}

# Name the pin kind from the cell and the pin
set flop_pins {D "D pins" RESET_B "reset pins" SCD "scan data pins" SCE "scan enable pins"}

proc exceptions::group {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} { return "output ports" }
    if {![regexp {^(.*)/([^/]+)$} $name -> instance pin_name]} { return "" }
    set unit ""
    foreach {pattern label} $::unit_rules {
        if {[regexp $pattern $instance]} {
            set unit [regsub "$pattern.*" $instance $label]
            break
        }
    }
    if {$unit eq ""} { return "" }
    set cell [get_property [$pin instance] ref_name]
    if {[regexp {^sg13g2_s?df} $cell] && [dict exists $::flop_pins $pin_name]} {
        set kind [dict get $::flop_pins $pin_name]
    } elseif {[regexp {^sg13g2_s?lgc} $cell] && $pin_name eq "GATE"} {
        set kind "clock gate enables"
    } elseif {[regexp {^RM_IHPSG13} $cell]} {
        set kind "SRAM inputs"
    } elseif {[regexp {^sg13g2_(mux|and|or|nand|nor|a2|o2|inv|buf)} $cell]} {
        set kind "logic inputs"
    } else {
        return ""
    }
    return "$unit, $kind"
}

# Fail on any error while reading or counting
if {[catch {

    # Read libraries, netlist and parasitics
    read_liberty $::env(CELL_LIB)
    read_liberty $::env(SRAM_LIB)
    if {[info exists ::env(LAYOUT_DB)]} {
        read_db $::env(LAYOUT_DB)
    } else {
        read_verilog $::env(NETLIST)
        link_design $::env(DESIGN_NAME)
    }
    if {[info exists ::env(LAYOUT_SPEF)]} {
        read_spef $::env(LAYOUT_SPEF)
    }

    # Record each exception, applying only case analysis and disabled arcs
    # Those two shape the graph. Path exceptions are counted on paths that none of them has cut,
    # as sign-off counts them.
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
                     set_case_analysis set_disable_timing} {
        rename ::$command ::exceptions::real_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            lappend ::exceptions::calls [list COMMAND [::exceptions::site] $args]
            if {"COMMAND" in {set_case_analysis set_disable_timing}} {
                uplevel 1 [list ::exceptions::real_COMMAND {*}$args]
            }
        }]
    }

    # Read the mode's constraints with the checks that sign-off times
    puts "Reading $::env(MODE_SDC)"
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    source $::env(MODE_SDC)

    # Apply the delay limits, which time paths without cutting any
    foreach call $exceptions::calls {
        lassign $call command site arguments
        if {$command in {set_max_delay set_min_delay}} {
            exceptions::real_$command {*}$arguments
        }
    }

    # Count each exception's endpoints by group
    set covered 0
    set distinct {}
    set path_exceptions 0
    foreach call $exceptions::calls {
        lassign $call command site arguments
        puts ""
        puts "$site  [exceptions::summary $command $arguments]"
        set objects [exceptions::object_options $arguments]
        set empty 0
        dict for {option list} $objects {
            if {![llength $list]} {
                exceptions::fail "$site: $option matches no object"
                set empty 1
            }
        }
        if {$empty} { continue }
        if {$command in {set_case_analysis set_disable_timing}} {
            if {![llength [lindex $arguments end]]} { exceptions::fail "$site: matches no object" }
            puts "    no path exception"
            continue
        }
        if {$command eq "set_clock_groups"} {
            exceptions::fail "$site: clock groups are not counted by this report"
            continue
        }
        incr path_exceptions
        set ends [sta::find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint {*}$objects]
        set pins {}
        foreach end $ends { dict set pins [get_full_name [$end pin]] [$end pin] }
        set groups {}
        dict for {name pin} $pins {
            set group [exceptions::group $pin]
            if {$group eq ""} {
                exceptions::fail "$site: endpoint $name fits no group"
                continue
            }
            dict incr groups $group
            dict set distinct $name 1
        }
        puts [format "    %6d endpoints" [dict size $pins]]
        foreach group [lsort [dict keys $groups]] {
            puts [format "    %6d  %s" [dict get $groups $group] $group]
        }
        if {![dict size $pins]} { exceptions::fail "$site: matches no endpoint" }
        incr covered [dict size $pins]
    }

} message]} {
    puts "FAIL  $message"
    exit 1
}

# Report totals as sign-off counts them, adding up each exception's endpoints
puts ""
puts "[llength $exceptions::calls] exceptions, $path_exceptions on paths"
puts "$covered excepted endpoints, [dict size $distinct] distinct"
if {$exceptions::failures} {
    puts "$exceptions::failures failed"
    exit 1
}
puts "Every exception matches objects and endpoints, and every endpoint has a group"
