# ============================================================================
# leie_slice.func.sdc - slice constraints in functional mode
# ============================================================================

source constraints/leie_slice.core_clk.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held low in functional mode, so the scan inputs of the
# flops and the clock gates' test enables carry no functional path.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock port electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
