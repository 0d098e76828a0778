# ============================================================================
# config.mk - slice settings that break the layer target
# ============================================================================

# The slice must not route above M6.
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS       = 4
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
