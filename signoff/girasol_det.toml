# ============================================================================
# girasol_det.toml
# Sign-off configuration of the girasol_det level
# ============================================================================

include = "signoff/girasol_det.limits.toml"
design  = "design.json"

[files]
synth = "build/girasol_det/1_synth.v"
odb   = "build/girasol_det/6_final.odb"
gds   = "build/girasol_det/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the eight chains stitched after placement"
