# Flat port slack
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# Read the sign-off's extraction of the same layout
# Instance names hold the hierarchy's slashes, so the SPEF's own divider is taken while it is read.
set spef $::env(FLAT_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Write each port's worst slack
set target [open $::env(FLAT_PORTS) w]
set count 0
foreach port [get_ports *] {
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {$slack eq "" || abs($slack) > 1e20} continue
        puts $target "[get_full_name $port]\t$side\t$slack"
        incr count
    }
}
close $target
if {$count == 0} { error "no port slack in the flat timing" }
puts "Flat ports: $count figures in $::env(FLAT_PORTS)"
