# ============================================================================
# rtl.mk - source lists for synthesis
# ============================================================================

# package first, then every other source
RTL_FILES ?= $(PROJECT_ROOT)/rtl/leie_pkg.sv \
             $(filter-out $(PROJECT_ROOT)/rtl/leie_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

# The top reads the slice from its views. slang would take the slice's
# parameters from its source onto the Liberty black box and stop, so the
# slice's own sources are left out there.
SLICE_ONLY_RTL = %/leie_slice.sv $(filter-out %_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/leie_slice_*.sv))
TOP_RTL_FILES  = $(filter-out $(SLICE_ONLY_RTL),$(RTL_FILES))
