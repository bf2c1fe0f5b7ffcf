# Global placement follow-up
set block [ord::get_db_block]

# Stitch the scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Add the spare cells
# They come after the stitch, so that no chain takes a spare flop, and before the unit areas are freed,
# since each unit's clusters are spread over its area.
source [file join [file dirname [info script]] spares.tcl]

# Free the unit areas
# They have placed each unit's cells, and later buffers of repair and the clock tree join no group.
set groups 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
    incr groups
}
puts "Unit areas: $groups freed after global placement"
