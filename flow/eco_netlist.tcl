# ECO netlist session
read_db $::env(LAYOUT_DB)

# Remove the fill cells, as the layout session does before its edits
remove_fillers

# Apply the edits
source flow/eco_edit.tcl
source $::env(ECO_EDITS)

# Write the edited netlist
write_verilog $::env(ECO_NETLIST)
