# ============================================================================
# place_global.tcl
# Scan swap, timing-driven global placement and chain stitching
# ============================================================================

source flow/common.tcl
source flow/scan.tcl

read_physical
read_timing
read_db $results/3_pdn.odb
read_constraints_checked $results/logs/4_1_global_sdc.log
set_layers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_replace
connect_supplies

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

file mkdir $results/reports
scan_stitch $results/reports/scan_chains.txt

# Buffers kept from the placer's timing repair join the grid here
connect_supplies

estimate_parasitics -placement
check_unconstrained
check_supply_pins
report_worst_slack -max -digits 1

write_db $results/4_1_global.odb
