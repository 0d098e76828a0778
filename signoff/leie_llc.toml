# ============================================================================
# leie_llc.toml - sign-off configuration of leie_llc
# ============================================================================

include = "signoff/leie_llc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/leie_llc/results/asap7/leie_llc/base/1_2_yosys.v"
odb   = "build/flow/leie_llc/results/asap7/leie_llc/base/6_final.odb"
gds   = "build/flow/leie_llc/results/asap7/leie_llc/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/leie_llc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/leie_llc.shift.sdc"]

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

[[macro]]
name = "leie_slice"
lef  = "build/flow/leie_slice/results/asap7/leie_slice/base/leie_slice.lef"
gds  = "build/flow/leie_slice/results/asap7/leie_slice/base/6_final.gds"
lib  = { slow = "build/flow/leie_slice/views/leie_slice_ss.lib", typical = "build/flow/leie_slice/views/leie_slice_tt.lib", fast = "build/flow/leie_slice/views/leie_slice_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["mesh_out_flit[25]", "mesh_out_flit[26]", "mesh_out_flit[27]", "mesh_out_flit[28]",
          "mesh_out_flit[29]", "mesh_out_flit[30]", "mesh_out_flit[31]"]
reason = "flit bits [31:25] are the header's zero field, sent as 0 (Leie-LLC Interface Specification, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["mesh_in_flit[4]", "mesh_in_flit[5]", "mesh_in_flit[6]", "mesh_in_flit[7]", "mesh_in_flit[8]",
          "mesh_in_flit[14]", "mesh_in_flit[15]", "mesh_in_flit[23]",
          "mesh_in_flit[25]", "mesh_in_flit[26]", "mesh_in_flit[27]", "mesh_in_flit[28]",
          "mesh_in_flit[29]", "mesh_in_flit[30]", "mesh_in_flit[31]"]
reason = "header fields that a received flit does not need (Leie-LLC Interface Specification, section 3.1): a flit arrives with this cluster as its destination, so dst [8:4] is not read; slice [15:14] and zero [31:25] are ignored on receipt; the messages that the block takes have at most two flits, since a received MemWrite is dropped, so beat bit 1 [23] is not read"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["u_slice_*.fbrd_slot"]
to     = ["u_fill_buffer.fill_slot"]
reason = "the slice ties fbrd_slot[5:2] low: with MISS_ENTRIES at 4 its fill picks only slots 0 to 3, so synthesis leaves those bits constant and the slice's timing view gives them no clock arc; the fill buffer registers take a constant 0 (the slice's own run lists them as constant outputs)"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "leie_config_decoder"
text   = ["default: begin"]
reason = "the state register holds one of the five enumerated codes, since reset loads IDLE and every assignment is a named state, so codes 5 to 7 never occur and no input reaches the default item"
