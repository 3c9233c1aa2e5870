# ============================================================================
# unit_timing.tcl
# Register-to-register depth of one synthesized unit
# ============================================================================

source flow/settings.tcl

set top     $::env(UNIT)
set netlist $::env(UNIT_NETLIST)

foreach lib [concat [cell_libs $synth_vt SS] $macro_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $top

# Main clock at SS with the sign-off margins
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_load $output_load [all_outputs]
set_driving_cell -lib_cell $input_driver [all_inputs]

# Inner paths only: the unit's ports have no budget of their own
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_worst_slack -max -digits 1

set paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay max -group_path_count 1]
set worst [lindex $paths 0]
puts [format "UNIT %s register-to-register arrival %.1f ps, slack %.1f ps at %d ps" \
    $top [sta::time_sta_ui [$worst data_arrival_time]] [sta::time_sta_ui [$worst slack]] $clock_period]
