# Routed design check
set platform $::env(PLATFORM_DIR)
set failures 0
proc result {ok text} {
    upvar #0 failures failures
    puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
    if {!$ok} { incr failures }
}

# Read both corners and the routed design
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_SLOW_LIB)
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(SRAM_FAST_LIB)
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read every mode's constraints against the built tree
# Each mode is read alone, and a name that matches nothing shows as a warning of read_sdc.
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDCS) {
    with_output_to_variable messages { read_sdc $sdc }
    set unmatched [regexp -all -line {^.*(not found|does nothing).*$} $messages]
    result [expr {$unmatched == 0}] "[file tail $sdc]: every constraint matches ($unmatched do not)"
    if {$unmatched} { puts $messages }
}
set functional [lindex $::env(MODE_SDCS) 0]
read_sdc $functional
set_propagated_clock [all_clocks]

# Unconstrained endpoints
# Only spare flops, whose clock pins sit on a tie until a change clocks them, may be unclocked.
with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints -no_clock }
set spare_pins 0
set others {}
foreach line [split $messages \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {unclocked register/latch pins} $line]} { continue }
    if {[regexp {^spare_\S+/CLK$} $line]} { incr spare_pins } else { lappend others $line }
}
result [expr {[llength $others] == 0}] \
    "[file tail $functional]: every endpoint constrained and clocked but the $spare_pins spare flops' clock pins"
if {[llength $others]} { puts [join [lrange $others 0 20] \n] }

# Placement and SRAMs
with_output_to_variable messages { set placement [catch { check_placement -verbose }] }
result [expr {$placement == 0}] "placement is legal"
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set overlaps 0
    foreach other $macros {
        if {$other eq $inst} { continue }
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} { incr overlaps }
    }
    result [expr {[$inst isFixed] && $inside && $on_grid && !$overlaps}] \
        "[$inst getName] fixed, inside the core, on grid, overlapping nothing ([$inst getOrient])"
}

# Supplies
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
result [expr {$floating == 0}] "every supply pin on a supply net ($floating floating)"
foreach net {VDD VSS} {
    result [expr {![catch { check_power_grid -net $net }]}] "$net grid connected"
}

# Routing
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
result [expr {$unrouted == 0}] "every signal net routed ($unrouted not)"
set opens [check_wiring]
result [expr {$opens == 0}] "wiring has no opens ($opens faults)"
set markers 0
set report [open $::env(ROUTE_DRC_REPORT)]
foreach line [split [read $report] \n] {
    if {[string match -nocase "*violation type*" $line]} { incr markers }
}
close $report
result [expr {$markers == 0}] "router left no DRC marker ($markers)"

# Slack on extracted wires
# A negative slack passes only where signoff/pending lists its item at either corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ROUTE_SPEF)
read_spef $::env(ROUTE_SPEF)
set pending {}
if {[file exists $::env(PENDING)]} {
    set list [open $::env(PENDING)]
    foreach line [split [read $list] \n] {
        if {[regexp {^\s*(\S+:\S+)} $line -> key]} { lappend pending $key }
    }
    close $list
}
foreach {side kind} {-max setup -min hold} {
    with_output_to_variable text { report_worst_slack $side -digits 3 }
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
    set listed 0
    foreach corner {slow fast} {
        foreach key $pending {
            if {[string match $key "$::env(DESIGN_NAME):slack:$kind/func/$corner"]} { set listed 1 }
        }
    }
    result [expr {$slack >= 0 || $listed}] [format "worst %s slack %.3f ns%s" $kind $slack \
        [expr {$slack < 0 && $listed ? ", listed as pending" : ""}]]
}

# SRAM clock lead and pin margins
# Report only: the lead is a target of the tree, and the margins are judged by the slack above.
proc path_slack {args} {
    with_output_to_variable text { report_checks {*}$args -format end -group_path_count 1 -digits 3 }
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} { return $slack }
    return "none"
}
foreach clock {clk_smp clk_hk} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set mean($clock) [expr {$total / $count}]
    puts [format "SRAM pins: %s register mean arrival %.3f ns over %d clock pins (slow corner)" $clock $mean($clock) $count]
}
puts "SRAM pins: arrival at A_CLK and lead on the register mean (slow); worst slack into the pins (setup, hold) and from"
puts "SRAM pins: the read data (setup) at the slow corner, then into the pins at the fast corner (setup, hold), in ns"
foreach inst $macros {
    set name [$inst getName]
    set clock [expr {[string match "u_report/*" $name] ? "clk_hk" : "clk_smp"}]
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set inputs [get_pins $name/A_* -filter "direction==input"]
    set outputs [get_pins $name/A_DOUT*]
    puts [format "SRAM pins: %-40s %-7s %6.3f %6.3f %7s %6s %7s %7s %6s" $name $clock $arrival [expr {$mean($clock) - $arrival}] \
        [path_slack -to $inputs -path_delay max -corner slow] [path_slack -to $inputs -path_delay min -corner slow] \
        [path_slack -through $outputs -path_delay max -corner slow] \
        [path_slack -to $inputs -path_delay max -corner fast] [path_slack -to $inputs -path_delay min -corner fast]]
}

puts "$failures failed"
if {$failures} { exit 1 }
