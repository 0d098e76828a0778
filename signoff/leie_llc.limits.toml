# Leie-LLC top level: limits from the statement of work

kind = "block"
kit  = "asap7"

# planned size of the top's own logic is 16,000 cells; the ceiling is twice that
cells = 32000

[limits]
ir_drop_pct = 1.6            # 2% per rail, shared with the slice (0.4%)

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 4.0

# Clocks by mode

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface and mode

[[timing.port]]
name      = "cl*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "mesh*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Throughput and latency from the workload run

[[goal]]
figure = "bench_peak_gbps"
min    = 128.0

[[goal]]
figure = "bench_hit_latency_cycles"
max    = 9
