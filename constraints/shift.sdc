# ============================================================================
# shift.sdc
# Scan shift mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source constraints/period.sdc
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: the clock gates are open and both resets come straight from their
# pins. The scan enable and both resets are left free, so that the scan
# enable's tree, the reset trees and both the D and the scan-input paths of
# every flop are timed at the shift clock, as a stuck-at capture between
# shifts needs.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Main clock ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 400 [get_ports {smp_*}]
set_input_delay {*}$outside -min 0   [get_ports {smp_*}]
set_input_delay {*}$outside -max 445 [get_ports {sector_start zone_load zone_id*}]
set_input_delay {*}$outside -min 0   [get_ports {sector_start zone_load zone_id*}]
set_output_delay {*}$outside -max 355 [get_ports {llr_*}]
set_output_delay {*}$outside -min 0   [get_ports {llr_*}]

# The scan enable is budgeted at the main clock, like the functional inputs
set_input_delay {*}$outside -max 400 [get_ports scan_en]
set_input_delay {*}$outside -min 0   [get_ports scan_en]

# Chain 7's flops on pclk take the same scan enable. The tester sets it once
# for both clocks, half a shift period ahead of their edges, so its tree to
# them is bounded by 5 ns, not by the APB crossing's one main period (the
# tree alone takes 680 ps there at SS).
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]

# The tester drives rst_n with the scan inputs, from the clock edge at the
# registers to half a shift period after it. Every reset is synchronous, so
# an asserted reset clears no flop while scan_en is high, and it is timed
# through the test bypass to the reset logic of every flop.
set_input_delay {*}$outside -max 5000 [get_ports rst_n]
set_input_delay {*}$outside -min 0    [get_ports rst_n]

# Chains 0 to 6
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ----------------------------------------------------------------------------
# APB clock ports
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival pclk]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# presetn, as rst_n against clk
set_input_delay {*}$apb_outside -max 5000 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0    [get_ports presetn]

# The tester's scan enable edge also stands against pclk's registers, so its
# hold into chain 7 and the bridge's clock gate is timed from pclk as well.
# The APB crossing's hold exception covers only the clk-relative arrival.
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]

# Chain 7
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------

# The pins stay asynchronous to the first stages of their synchronizers,
# which take them in functional mode, so these stages have no hold check
set_false_path -hold -from [get_ports rst_n]   -to [get_cells {u_rst_sync.meta_n$*}]
set_false_path -hold -from [get_ports presetn] -to [get_cells {u_prst_sync.meta_n$*}]

# The main reset reaches pclk only as a level through the slave's main reset
# synchronizer, which resets no pclk flop, so that path is bounded to one
# shift period from the pin. Its hold falls under the APB crossing's.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_apb_bridge.u_main_reset_sync.meta$*}]
