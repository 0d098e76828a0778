# ============================================================================
# set_rc.tcl - wire parasitics for estimates, on top of the platform's
# ============================================================================

# ORFS reads this file as LAYER_PARASITICS_FILE in place of the platform's
# setRC.tcl (flow/flow.mk).
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire figure (51 ohm/um) stays. The slice's tree was
# estimated with it at a register mean of 302 to 310 ps at SS, and its
# extracted sign-off latency was 305 ps (runs/route-1.rst).

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis of the top (PSM-0021). Figures from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
