# ============================================================================
# south_pins.tcl
# South edge pin order, west to east
# ============================================================================

# The front end's order: reader 0 to 2, lane 0 then lane 1, LSB first, then
# the two LLR lanes. The valid pins close the run at either end.
set south_pins {
    smp_valid
    smp_r0_l0[0]
    smp_r0_l0[1]
    smp_r0_l0[2]
    smp_r0_l0[3]
    smp_r0_l0[4]
    smp_r0_l0[5]
    smp_r0_l1[0]
    smp_r0_l1[1]
    smp_r0_l1[2]
    smp_r0_l1[3]
    smp_r0_l1[4]
    smp_r0_l1[5]
    smp_r1_l0[0]
    smp_r1_l0[1]
    smp_r1_l0[2]
    smp_r1_l0[3]
    smp_r1_l0[4]
    smp_r1_l0[5]
    smp_r1_l1[0]
    smp_r1_l1[1]
    smp_r1_l1[2]
    smp_r1_l1[3]
    smp_r1_l1[4]
    smp_r1_l1[5]
    smp_r2_l0[0]
    smp_r2_l0[1]
    smp_r2_l0[2]
    smp_r2_l0[3]
    smp_r2_l0[4]
    smp_r2_l0[5]
    smp_r2_l1[0]
    smp_r2_l1[1]
    smp_r2_l1[2]
    smp_r2_l1[3]
    smp_r2_l1[4]
    smp_r2_l1[5]
    llr_l0[0]
    llr_l0[1]
    llr_l0[2]
    llr_l0[3]
    llr_l0[4]
    llr_l0[5]
    llr_l1[0]
    llr_l1[1]
    llr_l1[2]
    llr_l1[3]
    llr_l1[4]
    llr_l1[5]
    llr_valid
}
