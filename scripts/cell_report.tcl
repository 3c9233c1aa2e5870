# ============================================================================
# cell_report.tcl
# Cell counts of the synthesized netlist by type and Vt
# ============================================================================

source flow/common.tcl

read_physical
read_verilog $results/1_synth.v
link_design $design

file mkdir $results/reports
report_cells "synthesis" $results/reports/1_synth_cells.txt
