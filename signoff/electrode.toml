include = "signoff/electrode.limits.toml"
design = "designs/electrode.json"

[files]
synth = "build/electrode/synth/electrode.v"
def = "build/electrode/final/electrode.def"
gds = "build/electrode/final/electrode.gds"

[[mode]]
name = "func"
sdc = ["constraints/electrode_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/electrode_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
