# Die outline from the synthesized area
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

# Size the core for the starting utilization
# The die is twice as tall as it is wide, and the core sits CORE_MARGIN inside it on every side.
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set margin $::env(CORE_MARGIN)
set aspect $::env(DIE_ASPECT_RATIO)
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set a $aspect
set b [expr {-2.0 * $margin * (1 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# Snap the core to whole sites and rows
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} { break }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($aspect * $die_width - 2 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Outline: cells %.0f um2 with %d scan flops, SRAMs %.0f um2" $cell_area $flops $sram_area]
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
