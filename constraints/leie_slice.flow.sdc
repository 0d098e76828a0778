# ============================================================================
# leie_slice.flow.sdc - implementation constraints, scan enable left free
# ============================================================================

source constraints/leie_slice.core_clk.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Scan enable is left free, so that the flow repairs hold on the shift paths
# as well. It switches only between shift cycles of the 10 ns scan clock and
# is held in functional mode, so its paths get ten core clock periods for
# setup and keep their hold check at the launching edge.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9  -hold  -from [get_ports scan_en]
