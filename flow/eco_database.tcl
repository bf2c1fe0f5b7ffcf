# Database of a metal-only ECO
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM).lef
read_def $::env(ECO_MERGED_DEF)
set block [ord::get_db_block]

# Keep the spares dont_touch, as in the base release
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
puts "ECO database: [llength [$block getInsts]] instances, $spares combinational spares dont_touch"

check_antennas -report_file $::env(ECO_REPORTS)/antenna.log
write_db $::env(ECO_DB)
