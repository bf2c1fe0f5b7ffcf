# Parasitics of the routed layout for the hand-off views
# OpenROAD's extractor reads the final DEF with the kit's extraction rules at nominal. The views and the
# hand-off SPEF are made from this extraction, which gives the same parasitics as the sign-off's, rather
# than from the layout flow's own SPEF, which read a report-unit path about 0.15 ns faster
# (runs/layout_1.2.rst, section "View timing").
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM).lef
read_def $::env(LAYOUT_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_SPEF).tmp

# Check that every routed signal net was extracted
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { incr routed }
}
set source [open $::env(VIEW_SPEF).tmp]
set extracted 0
while {[gets $source line] >= 0} {
    if {[string match "\*D_NET *" $line]} { incr extracted }
}
close $source
puts "Extracted $extracted nets of $routed routed signal nets"
if {$extracted == 0 || $extracted < $routed} {
    error "the SPEF holds $extracted nets, fewer than the $routed routed signal nets"
}
file rename -force $::env(VIEW_SPEF).tmp $::env(VIEW_SPEF)
