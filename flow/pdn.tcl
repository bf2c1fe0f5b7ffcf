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

# Core grid
# TopMetal1 straps are the block's supply pins, which the chip joins from TopMetal2. The rails reach
# them by via stacks. Metal5 straps across the rows would cut those stacks (PDN-0179), so Metal5 is
# used only over the SRAMs, and the corridor keeps all of its Metal5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The SRAM's supply pins run upright on Metal4: VDD! below 38.8 um, VDDARRAY! above 45.5 um and VSS!
# over the full height. Metal5 straps every 20 um cross both VDD zones in either orientation.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
