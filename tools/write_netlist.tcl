# Saved database to Verilog
read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
