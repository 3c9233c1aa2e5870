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

# Clock and port settings of the implementation, beside the locked budgets
[[timing.clock]]
name           = "pclk"
modes          = ["func"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.355]

# Shift mode: every port at 10 ns, budgets no easier than the functional ones
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.355]

[[timing.port]]
name     = "*"
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0
