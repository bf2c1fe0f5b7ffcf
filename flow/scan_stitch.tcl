# Scan chain stitching
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Sort the scan flops by clock
# Chain 15 takes every clk_hk flop. The clk_smp flops are split into vertical strips of equal count.
set housekeeping [dict create]
foreach cell [all_registers -clock clk_hk -cells] { dict set housekeeping [[sta::sta_to_db_inst $cell] getName] 1 }
set smp_flops {}
set hk_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} { continue }
    lassign [$inst getLocation] x y
    set entry [list [$inst getName] $x $y]
    if {[dict exists $housekeeping [$inst getName]]} { lappend hk_flops $entry } else { lappend smp_flops $entry }
}
puts "Scan stitch: [llength $smp_flops] clk_smp flops, [llength $hk_flops] clk_hk flops"

# Order a group from the south edge up its west half and back down its east half
# Both ends of the chain then lie near the south edge, where its ports are.
proc serpentine {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $up $down]
}
set groups {}
set by_x [lsort -integer -index 1 $smp_flops]
set smp_chains [expr {$chains - 1}]
set size [expr {double([llength $by_x]) / $smp_chains}]
for {set chain 0} {$chain < $smp_chains} {incr chain} {
    set first [expr {round($chain * $size)}]
    set last [expr {round(($chain + 1) * $size) - 1}]
    lappend groups [serpentine [lrange $by_x $first $last]]
}
lappend groups [serpentine $hk_flops]

# Keep a synchronizer's first stage off the end of a chain
# Its output would reach scan_out, a second reader beside the second stage. The last flop that is no
# first stage moves to the end.
set first_stage $::env(SYNC_FIRST_STAGE)
set ordered {}
foreach group $groups {
    set end [expr {[llength $group] - 1}]
    while {$end > 0 && [regexp $first_stage [lindex $group $end 0]]} { incr end -1 }
    lappend ordered [concat [lreplace $group $end $end] [list [lindex $group $end]]]
}

# Stitch each chain from scan_in through SCD and Q to scan_out
# The scan outputs are tied low in the RTL, so each one's tie cell is removed first.
set chain 0
foreach group $ordered {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $group {
        set flop [$block findInst [lindex $entry 0]]
        [$flop findITerm SCD] connect $previous
        set output [$flop findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getId]"]
            $output connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    $port connect $previous
    if {[llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
    puts [format "Scan chain %2d: %5d flops, ends at %s" $chain [llength $group] [lindex $group end 0]]
    incr chain
}
