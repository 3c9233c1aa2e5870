# ============================================================================
# girasol_det_1250.tcl
# Settings of the 1.25 GHz speed grade
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period 800

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Release 1.1's outline, so that the grade drops into the same place
set die_size       {220.32 110.16}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set scan_return    1
set gate_centring  1

# ----------------------------------------------------------------------------
# Clock tree and routing repair
# ----------------------------------------------------------------------------

# LVT clock buffers cut the insertion delay, and with it the derate's share
# of every path's clock skew
set clock_vt       L
set clock_balance  1

# Five points inside sign-off's 25% SLVT and 35% RVT
set vt_budget      {20 40}

# Run 17 hung g_ram[1]'s clock from the root net, 205 ps early at SS
set memory_pure_leaf 1
