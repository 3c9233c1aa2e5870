# ============================================================================
# views_sdc.tcl
# Constraints of one mode, written out whole
# ============================================================================

source flow/common.tcl

set_thread_count 2

set mode  $::env(VIEWS_MODE)
set views $results/views

read_physical
read_timing
read_db $results/6_final.odb
read_spef $views/$design.spef

# The port delays of the mode's SDC count from the register nearest the mean
# clock arrival, which the sign-off helper finds once the tree is built. The
# written SDC names that register and so reads without the helper.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/${design}_$mode.sdc
