# ============================================================================
# girasol_det_eco2.toml
# Sign-off configuration of ECO 2 on release 1.1
# ============================================================================

include  = "signoff/girasol_det_eco2.limits.toml"
design   = "eco/design_eco2.json"

# Flat block of about 52,000 cells: the tools' time-outs are doubled
patience = 2

[vars]
results = "build/girasol_det_eco2"
release = "build/girasol_det_eco1"

[files]
synth = "$results/1_synth.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# The ECO starts from release 1.1's signed-off database. Filler is taken out
# for the new cells' sites and placed again, and the check leaves filler out.
[frozen]
start  = "$release/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_52565_", "_52577_", "_52586_", "_52612_", "_52621_"]
reason = "the ECO removes the inverters that took swap_zone to the read data, left without load once the read takes the new swap zone field"

# The ECO's plan: the new logic of ARMED, SWAPPED and the swapped zone in,
# the inverters that fed only the old fields out, nothing moved, and the
# nets of the new cells, of the registers that feed them and of the read
# pins rerouted
[[goal]]
figure = "cells_added"
min    = 13
max    = 13

[[goal]]
figure = "cells_removed"
min    = 5
max    = 5

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 39

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the eight chains stitched after placement"

# Clock and port settings of the implementation, beside the locked budgets
[[timing.clock]]
name           = "pclk"
modes          = ["func"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.355]

# Shift mode: every port at 10 ns, budgets no easier than the functional ones
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.355]

[[timing.port]]
name     = "*"
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# Structure exceptions
[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the APB slave starts a transfer on apb_psel while idle and ends it with apb_pready, so the access-phase strobe carries nothing it needs"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register and zone-memory word is 32 bits wide and the bridge holds only apb_paddr[13:2], so the byte offset within a word is ignored"

# Reset pins
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.meta_n"]
modes  = ["func"]
reason = "rst_n is asynchronous and passes two clk flip-flops in u_rst_sync (meta_n, sync_n) before it resets anything. The test_mode bypass is held off in this mode."

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_prst_sync.meta_n"]
modes  = ["func"]
reason = "presetn is asynchronous and passes two pclk flip-flops in u_prst_sync (meta_n, sync_n) before it resets anything. The test_mode bypass is held off in this mode."

# In shift the test bypass passes rst_n straight to the clk side
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_apb_bridge.u_main_reset_sync.meta"]
modes  = ["shift"]
reason = "with test_mode high the main reset comes straight from rst_n, and it reaches pclk only as a level through u_main_reset_sync (meta, data_out), which ends a pending transfer with apb_pslverr and resets no pclk flip-flop"

# APB bridge
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req"]
to     = ["u_apb_bridge.u_req_sync.meta"]
reason = "the pclk side holds the request high from the start of a transfer until it sees the acknowledge, and u_req_sync brings the level to clk through two flip-flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.ack"]
to     = ["u_apb_bridge.u_ack_sync.meta"]
reason = "the clk side holds the acknowledge high until it sees the request fall, and u_ack_sync brings the level to pclk through two flip-flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_sync.sync_n"]
to     = ["u_apb_bridge.u_main_reset_sync.meta"]
reason = "the main reset state reaches pclk through u_main_reset_sync as a level, which ends a pending transfer with apb_pslverr and drops the request. It resets no pclk flip-flop."

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.held_write", "u_apb_bridge.held_addr", "u_apb_bridge.held_wdata"]
reason = "direction, word address and write data are loaded through u_gate_held when a transfer is accepted and stay unchanged while the request is high. The clk side copies them through u_gate_capture on start, which follows from u_req_sync."

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.result_error", "u_apb_bridge.result_rdata"]
reason = "error and read data are loaded through u_gate_result at the edge at which the register file answers and the acknowledge rises, and stay unchanged while it is high. The pclk side takes them into apb_pslverr and apb_prdata only on complete, which needs ack_seen from u_ack_sync."

# The STATUS edge run must fail on release 1.1's read of STATUS and COMMIT
[[fault]]
patch = "tests/cases/status_edge_release_1_1.patch"
fails = "bench"
