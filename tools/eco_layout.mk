# Layout tool command of the release 1.1 ECO

# ECO session on the routed release 1.0 database
ECO_LAYOUT_COMMAND = $(LAYPNR) -exit -no_init -threads $(THREADS) flow/eco.tcl
