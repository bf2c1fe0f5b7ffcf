# Clock tree follow-up
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_lead $::env(SRAM_CLOCK_LEAD)
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_4]

# Read the constraints against the built tree
# Port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of a rising clock edge at a pin, at the slow corner
proc clock_arrival {pin clock} {
    with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Collect the ungated nets of each tree
# A net qualifies when only buffers, delay cells and an even number of inverters lie between it and
# the clock port, and it drives fewer than 8 pins, so the tap keeps the fanout limit.
proc ungated_tree_nets {port} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set found [list [list $root ""]]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set master [[$iterm getInst] getMaster]
            if {![regexp {^sg13g2_(buf|inv|dlygate\w+)_} [$master getName] -> kind]} { continue }
            set parity [expr {($inversions + ($kind eq "inv")) % 2}]
            foreach output [[$iterm getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
                set next [$output getNet]
                lappend queue [list $next $parity]
                if {$parity == 0} { lappend found [list $next $output] }
            }
        }
    }
    set open {}
    foreach entry $found {
        set net [lindex $entry 0]
        if {[llength [$net getITerms]] < 8 && ![string match sram_clock_* [$net getName]]} { lappend open $entry }
    }
    return $open
}

# Lengthen a tree that is too short for the lead
# The report SRAM's clock is tapped at the port at best, so its registers' tree gets delay cells at the
# root until their mean arrival lies a lead and a tap buffer behind the port. Port budgets count from
# that mean and the crossings ignore clock latency, so the delay costs no path.
set mean_arrival [dict create]
foreach port [lsort -unique [dict values $::sram_clock_nets]] {
    set count 0
    while {[set mean [mean_clock_arrival $port slow]] < $sram_lead + 0.3} {
        insert_buffer -net $port -buffer_cell sg13g2_dlygate4sd3_1 \
            -buffer_name ${port}_delay_$count -net_name ${port}_delayed_$count
        estimate_parasitics -placement
        incr count
    }
    puts [format "Clock %s: %d delay cells at the root, mean register arrival %.3f ns" $port $count $mean]
    dict set mean_arrival $port $mean
}
detailed_placement

# Hang each SRAM clock pin on the tree
# The tap is the ungated net within reach whose arrival, plus a buffer and the wire to the SRAM, comes
# closest to the lead ahead of the registers' mean. A tap that comes late costs hold buffers at the SRAM
# pins, and delay cells can only make a tap later (below), so a late guess counts ten times. A first guess of the wire is corrected by the arrival that the SRAM pin
# then shows, and the closest of three tries is kept.
set reach 1000.0
dict for {sram port} $::sram_clock_nets {
    set inst [$block findInst $sram]
    set target [expr {[dict get $mean_arrival $port] - $sram_lead}]
    lassign [[$inst findITerm A_CLK] getAvgXY] -> pin_x pin_y
    set near {}
    set far {}
    foreach entry [ungated_tree_nets $port] {
        lassign $entry net driver
        if {$driver eq ""} {
            set arrival 0.0
            set location [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
            set x [$location xCenter]
            set y [$location yCenter]
        } else {
            set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $port]
            if {$arrival eq ""} { continue }
            lassign [$driver getAvgXY] -> x y
        }
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance <= $reach} { lappend near [list $net $arrival $distance] } else { lappend far [list $net $arrival $distance] }
    }
    set candidates [expr {[llength $near] ? $near : $far}]
    puts "SRAM clock: $sram has [llength $near] taps within $reach um"

    set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_[$inst getId]"]
    set buffered [odb::dbNet_create $block "sram_clock_[$inst getId]"]
    $buffered setSigType CLOCK
    [$buffer findITerm X] connect $buffered
    [$inst findITerm A_CLK] connect $buffered
    $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] $pin_y
    $buffer setPlacementStatus PLACED

    set correction 0.0
    set kept ""
    for {set round 0} {$round < 3} {incr round} {
        set best ""
        foreach candidate $candidates {
            lassign $candidate net arrival distance
            set guess [expr {$arrival + 0.1 + 0.0004 * $distance + $correction}]
            set cost [expr {$guess > $target ? 10.0 * ($guess - $target) : $target - $guess}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $guess] }
        }
        lassign $best cost net guess
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        detailed_placement
        estimate_parasitics -placement
        set actual [clock_arrival [get_pins $sram/A_CLK] $port]
        puts [format "SRAM clock: %s on %s, arrival %.3f ns for %.3f ns (guess %.3f)" $sram [$net getName] $actual $target $guess]
        if {$kept eq "" || abs($actual - $target) < abs([lindex $kept 1] - $target)} { set kept [list $net $actual] }
        set correction [expr {$correction + $actual - $guess}]
        if {abs($actual - $target) < 0.1} { break }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $kept 0]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Pad an early SRAM clock
