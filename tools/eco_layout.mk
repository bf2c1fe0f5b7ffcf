# Layout tool commands of the metal-only ECO

# Spare cells connected on the routed base database
ECO_SPARES_COMMAND = $(LAYPNR) -exit -no_init -threads $(THREADS) flow/eco_spares.tcl

# Routing of the nets that take new pins
ECO_ROUTE_COMMAND = $(LAYPNR) -exit -no_init -threads $(THREADS) flow/eco_route.tcl

# Database of the merged layout
ECO_DATABASE_COMMAND = $(LAYPNR) -exit -no_init flow/eco_database.tcl
