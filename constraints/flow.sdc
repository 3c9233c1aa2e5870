# ============================================================================
# flow.sdc
# Functional constraints with the test ports left free
# ============================================================================

source constraints/func.sdc

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Placement and clock-tree repair run with scan_en and test_mode free, so that
# the scan enable gets a buffer tree and the shift paths through the scan
# inputs get hold repair. Sign-off holds test_mode by case analysis in each
# mode, and scan_en in the functional mode.
unset_case_analysis [get_ports {scan_en test_mode}]

set_input_delay {*}$outside -max 400 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0   [get_ports {scan_en test_mode}]

# Both ports change only between tests, at the 10 ns shift period, so their
# setup is not timed against the main clock. Their hold stays timed.
set_false_path -setup -from [get_ports {scan_en test_mode}]
