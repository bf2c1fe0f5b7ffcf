# Scan flop swap
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each reset flop by its scan twin under the same name
# The twins have two more pins, which odb's swapMaster refuses, so each flop is made anew.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_dfrbpq_(\d)$} [[$inst getMaster] getName] -> size]} { continue }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_$size] $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops now sg13g2_sdfrbpq"

# Read the constraints again
# Exceptions that named the old flops' pins were dropped with them, and their names still hold.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
