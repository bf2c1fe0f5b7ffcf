# Port timing of the Liberty view against the flat sign-off
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set work_dir $::env(VIEW_WORK)
set tolerance $::env(VIEW_TOLERANCE_NS)
file mkdir $work_dir
puts "View timing: mode $mode, corner $corner, view $::env(VIEW_LIB)"

# Port groups and the checks each one must have in each mode
# The reset ports have no hold check, because the constraints drop hold from them, and no check in
# shift mode, where the constraints hold them released.
set groups {
    chan      {chan_valid* chan_data*}   {func shift}   {setup hold}
    wb_in     {wb_in*}                   {func shift}   {setup hold}
    wb_out    {wb_out*}                  {func shift}   {setup hold}
    rpt_ready {rpt_ready}                {func shift}   {setup hold}
    rpt_out   {rpt_valid rpt_data*}      {func shift}   {setup hold}
    scan_in   {scan_in*}                 {func shift}   {setup hold}
    scan_out  {scan_out*}                {func shift}   {setup hold}
    reset     {rst_smp_n rst_hk_n}       {func}         {setup}
}

proc group_of {port} {
    foreach {name patterns modes checks} $::groups {
        if {$::mode ni $modes} continue
        foreach pattern $patterns {
            if {[string match $pattern $port]} { return $name }
        }
    }
    return ""
}

# Read the cell library and the view
read_liberty $::env(CELL_LIB)
read_liberty $::env(VIEW_LIB)
set view_cells [get_lib_cells */esno]
if {[llength $view_cells] != 1} {
    error "the view holds no single cell named esno"
}
set library [get_name [[lindex $view_cells 0] liberty_library]]

