# SRAM clock pins off the tree
# Every SRAM is clocked about 1 ns ahead of its registers, which gives its data and mask pins their
# hold time. The tree is built over the registers alone, and flow/cts.tcl hangs each SRAM clock pin
# higher in the tree afterwards.
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    dict set ::sram_clock_nets [$inst getName] [$net getName]
    $pin disconnect
    puts "SRAM clock: [$inst getName] taken off [$net getName]"
}
