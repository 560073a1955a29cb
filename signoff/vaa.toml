# vaa: sign-off configuration of the base revision
include = "signoff/vaa.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vaa.v"
def   = "build/vaa/final.def"
gds   = "build/vaa/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vaa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vaa_shift.sdc"]

# Memories of the kit
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan is stitched by the layout flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"
