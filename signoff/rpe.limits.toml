# ----------------------------------------------------------------------------
# rpe.limits.toml: sign-off limits of the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 162000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Macro power at full activity, for IR drop
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_128x64 = 1.2, fakeram7_64x256 = 2.5 }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "ring_clk"
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Configuration ring
[[timing.port]]
name      = ["ring_*"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan access in shift
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Data mover and every other timed port
[[timing.port]]
name       = "*"
input_pct  = [0, 40]
output_pct = [0, 45]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze (62% starting utilization, about 2.5:1)
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 78611

# ----------------------------------------------------------------------------
# Throughput and test time
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_segments_per_lane_cycle"
min    = 1.0

[[goal]]
figure = "bench_ingress_runs_per_cycle"
min    = 10.0

[[goal]]
figure = "bench_egress_runs_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_mbist_cycles"
max    = 20000
