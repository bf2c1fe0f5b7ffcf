# Arzamas-ESNO sign-off
include = "signoff/esno.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[files]
synth = "build/esno/synth.v"
def = "build/esno/final.def"
gds = "build/esno/final.gds"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, so the RTL ties the scan outputs low"
