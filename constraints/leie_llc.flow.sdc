# ============================================================================
# leie_llc.flow.sdc - implementation constraints, scan enable left free
# ============================================================================

source constraints/leie_llc.core_clk.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Scan enable is left free, so that the flow repairs hold on the shift paths
# as well. It switches only between shift cycles of the 10 ns scan clock and
# is held in functional mode, so its paths get ten core clock periods for
# setup and keep their hold check at the launching edge.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9  -hold  -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Transition limit
# ----------------------------------------------------------------------------
# The slices' timing views give their input pins no transition limit, so
# repair left nets into the slices' pins as they were: at route-11's global
# route 604 of the 2,400 slice input pins read over 320 ps at SS, up to
# 1,948 ps (u_slice_0/mreq_be[4]), and its worst paths at global route ran
# into slice inputs and response registers (-272.8 ps). With this limit on
# the design, which gives every pin without a limit of its own the
# standard cells' limit at SS (320 ps), the same synthesis read -122.4 ps
# at global route, with no slice input among its 20 worst endpoints
# (runs/route-12.rst, trial b). The limit is the flow's alone: the sign-off
# modes keep their own SDC.
set_max_transition 320 [current_design]
