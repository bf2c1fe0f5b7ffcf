# Global placement set-up
set block [ord::get_db_block]

# Free the unit areas for a trial of free placement
if {[info exists ::env(UNIT_AREAS_HOLD)] && !$::env(UNIT_AREAS_HOLD)} {
    foreach group [$block getGroups] {
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        if {$region ne "NULL"} { odb::dbRegion_destroy $region }
    }
    puts "Unit areas: freed before global placement"
}
