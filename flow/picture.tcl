# Picture of the routed block
# Reads the technology, cell and SRAM views and the final DEF, and saves a small picture of the whole
# die with the SRAMs, the cells and the power grid.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM).lef
read_def $::env(LAYOUT_DEF)

# Routing and fill are left out, so that the SRAMs, the cell rows and the grid show.
set options {}
foreach {control value} {
    "Nets/Signal" false "Nets/Clock" false "Nets/Reset" false "Nets/Tie off" false
    "Instances/Physical/Fill cell" false "Layers/Metal2" false "Layers/Metal3" false "Layers/Metal4" false
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
