# Unit areas at placement
# The floorplan's bands place the SRAMs, the corridor and the pins, and placement holds no unit to them.
# These are the heights, bottom and top in um, between which placement puts each unit's cells, from the
# placed DEF of release 1.2. Lane 0 fills the north and the west side down past lane 1's context SRAM,
# lane 1 the east side from lane 0's moment SRAM down past the corridor, and the estimator the south and
# the west edge up past lane 1's moment SRAM. Holding each unit in its band by regions cost 17% of wire and
# 0.4 ns of setup slack after the clock tree, and global routing overflowed (run record "Layout of
# release 1.2"). The settings are kept out of config.mk, so that redrawing them reruns no stage.
# At most BAND_LEAK_LIMIT percent of a unit's cell area may lie outside its area.
export UNIT_BANDS = g_lane[0]:1100:3090 g_lane[1]:320:2460 u_cfg_decode:560:2380 u_estimator:0:1600 \
                    u_report:0:460 u_result_fifo:230:700 u_wb_pipe:590:780
export BAND_LEAK_LIMIT = 1
