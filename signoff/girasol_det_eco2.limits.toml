# Girasol-DET ECO 2 sign-off limits: the same as the released block's, from the specification's targets
kind  = "block"
kit   = "asap7"
cells = 104000                     # ceiling; the planned 52,000 is an estimate

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer        = "M7"            # signal on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
mode   = "func"                    # full-speed activity
corner = "SS"                      # targets hold at SS, 0.63 V, 100 C
macro_mw.fakeram7_256x32 = 4.0     # line buffer, estimate
macro_mw.fakeram7_64x256 = 1.0     # zone memory, estimate

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889             # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name      = "pclk"
modes     = ["func"]
period_ns = 10.0                   # APB, asynchronous to clk

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Port budgets, functional mode
[[timing.port]]
name     = "smp_*"
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name     = "sector_*"
modes    = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name     = "zone_*"
modes    = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name      = "llr_*"
modes     = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Throughput and latency, from the testbench's sustained workload
[[goal]]
figure = "bench_llrs_per_cycle"
min    = 2.0

[[goal]]
figure = "bench_latency_cycles"
max    = 14

# Outline fixed at RTL freeze: 220.32 x 110.16 um, 2:1 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 24270.0
max    = 24271.0
