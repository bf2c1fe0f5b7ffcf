# Power grid

# Supply connections
# Both SRAM supplies, periphery and array, run on the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the rows and the pass-through bus
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set bus_low 1e9
set bus_high -1e9
foreach bterm [$block getBTerms] {
    if {![string match {wb_in*} [$bterm getName]]} { continue }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set bus_low [expr {min($bus_low, double([$box yMin]) / $dbu)}]
            set bus_high [expr {max($bus_high, double([$box yMax]) / $dbu)}]
        }
    }
}

# Place the Metal5 strap pairs between the rails, clear of the bus
# Each pair is a VDD strap over the middle of one row and a VSS strap over the middle of the next, so
# the Metal1 to TopMetal1 via stacks on the rails keep their Metal5 landing (PDN-0179 otherwise). Pairs
# repeat every 40 rows, and the offset puts the corridor's bus in the middle of the gap between two.
set strap_width 1.8
set strap_pitch [expr {40 * $row_height}]
set bus_middle [expr {($bus_low + $bus_high) / 2.0 - $core_bottom}]
set pair_row [expr {round(($bus_middle - $strap_pitch / 2.0) / $row_height)}]
set pair_row [expr {(($pair_row % 40) + 40) % 40}]
set strap_offset [expr {($pair_row - 0.5) * $row_height}]
if {$strap_offset < $row_height} { set strap_offset [expr {$strap_offset + $strap_pitch}] }
set strap_spacing [expr {$row_height - $strap_width}]
puts [format "Metal5 straps: pitch %.2f um, first VDD strap %.2f um above the core, bus at y %.2f to %.2f" \
    $strap_pitch $strap_offset $bus_low $bus_high]

# Core grid
# TopMetal1 straps are the block's supply pins, which the chip joins from TopMetal2. The rails reach
# them by via stacks, and the Metal5 straps join the TopMetal1 straps across the core.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
# The SRAM's supply pins run upright on Metal4: VDD! below 38.8 um, VDDARRAY! above 45.5 um and VSS!
# over the full height. Metal5 straps every 20 um cross both VDD zones in either orientation.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