# Write a parent netlist with the view as its only instance
set widths {}
set scalars {}
foreach pin [get_lib_pins $library/esno/*] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict set widths $bus $bit [get_property $pin direction]
    } else {
        dict set scalars $name [get_property $pin direction]
    }
}
set declarations {}
set connections {}
dict for {name direction} $scalars {
    if {[dict exists $widths $name]} continue
    lappend declarations "  $direction $name;"
    lappend connections ".${name}($name)"
}
dict for {bus bits} $widths {
    set indices [lsort -integer [dict keys $bits]]
    set direction [dict get $bits [lindex $indices 0]]
    lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $bus;"
    lappend connections ".${bus}($bus)"
}
set ports [lmap connection $connections { regsub {^\.(\w+)\(.*$} $connection {\1} }]
set netlist [file join $work_dir esno_parent.v]
set target [open $netlist w]
puts $target "module esno_parent ([join $ports {, }]);"
puts $target [join $declarations \n]
puts $target "  esno block ([join $connections {, }]);"
puts $target "endmodule"
close $target
read_verilog $netlist
link_design esno_parent

# Shift each port budget by the mean register clock arrival
# The mode's budgets count from that arrival, while the view's checks and arcs count from the edge at its
# clock pin. An input therefore arrives later by the arrival, and an output is due later by it. The flat
# run takes the arrival at a reference register with the mode's derates, so the late one moves the
# latest input and the earliest output, and the early one the rest.
source $::env(CLOCK_ARRIVAL)
set derate(early) 1.0
set derate(late) 1.0
rename set_timing_derate ::view_timing_set_timing_derate
proc set_timing_derate {args} {
    foreach side {early late} {
        if {"-$side" in $args} {
            set ::derate($side) [lindex $args [lsearch -regexp $args {^[0-9]+(\.[0-9]*)?$}]]
        }
    }
    uplevel #0 [linsert $args 0 ::view_timing_set_timing_derate]
}
rename set_input_delay ::view_timing_set_input_delay
rename set_output_delay ::view_timing_set_output_delay
proc shifted_delay {direction arguments} {
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    if {![info exists ::clock_arrival($clock)]} {
        error "no mean clock arrival for '$clock' in $::env(CLOCK_ARRIVAL)"
    }
    set at [lsearch -regexp $arguments {^-?[0-9]+(\.[0-9]*)?$}]
    if {$at < 0} {
        error "no delay value in: $arguments"
    }
    set latest [expr {"-max" in $arguments}]
    if {$direction eq "input"} {
        set side [expr {$latest ? "late" : "early"}]
        set shift $::clock_arrival($clock)
    } else {
        set side [expr {$latest ? "early" : "late"}]
        set shift [expr {-$::clock_arrival($clock)}]
    }
    lset arguments $at [expr {[lindex $arguments $at] + $shift * $::derate($side)}]
    return $arguments
}
proc set_input_delay {args} { uplevel #0 [linsert [shifted_delay input $args] 0 ::view_timing_set_input_delay] }
proc set_output_delay {args} { uplevel #0 [linsert [shifted_delay output $args] 0 ::view_timing_set_output_delay] }

# Bound the reset ports against each clock
# A bound that ignores clock latency counts from a port to registers inside the block, which the parent
# can't name, and ends at the register itself, while the view's checks count from the edge at its clock
# pin. Each such bound is set from the ports to every clock instead, cut by that clock's early register
# arrival.
rename set_max_delay ::view_timing_set_max_delay
proc set_max_delay {args} {
    set from [lsearch -exact $args -from]
    set to [lsearch -exact $args -to]
    if {"-ignore_clock_latency" ni $args || $from < 0 || [llength [lindex $args $from+1]] == 0
            || ($to >= 0 && [llength [lindex $args $to+1]] > 0)} {
        uplevel #0 [linsert $args 0 ::view_timing_set_max_delay]
        return
    }
    if {$to >= 0} {
        set args [lreplace $args $to $to+1]
    }
    set at [lsearch -regexp $args {^[0-9]+(\.[0-9]*)?$}]
    foreach clock [lsort [array names ::clock_arrival]] {
        set arguments $args
        lset arguments $at [expr {[lindex $args $at] - $::clock_arrival($clock) * $::derate(early)}]
        uplevel #0 [linsert $arguments 0 ::view_timing_set_max_delay -to [get_clocks $clock]]
    }
}

# Read the mode's constraints
# Patterns that name cells or pins inside the block match nothing here and only warn.
read_sdc $::env(MODE_SDC)

# Propagate the clocks through the view
# With ideal clocks the timer would move each check of the view by its clock tree arcs, which the checks
# already contain.
set_propagated_clock [all_clocks]

# Collect the view's worst slack at each port
set view {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set group [group_of $name]
    if {$group eq ""} continue
    foreach {check side} {setup max hold min} {
        set slack [get_property $port slack_$side]
        if {$slack eq "" || abs($slack) > 1e20} continue
        dict set view $group $check $name $slack
    }
}

# Collect the flat sign-off's worst slack at each port
# Inputs count from the startpoint of each endpoint's worst path, outputs from the port as endpoint.
set flat_report [file join $::env(SIGNOFF_TIMING) $mode $::env(FLAT_CORNER) sta.tsv]
puts "Flat figures from $flat_report"
set flat {}
set source [open $flat_report]
set lines 0
while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    incr lines
    if {[llength $fields] != 7} {
        error "unparsed line in $flat_report: $line"
    }
    lassign $fields - side type - slack endpoint startpoint
    switch -- $type {
        setup - recovery { set check setup; set port $startpoint }
        hold - removal { set check hold; set port $startpoint }
        "output setup" { set check setup; set port $endpoint }
        "output hold" { set check hold; set port $endpoint }
        default { error "unparsed check '$type' in $flat_report: $line" }
    }
    if {![string is double -strict $slack]} {
        error "unparsed slack in $flat_report: $line"
    }
    set group [group_of $port]
    if {$group eq "" || [string first / $port] >= 0} continue
    if {[dict exists $flat $group $check $port] && [dict get $flat $group $check $port] <= $slack} continue
    dict set flat $group $check $port $slack
}
close $source
if {$lines == 0} {
    error "no slack lines in $flat_report"
}

# Collect the project's own flat port slack on the same extraction
# The sign-off lists each endpoint's worst path alone, so a port all of whose paths lose to other
# startpoints at their endpoints has no figure there. Such a group takes its figure from this run.
set fallback {}
set source [open $::env(FLAT_PORTS)]
while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
        error "unparsed line in $::env(FLAT_PORTS): $line"
    }
    lassign $fields port side slack
    set group [group_of $port]
    if {$group eq ""} continue
    dict set fallback $group [expr {$side eq "max" ? "setup" : "hold"}] $port $slack
}
close $source

# Compare each port group
proc worst {ports} {
    set worst ""
    dict for {port slack} $ports {
        if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $port $slack] }
    }
    return $worst
}
set failures 0
set table [file join $work_dir ports.txt]
set target [open $table w]
set heading [format "%-6s %-6s %-10s %-6s %9s %9s %9s  %s" mode corner group check view flat view-flat "worst view port"]
puts $heading
puts $target $heading
foreach {group patterns modes checks} $groups {
    if {$mode ni $modes} continue
    foreach check $checks {
        if {![dict exists $view $group $check]} {
            puts "FAIL: $group has no $check check in the view"
            incr failures
            continue
        }
        if {[dict exists $flat $group $check]} {
            set flat_ports [dict get $flat $group $check]
        } elseif {[dict exists $fallback $group $check]} {
            puts "INFO: $group $check from the project's flat timing, since no endpoint's worst path in the flat sign-off starts there"
            set flat_ports [dict get $fallback $group $check]
        } else {
            puts "FAIL: $group has no $check figure in the flat sign-off or the project's flat timing"
            incr failures
            continue
        }
        set view_ports [dict get $view $group $check]
        lassign [worst $view_ports] view_port view_slack
        lassign [worst $flat_ports] flat_port flat_slack
        set line [format "%-6s %-6s %-10s %-6s %9.3f %9.3f %9.3f  %s" $mode $corner $group $check \
            $view_slack $flat_slack [expr {$view_slack - $flat_slack}] $view_port]
        puts $line
        puts $target $line
        if {$view_slack < 0} {
            puts "FAIL: $view_port misses its $check budget in the view by [format %.3f [expr {-$view_slack}]] ns"
            incr failures
        }
        dict for {port slack} $flat_ports {
            if {![dict exists $view_ports $port]} {
                puts "FAIL: $port has a $check path in the flat sign-off and none in the view"
                incr failures
                continue
            }
            set margin [expr {[dict get $view_ports $port] - $slack}]
            if {$margin > $tolerance} {
                puts [format "FAIL: %s %s slack is %.3f ns better in the view than flat (tolerance %.3f ns)" \
                    $port $check $margin $tolerance]
                incr failures
            }
        }
    }
}
close $target

if {$failures > 0} {
    puts "View timing: $failures failures, mode $mode, corner $corner"
    exit 1
}
puts "View timing passed: mode $mode, corner $corner"
