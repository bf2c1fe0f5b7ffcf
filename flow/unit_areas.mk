# Unit areas at placement
# The floorplan draws each unit's area before placement (flow/floorplan.tcl) and writes it into the
# floorplan DEF as a region with the unit's cells as its group. At most BAND_LEAK_LIMIT percent of a
# unit's cell area may lie outside its area in the placed design. The setting is kept out of config.mk,
# so that changing it reruns no stage.
export BAND_LEAK_LIMIT = 1
