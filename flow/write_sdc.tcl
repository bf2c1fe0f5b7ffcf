# Constraints of one mode for the hand-off
# The project's SDC finds its reference pins for the port budgets on the built clock tree, through the
# sign-off's SDC procedures. The hand-off copy is written after reading it against the final layout, so
# it names those pins and needs none of those procedures.
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC)
