# ============================================================================
# place.tcl
# Design repair, detailed placement and placed timing
# ============================================================================

source flow/common.tcl

read_physical
read_timing
read_db $results/4_1_global.odb
read_constraints_checked $results/logs/4_place_sdc.log
set_layers

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_supply_pins

# ----------------------------------------------------------------------------
# Reports at SS
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_unconstrained

file mkdir $results/reports
set report $results/reports/4_place_timing.txt
sta::redirect_file_begin $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_worst_paths 10
report_failing_starts 8
sta::redirect_file_end
report_worst_paths 10
report_failing_starts 8
report_worst_slack -max -digits 1
report_tns -digits 1

report_cells "placement" $results/reports/4_place_cells.txt

write_db $results/4_place.odb
