# Leie-LLC slice partition: limits from the statement of work

kind = "block"
kit  = "asap7"

# planned size of one slice is 22,000 cells; the ceiling is twice that
cells = 44000

[limits]
ir_drop_pct = 0.4            # 2% per rail, shared with the top (1.6%)

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64  = 3.5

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
