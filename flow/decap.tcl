# Decap ahead of detailed routing

# Fill the row gaps with decap
# Decap placed before detailed routing is seen by the router, which keeps its wires and vias clear of
# the decap's Metal1. The narrow fill cells close the gaps that no decap fits.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

# Connect the new supply pins
global_connect
