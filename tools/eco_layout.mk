# Layout tool command of the ECO

# ECO session on the routed base database
ECO_LAYOUT_COMMAND = $(LAYPNR) -exit -no_init -threads $(THREADS) flow/eco.tcl
