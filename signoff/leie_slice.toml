# ============================================================================
# leie_slice.toml - sign-off configuration of leie_slice
# ============================================================================

include = "signoff/leie_slice.limits.toml"
design  = "designs/leie_slice.json"

[files]
synth = "build/flow/leie_slice/results/asap7/leie_slice/base/1_2_yosys.v"
odb   = "build/flow/leie_slice/results/asap7/leie_slice/base/6_final.odb"
gds   = "build/flow/leie_slice/results/asap7/leie_slice/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/leie_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/leie_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/leie_sram_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/leie_sram_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every slice port meets a register of the top, so the budget is that
# register's share of the cycle (constraints/leie_slice.core_clk.sdc).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0
