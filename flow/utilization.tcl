# Starting utilization of the fixed outline
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and SRAM area, each flop counted as its scan twin
set cell_area 0.0
set sram_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    if {[regexp {^sg13g2_dfrbpq_(\d)$} [$master getName] -> size]} {
        set master [$db findMaster sg13g2_sdfrbpq_$size]
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Report against the core of CORE_AREA
lassign $::env(CORE_AREA) left bottom right top
set core_area [expr {($right - $left) * ($top - $bottom)}]
puts [format "Outline: cells %.0f um2 with %d scan flops, SRAMs %.0f um2" $cell_area $flops $sram_area]
puts [format "Outline: die %s, core %.2f x %.2f um, starting utilization %.1f%%" \
    $::env(DIE_AREA) [expr {$right - $left}] [expr {$top - $bottom}] \
    [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]
