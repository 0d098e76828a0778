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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["fbrd_slot[2]", "fbrd_slot[3]", "fbrd_slot[4]", "fbrd_slot[5]",
          "sresp_slot[4]", "sresp_slot[5]",
          "smsg_slot[4]", "smsg_slot[5]",
          "smsg_addr[0]", "smsg_addr[1]", "smsg_addr[2]",
          "upg_addr[0]", "upg_addr[1]", "upg_addr[2]", "upg_addr[3]", "upg_addr[4]", "upg_addr[5]"]
reason = "the slot and address fields keep the widths of the slice interface; a slice's own slots and line-aligned addresses leave these bits at zero, and the top ties them"

[[allow]]
what   = "unread_input"
names  = ["inv_addr[0]", "inv_addr[1]", "inv_addr[2]", "inv_addr[3]", "inv_addr[4]", "inv_addr[5]",
          "lreq_addr[0]", "lreq_addr[1]", "lreq_addr[2]",
          "mreq_addr[0]", "mreq_addr[1]", "mreq_addr[2]"]
reason = "the address fields keep the full 40-bit width of the slice interface; an Inv names a whole line and a request a whole 8-byte word, so the slice reads neither the line offset of inv_addr nor the byte offset of lreq_addr and mreq_addr"

# ----------------------------------------------------------------------------
# Own deck
# ----------------------------------------------------------------------------
# The drc check runs the flow's deck on windows of the die, and that deck
# leaves out of M1.S.1 to M3.S.1 the polygons with edges of 36 nm or less.
# The own deck measures those gaps and the M4 to M7 bends over the whole
# GDS (signoff/rules/metal.drc).
[decks]
own = ["signoff/rules/metal.drc"]