# Tree levels lie 0.3 to 0.5 ns apart, so the best tap can still leave an SRAM well over the lead
# ahead. Delay cells go between the tap and the SRAM's clock buffer, the largest that does not pass
# the target by more than 0.05 ns each time, until the pin is within 0.1 ns of it.
set pad_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
proc pad_sram_clock {sram port target pad_cells} {
    set block [ord::get_db_block]
    set buffer_pin [[[[$block findInst $sram] findITerm A_CLK] getNet] getITerms]
    set buffer ""
    foreach iterm $buffer_pin {
        if {[$iterm isOutputSignal]} { set buffer [[$iterm getInst] getName] }
    }
    set count 0
    set arrival [clock_arrival [get_pins $sram/A_CLK] $port]
    while {$arrival < $target - 0.1 && $count < 12} {
        set name "${buffer}_pad_$count"
        insert_buffer -load_pins [get_pins $buffer/A] -buffer_cell [lindex $pad_cells 0] -buffer_name $name \
            -net_name "${name}_net"
        # The new cell drives the clock buffer's input; the tool may have added a number to its name.
        foreach iterm [[[[$block findInst $buffer] findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set name [[$iterm getInst] getName] }
        }
        foreach cell $pad_cells {
            if {$cell ne [lindex $pad_cells 0]} { replace_cell [get_cells $name] $cell }
            detailed_placement
            estimate_parasitics -placement
            set next [clock_arrival [get_pins $sram/A_CLK] $port]
            if {$next <= $target + 0.05} { break }
        }
        puts [format "SRAM clock: %s padded with %s, arrival %.3f ns for %.3f ns" $sram $cell $next $target]
        set arrival $next
        incr count
        if {$next > $target + 0.05} { break }
    }
}
dict for {sram port} $::sram_clock_nets {
    pad_sram_clock $sram $port [expr {[dict get $mean_arrival $port] - $sram_lead}] $pad_cells
}
global_connect
detailed_placement
estimate_parasitics -placement

# Keep a buffer at every port
# A switching port must meet a buffer, not logic, and placement leaves the ports bare. Each bare port
# gets a buffer of its own, kept by dont_touch from here on, ahead of repair, so that repair times the
# ports' final paths. Buffered after repair, the pass-through inputs lost 0.05 ns of the hold that
# repair had left them. The port keeps its net, whose name the netlist gives the port, and the cells
# move to a new one.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set kept {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        lappend kept [[[lindex $iterms 0] getInst] getName]
        continue
    }
    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_[$bterm getId]"]
    set inner [odb::dbNet_create $block "port_net_[$bterm getId]"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    lappend kept [$buffer getName]
    puts "Port buffer: [$bterm getName]"
}
set_dont_touch [get_cells $kept]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Read the constraints for repair, with more hold at the inputs
# The port budgets count from the register nearest the mean clock arrival, and the SRAM taps, their
# padding and the port buffers change the tree after the first reading, so the constraints are read
# again before each repair. With the reference register of the first reading, repair left the inputs
# 0.058 ns of hold where it aimed at 0.1 ns. Read again, repair still left 0.079 ns in its own two-corner
# session and 0.069 ns in a session of the fast corner alone, as the sign-off reads it, since the two
# sessions pick different reference registers. The inputs' hold is therefore repaired against an input
# delay 0.05 ns below the constraints' own (run record "Layout of release 1.3").
proc read_repair_constraints {} {
    source $::env(FLOW_SDC)
    set_input_delay {*}$sample_clock -min -0.05 [get_ports {chan_valid[*] chan_data[*] wb_in[*]}]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# Repair setup and hold at both corners
read_repair_constraints
repair_timing_helper

# Pad again where repair moved the registers' mean arrival, and repair what that changes
set padded 0
dict for {sram port} $::sram_clock_nets {
    set target [expr {[mean_clock_arrival $port slow] - $sram_lead}]
    if {[clock_arrival [get_pins $sram/A_CLK] $port] < $target - 0.1} {
        pad_sram_clock $sram $port $target $pad_cells
        set padded 1
    }
}
if {$padded} {
    global_connect
    detailed_placement
    read_repair_constraints
    repair_timing_helper
}

# Report the tree
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [format "Clock %s: mean register arrival %.3f ns at the slow corner" $name [mean_clock_arrival $name slow]]
}
dict for {sram port} $::sram_clock_nets {
    set arrival [clock_arrival [get_pins $sram/A_CLK] $port]
    puts [format "SRAM clock: %s arrives at %.3f ns, %.3f ns ahead of its registers" $sram $arrival \
        [expr {[mean_clock_arrival $port slow] - $arrival}]]
}
report_clock_skew
