# Arzamas-ESNO sign-off
include = "signoff/esno.limits.toml"
design = "design.json"
# A whole run reads 140,000 cells with parasitics; every tool gets twice its usual time.
patience = 2

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[files]
synth = "build/esno/synth.v"
def = "build/esno/final.def"
gds = "build/esno/final.gds"

# Hand-off views
# make views-commit copies them into views/ from the views that make views builds.
[[rebuilt]]
committed = "views/esno.lef"
built = "build/esno/views/esno.lef"

[[rebuilt]]
committed = "views/esno_slow.lib"
built = "build/esno/views/esno_slow.lib"

[[rebuilt]]
committed = "views/esno_fast.lib"
built = "build/esno/views/esno_fast.lib"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/esno_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esno_shift.sdc"]

# Board side of every port: driven by sg13g2_buf_4, loaded with 10 fF
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports, 2 ns each way for the tester
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.0]

# Shift mode keeps the functional port delays
[[timing.port]]
name = "chan_*"
modes = ["shift"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = "wb_in*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "wb_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# SRAM read data
# The SRAM's Liberty states the A_DOUT load limit as 6.4e-14 in a library counted in picofarads, which
# no net meets. Its delay tables end at 64 fF, and the flow holds the read nets to that.
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "Liberty gives max_capacitance 6.4e-14 in a pF library, a unit slip for the 64 fF at which its tables end"

# Supply feed points
# The chip's TopMetal2 straps are assumed to run east to west every 302.4 um for each net (VDD at
# y = 75.6 + 302.4 k, VSS 151.2 um above), and to meet every TopMetal1 strap of their net, which
# run north to south every 75.6 um for each net. make signoff checks the list against the DEF.
# Feed points written by scripts/feed_points.py; do not edit by hand
[power]
sources.VDD = [
    ["TopMetal1", 61.48, 75.6], ["TopMetal1", 137.08, 75.6], ["TopMetal1", 212.68, 75.6], ["TopMetal1", 288.28, 75.6], ["TopMetal1", 363.88, 75.6], ["TopMetal1", 439.48, 75.6], ["TopMetal1", 515.08, 75.6], ["TopMetal1", 590.68, 75.6], ["TopMetal1", 666.28, 75.6], ["TopMetal1", 741.88, 75.6],
    ["TopMetal1", 817.48, 75.6], ["TopMetal1", 893.08, 75.6], ["TopMetal1", 968.68, 75.6], ["TopMetal1", 1044.28, 75.6], ["TopMetal1", 1119.88, 75.6], ["TopMetal1", 1195.48, 75.6], ["TopMetal1", 1271.08, 75.6], ["TopMetal1", 1346.68, 75.6], ["TopMetal1", 1422.28, 75.6], ["TopMetal1", 1497.88, 75.6],
    ["TopMetal1", 61.48, 378.0], ["TopMetal1", 137.08, 378.0], ["TopMetal1", 212.68, 378.0], ["TopMetal1", 288.28, 378.0], ["TopMetal1", 363.88, 378.0], ["TopMetal1", 439.48, 378.0], ["TopMetal1", 515.08, 378.0], ["TopMetal1", 590.68, 378.0], ["TopMetal1", 666.28, 378.0], ["TopMetal1", 741.88, 378.0],
    ["TopMetal1", 817.48, 378.0], ["TopMetal1", 893.08, 378.0], ["TopMetal1", 968.68, 378.0], ["TopMetal1", 1044.28, 378.0], ["TopMetal1", 1119.88, 378.0], ["TopMetal1", 1195.48, 378.0], ["TopMetal1", 1271.08, 378.0], ["TopMetal1", 1346.68, 378.0], ["TopMetal1", 1422.28, 378.0], ["TopMetal1", 1497.88, 378.0],
    ["TopMetal1", 61.48, 680.4], ["TopMetal1", 137.08, 680.4], ["TopMetal1", 212.68, 680.4], ["TopMetal1", 288.28, 680.4], ["TopMetal1", 363.88, 680.4], ["TopMetal1", 439.48, 680.4], ["TopMetal1", 515.08, 680.4], ["TopMetal1", 590.68, 680.4], ["TopMetal1", 666.28, 680.4], ["TopMetal1", 741.88, 680.4],
    ["TopMetal1", 817.48, 680.4], ["TopMetal1", 893.08, 680.4], ["TopMetal1", 968.68, 680.4], ["TopMetal1", 1044.28, 680.4], ["TopMetal1", 1119.88, 680.4], ["TopMetal1", 1195.48, 680.4], ["TopMetal1", 1271.08, 680.4], ["TopMetal1", 1346.68, 680.4], ["TopMetal1", 1422.28, 680.4], ["TopMetal1", 1497.88, 680.4],
    ["TopMetal1", 61.48, 982.8], ["TopMetal1", 137.08, 982.8], ["TopMetal1", 212.68, 982.8], ["TopMetal1", 288.28, 982.8], ["TopMetal1", 363.88, 982.8], ["TopMetal1", 439.48, 982.8], ["TopMetal1", 515.08, 982.8], ["TopMetal1", 590.68, 982.8], ["TopMetal1", 666.28, 982.8], ["TopMetal1", 741.88, 982.8],
    ["TopMetal1", 817.48, 982.8], ["TopMetal1", 893.08, 982.8], ["TopMetal1", 968.68, 982.8], ["TopMetal1", 1044.28, 982.8], ["TopMetal1", 1119.88, 982.8], ["TopMetal1", 1195.48, 982.8], ["TopMetal1", 1271.08, 982.8], ["TopMetal1", 1346.68, 982.8], ["TopMetal1", 1422.28, 982.8], ["TopMetal1", 1497.88, 982.8],
    ["TopMetal1", 61.48, 1285.2], ["TopMetal1", 137.08, 1285.2], ["TopMetal1", 212.68, 1285.2], ["TopMetal1", 288.28, 1285.2], ["TopMetal1", 363.88, 1285.2], ["TopMetal1", 439.48, 1285.2], ["TopMetal1", 515.08, 1285.2], ["TopMetal1", 590.68, 1285.2], ["TopMetal1", 666.28, 1285.2], ["TopMetal1", 741.88, 1285.2],
    ["TopMetal1", 817.48, 1285.2], ["TopMetal1", 893.08, 1285.2], ["TopMetal1", 968.68, 1285.2], ["TopMetal1", 1044.28, 1285.2], ["TopMetal1", 1119.88, 1285.2], ["TopMetal1", 1195.48, 1285.2], ["TopMetal1", 1271.08, 1285.2], ["TopMetal1", 1346.68, 1285.2], ["TopMetal1", 1422.28, 1285.2], ["TopMetal1", 1497.88, 1285.2],
    ["TopMetal1", 61.48, 1587.6], ["TopMetal1", 137.08, 1587.6], ["TopMetal1", 212.68, 1587.6], ["TopMetal1", 288.28, 1587.6], ["TopMetal1", 363.88, 1587.6], ["TopMetal1", 439.48, 1587.6], ["TopMetal1", 515.08, 1587.6], ["TopMetal1", 590.68, 1587.6], ["TopMetal1", 666.28, 1587.6], ["TopMetal1", 741.88, 1587.6],
    ["TopMetal1", 817.48, 1587.6], ["TopMetal1", 893.08, 1587.6], ["TopMetal1", 968.68, 1587.6], ["TopMetal1", 1044.28, 1587.6], ["TopMetal1", 1119.88, 1587.6], ["TopMetal1", 1195.48, 1587.6], ["TopMetal1", 1271.08, 1587.6], ["TopMetal1", 1346.68, 1587.6], ["TopMetal1", 1422.28, 1587.6], ["TopMetal1", 1497.88, 1587.6],
    ["TopMetal1", 61.48, 1890.0], ["TopMetal1", 137.08, 1890.0], ["TopMetal1", 212.68, 1890.0], ["TopMetal1", 288.28, 1890.0], ["TopMetal1", 363.88, 1890.0], ["TopMetal1", 439.48, 1890.0], ["TopMetal1", 515.08, 1890.0], ["TopMetal1", 590.68, 1890.0], ["TopMetal1", 666.28, 1890.0], ["TopMetal1", 741.88, 1890.0],
    ["TopMetal1", 817.48, 1890.0], ["TopMetal1", 893.08, 1890.0], ["TopMetal1", 968.68, 1890.0], ["TopMetal1", 1044.28, 1890.0], ["TopMetal1", 1119.88, 1890.0], ["TopMetal1", 1195.48, 1890.0], ["TopMetal1", 1271.08, 1890.0], ["TopMetal1", 1346.68, 1890.0], ["TopMetal1", 1422.28, 1890.0], ["TopMetal1", 1497.88, 1890.0],
    ["TopMetal1", 61.48, 2192.4], ["TopMetal1", 137.08, 2192.4], ["TopMetal1", 212.68, 2192.4], ["TopMetal1", 288.28, 2192.4], ["TopMetal1", 363.88, 2192.4], ["TopMetal1", 439.48, 2192.4], ["TopMetal1", 515.08, 2192.4], ["TopMetal1", 590.68, 2192.4], ["TopMetal1", 666.28, 2192.4], ["TopMetal1", 741.88, 2192.4],
    ["TopMetal1", 817.48, 2192.4], ["TopMetal1", 893.08, 2192.4], ["TopMetal1", 968.68, 2192.4], ["TopMetal1", 1044.28, 2192.4], ["TopMetal1", 1119.88, 2192.4], ["TopMetal1", 1195.48, 2192.4], ["TopMetal1", 1271.08, 2192.4], ["TopMetal1", 1346.68, 2192.4], ["TopMetal1", 1422.28, 2192.4], ["TopMetal1", 1497.88, 2192.4],
    ["TopMetal1", 61.48, 2494.8], ["TopMetal1", 137.08, 2494.8], ["TopMetal1", 212.68, 2494.8], ["TopMetal1", 288.28, 2494.8], ["TopMetal1", 363.88, 2494.8], ["TopMetal1", 439.48, 2494.8], ["TopMetal1", 515.08, 2494.8], ["TopMetal1", 590.68, 2494.8], ["TopMetal1", 666.28, 2494.8], ["TopMetal1", 741.88, 2494.8],
    ["TopMetal1", 817.48, 2494.8], ["TopMetal1", 893.08, 2494.8], ["TopMetal1", 968.68, 2494.8], ["TopMetal1", 1044.28, 2494.8], ["TopMetal1", 1119.88, 2494.8], ["TopMetal1", 1195.48, 2494.8], ["TopMetal1", 1271.08, 2494.8], ["TopMetal1", 1346.68, 2494.8], ["TopMetal1", 1422.28, 2494.8], ["TopMetal1", 1497.88, 2494.8],
    ["TopMetal1", 61.48, 2797.2], ["TopMetal1", 137.08, 2797.2], ["TopMetal1", 212.68, 2797.2], ["TopMetal1", 288.28, 2797.2], ["TopMetal1", 363.88, 2797.2], ["TopMetal1", 439.48, 2797.2], ["TopMetal1", 515.08, 2797.2], ["TopMetal1", 590.68, 2797.2], ["TopMetal1", 666.28, 2797.2], ["TopMetal1", 741.88, 2797.2],
    ["TopMetal1", 817.48, 2797.2], ["TopMetal1", 893.08, 2797.2], ["TopMetal1", 968.68, 2797.2], ["TopMetal1", 1044.28, 2797.2], ["TopMetal1", 1119.88, 2797.2], ["TopMetal1", 1195.48, 2797.2], ["TopMetal1", 1271.08, 2797.2], ["TopMetal1", 1346.68, 2797.2], ["TopMetal1", 1422.28, 2797.2], ["TopMetal1", 1497.88, 2797.2],
]
sources.VSS = [
    ["TopMetal1", 23.68, 226.8], ["TopMetal1", 99.28, 226.8], ["TopMetal1", 174.88, 226.8], ["TopMetal1", 250.48, 226.8], ["TopMetal1", 326.08, 226.8], ["TopMetal1", 401.68, 226.8], ["TopMetal1", 477.28, 226.8], ["TopMetal1", 552.88, 226.8], ["TopMetal1", 628.48, 226.8], ["TopMetal1", 704.08, 226.8],
    ["TopMetal1", 779.68, 226.8], ["TopMetal1", 855.28, 226.8], ["TopMetal1", 930.88, 226.8], ["TopMetal1", 1006.48, 226.8], ["TopMetal1", 1082.08, 226.8], ["TopMetal1", 1157.68, 226.8], ["TopMetal1", 1233.28, 226.8], ["TopMetal1", 1308.88, 226.8], ["TopMetal1", 1384.48, 226.8], ["TopMetal1", 1460.08, 226.8],
    ["TopMetal1", 23.68, 529.2], ["TopMetal1", 99.28, 529.2], ["TopMetal1", 174.88, 529.2], ["TopMetal1", 250.48, 529.2], ["TopMetal1", 326.08, 529.2], ["TopMetal1", 401.68, 529.2], ["TopMetal1", 477.28, 529.2], ["TopMetal1", 552.88, 529.2], ["TopMetal1", 628.48, 529.2], ["TopMetal1", 704.08, 529.2],
    ["TopMetal1", 779.68, 529.2], ["TopMetal1", 855.28, 529.2], ["TopMetal1", 930.88, 529.2], ["TopMetal1", 1006.48, 529.2], ["TopMetal1", 1082.08, 529.2], ["TopMetal1", 1157.68, 529.2], ["TopMetal1", 1233.28, 529.2], ["TopMetal1", 1308.88, 529.2], ["TopMetal1", 1384.48, 529.2], ["TopMetal1", 1460.08, 529.2],
    ["TopMetal1", 23.68, 831.6], ["TopMetal1", 99.28, 831.6], ["TopMetal1", 174.88, 831.6], ["TopMetal1", 250.48, 831.6], ["TopMetal1", 326.08, 831.6], ["TopMetal1", 401.68, 831.6], ["TopMetal1", 477.28, 831.6], ["TopMetal1", 552.88, 831.6], ["TopMetal1", 628.48, 831.6], ["TopMetal1", 704.08, 831.6],
    ["TopMetal1", 779.68, 831.6], ["TopMetal1", 855.28, 831.6], ["TopMetal1", 930.88, 831.6], ["TopMetal1", 1006.48, 831.6], ["TopMetal1", 1082.08, 831.6], ["TopMetal1", 1157.68, 831.6], ["TopMetal1", 1233.28, 831.6], ["TopMetal1", 1308.88, 831.6], ["TopMetal1", 1384.48, 831.6], ["TopMetal1", 1460.08, 831.6],
    ["TopMetal1", 23.68, 1134.0], ["TopMetal1", 99.28, 1134.0], ["TopMetal1", 174.88, 1134.0], ["TopMetal1", 250.48, 1134.0], ["TopMetal1", 326.08, 1134.0], ["TopMetal1", 401.68, 1134.0], ["TopMetal1", 477.28, 1134.0], ["TopMetal1", 552.88, 1134.0], ["TopMetal1", 628.48, 1134.0], ["TopMetal1", 704.08, 1134.0],
    ["TopMetal1", 779.68, 1134.0], ["TopMetal1", 855.28, 1134.0], ["TopMetal1", 930.88, 1134.0], ["TopMetal1", 1006.48, 1134.0], ["TopMetal1", 1082.08, 1134.0], ["TopMetal1", 1157.68, 1134.0], ["TopMetal1", 1233.28, 1134.0], ["TopMetal1", 1308.88, 1134.0], ["TopMetal1", 1384.48, 1134.0], ["TopMetal1", 1460.08, 1134.0],
    ["TopMetal1", 23.68, 1436.4], ["TopMetal1", 99.28, 1436.4], ["TopMetal1", 174.88, 1436.4], ["TopMetal1", 250.48, 1436.4], ["TopMetal1", 326.08, 1436.4], ["TopMetal1", 401.68, 1436.4], ["TopMetal1", 477.28, 1436.4], ["TopMetal1", 552.88, 1436.4], ["TopMetal1", 628.48, 1436.4], ["TopMetal1", 704.08, 1436.4],
    ["TopMetal1", 779.68, 1436.4], ["TopMetal1", 855.28, 1436.4], ["TopMetal1", 930.88, 1436.4], ["TopMetal1", 1006.48, 1436.4], ["TopMetal1", 1082.08, 1436.4], ["TopMetal1", 1157.68, 1436.4], ["TopMetal1", 1233.28, 1436.4], ["TopMetal1", 1308.88, 1436.4], ["TopMetal1", 1384.48, 1436.4], ["TopMetal1", 1460.08, 1436.4],
    ["TopMetal1", 23.68, 1738.8], ["TopMetal1", 99.28, 1738.8], ["TopMetal1", 174.88, 1738.8], ["TopMetal1", 250.48, 1738.8], ["TopMetal1", 326.08, 1738.8], ["TopMetal1", 401.68, 1738.8], ["TopMetal1", 477.28, 1738.8], ["TopMetal1", 552.88, 1738.8], ["TopMetal1", 628.48, 1738.8], ["TopMetal1", 704.08, 1738.8],
    ["TopMetal1", 779.68, 1738.8], ["TopMetal1", 855.28, 1738.8], ["TopMetal1", 930.88, 1738.8], ["TopMetal1", 1006.48, 1738.8], ["TopMetal1", 1082.08, 1738.8], ["TopMetal1", 1157.68, 1738.8], ["TopMetal1", 1233.28, 1738.8], ["TopMetal1", 1308.88, 1738.8], ["TopMetal1", 1384.48, 1738.8], ["TopMetal1", 1460.08, 1738.8],
    ["TopMetal1", 23.68, 2041.2], ["TopMetal1", 99.28, 2041.2], ["TopMetal1", 174.88, 2041.2], ["TopMetal1", 250.48, 2041.2], ["TopMetal1", 326.08, 2041.2], ["TopMetal1", 401.68, 2041.2], ["TopMetal1", 477.28, 2041.2], ["TopMetal1", 552.88, 2041.2], ["TopMetal1", 628.48, 2041.2], ["TopMetal1", 704.08, 2041.2],
    ["TopMetal1", 779.68, 2041.2], ["TopMetal1", 855.28, 2041.2], ["TopMetal1", 930.88, 2041.2], ["TopMetal1", 1006.48, 2041.2], ["TopMetal1", 1082.08, 2041.2], ["TopMetal1", 1157.68, 2041.2], ["TopMetal1", 1233.28, 2041.2], ["TopMetal1", 1308.88, 2041.2], ["TopMetal1", 1384.48, 2041.2], ["TopMetal1", 1460.08, 2041.2],
    ["TopMetal1", 23.68, 2343.6], ["TopMetal1", 99.28, 2343.6], ["TopMetal1", 174.88, 2343.6], ["TopMetal1", 250.48, 2343.6], ["TopMetal1", 326.08, 2343.6], ["TopMetal1", 401.68, 2343.6], ["TopMetal1", 477.28, 2343.6], ["TopMetal1", 552.88, 2343.6], ["TopMetal1", 628.48, 2343.6], ["TopMetal1", 704.08, 2343.6],
    ["TopMetal1", 779.68, 2343.6], ["TopMetal1", 855.28, 2343.6], ["TopMetal1", 930.88, 2343.6], ["TopMetal1", 1006.48, 2343.6], ["TopMetal1", 1082.08, 2343.6], ["TopMetal1", 1157.68, 2343.6], ["TopMetal1", 1233.28, 2343.6], ["TopMetal1", 1308.88, 2343.6], ["TopMetal1", 1384.48, 2343.6], ["TopMetal1", 1460.08, 2343.6],
    ["TopMetal1", 23.68, 2646.0], ["TopMetal1", 99.28, 2646.0], ["TopMetal1", 174.88, 2646.0], ["TopMetal1", 250.48, 2646.0], ["TopMetal1", 326.08, 2646.0], ["TopMetal1", 401.68, 2646.0], ["TopMetal1", 477.28, 2646.0], ["TopMetal1", 552.88, 2646.0], ["TopMetal1", 628.48, 2646.0], ["TopMetal1", 704.08, 2646.0],
    ["TopMetal1", 779.68, 2646.0], ["TopMetal1", 855.28, 2646.0], ["TopMetal1", 930.88, 2646.0], ["TopMetal1", 1006.48, 2646.0], ["TopMetal1", 1082.08, 2646.0], ["TopMetal1", 1157.68, 2646.0], ["TopMetal1", 1233.28, 2646.0], ["TopMetal1", 1308.88, 2646.0], ["TopMetal1", 1384.48, 2646.0], ["TopMetal1", 1460.08, 2646.0],
    ["TopMetal1", 23.68, 2948.4], ["TopMetal1", 99.28, 2948.4], ["TopMetal1", 174.88, 2948.4], ["TopMetal1", 250.48, 2948.4], ["TopMetal1", 326.08, 2948.4], ["TopMetal1", 401.68, 2948.4], ["TopMetal1", 477.28, 2948.4], ["TopMetal1", 552.88, 2948.4], ["TopMetal1", 628.48, 2948.4], ["TopMetal1", 704.08, 2948.4],
    ["TopMetal1", 779.68, 2948.4], ["TopMetal1", 855.28, 2948.4], ["TopMetal1", 930.88, 2948.4], ["TopMetal1", 1006.48, 2948.4], ["TopMetal1", 1082.08, 2948.4], ["TopMetal1", 1157.68, 2948.4], ["TopMetal1", 1233.28, 2948.4], ["TopMetal1", 1308.88, 2948.4], ["TopMetal1", 1384.48, 2948.4], ["TopMetal1", 1460.08, 2948.4],
]
# End of the feed points

# Design rule decks
# The extra rules run on one core and take over an hour on a die of this size.
[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, so the RTL ties the scan outputs low"

# Clock domain crossings
# clk_smp and clk_hk are asynchronous. Results cross in the result FIFO. Each reset is asserted at
# once and released through a two-flop synchronizer in its own domain, and reaches the other domain
# only as a level through a two-flop synchronizer, which clears there on that domain's clock.
[[crossing]]
scheme = "synchroniser"
from = ["u_result_fifo.read_gray", "u_result_fifo.write_gray_published"]
reason = "Gray-coded pointers of the result FIFO, each bit through two flops of the reading clock"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.g_entry[*].held"]
reason = "result FIFO entries, read on clk_hk only below the write pointer that has passed its synchronizer, so each is stable for two clk_hk cycles before it is read"

[[crossing]]
scheme = "reset"
from = ["rst_hk_n"]
reason = "the housekeeping reset, asserted at once in the housekeeping domain and released through its synchronizer. The sample domain takes it only through u_hk_reset_in_smp, whose output flushes the FIFO's write side on clk_smp, so no sample-domain register is cleared at once by it"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
reason = "the sample reset, asserted at once in the sample domain and released through its synchronizer and the per-lane synchronizers. The housekeeping domain takes it only through u_smp_reset_in_hk, whose output flushes the FIFO's read side and clears the report flags on clk_hk, so no housekeeping register is cleared at once by it"
