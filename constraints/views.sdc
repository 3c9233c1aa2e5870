# ============================================================================
# views.sdc
# Functional constraints for the Liberty timing models
# ============================================================================

# write_timing_model counts a port's driving cell into every arc, so each
# clock-to-output would carry the BUFx2 that the SDC puts on the clock port
# while the top times its own clock driver. OpenSTA has no command that takes
# a driving cell away again, so the functional SDC is read with
# set_driving_cell held off.
rename set_driving_cell views_driving_cell
proc set_driving_cell {args} {}

try {
    source constraints/func.sdc
} finally {
    rename set_driving_cell {}
    rename views_driving_cell set_driving_cell
}
