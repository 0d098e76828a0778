# ============================================================================
# physical.mk - flat timing, clock tree, utilization, Vt share, metal rules
# ============================================================================

PHYSICAL_OUT      ?= $(BUILD)/physical
PHYSICAL_THREADS  ?= 3
PHYSICAL_TIMEOUT  ?= 1800
PHYSICAL_SESSIONS ?= func.slow func.fast shift.slow shift.fast
FLOW_HOME         ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
SLICE_FINAL   ?= $(FLOW_BUILD)/leie_slice/results/asap7/leie_slice/base
TOP_FINAL     ?= $(FLOW_BUILD)/leie_llc/results/asap7/leie_llc/base
SLICE_ODB     ?= $(SLICE_FINAL)/6_final.odb
SLICE_NETLIST ?= $(SLICE_FINAL)/6_final.v
SLICE_SPEF    ?= $(SLICE_FINAL)/6_final.spef
TOP_ODB       ?= $(TOP_FINAL)/6_final.odb
TOP_NETLIST   ?= $(TOP_FINAL)/6_final.v
TOP_SPEF      ?= $(TOP_FINAL)/6_final.spef
SLICE_GDS     ?= $(SLICE_FINAL)/6_final.gds
TOP_GDS       ?= $(TOP_FINAL)/6_final.gds
PYTHON_EXE    ?= python3
METAL_RULES_THREADS ?= 4
METAL_RULES_LEVELS  ?= leie_slice leie_llc

# Cell and SRAM Liberty at each corner, as the slice's flow reads them. The
# top's own lists carry the slice's view, which flat timing replaces.
physical_libs = $(shell $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/leie_slice/config.mk WORK_HOME=$(abspath $(PHYSICAL_OUT))/orfs \
  PROJECT_ROOT=$(CURDIR) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
PHYSICAL_SLOW_LIBS ?= $(call physical_libs,SLOW_LIB_FILES)
PHYSICAL_FAST_LIBS ?= $(call physical_libs,FAST_LIB_FILES)

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The specification's figures. They are plain assignments, so that a
# variable of the same name in the environment cannot loosen them.
CLOCK_INSERTION_PS     := 580
PORT_SKEW_PS           := 100
SLVT_LIMIT_PCT         := 32
UTILIZATION_TARGET_PCT := 56

# A 4.32 um step of the slice outline moves its utilization by 1.5 points
# (width) or 1.7 (height). A miss of more than 2 points therefore means an
# outline at least one grid step from the right size.
UTILIZATION_TOLERANCE_PCT := 2

# ----------------------------------------------------------------------------
# Flat sessions
# ----------------------------------------------------------------------------
# One sta session for each mode and corner, each leaving MODE.CORNER.result.
# A session that ends in an error, a time-out or no result fails the check.
define flat_sessions
	@rm -rf $(2)
	@mkdir -p $(2)
	@status=0; \
	for session in $(PHYSICAL_SESSIONS); do \
	  mode=$${session%.*}; \
	  corner=$${session#*.}; \
	  if [ $$corner = slow ]; then libs="$(PHYSICAL_SLOW_LIBS)"; else libs="$(PHYSICAL_FAST_LIBS)"; fi; \
	  code=0; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/leie_llc.$$mode.sdc FLAT_LIBS="$$libs" \
	  TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF) \
	  CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) PORT_SKEW_PS=$(PORT_SKEW_PS) PHYSICAL_REPORTS=$(2) \
	  timeout $(PHYSICAL_TIMEOUT) sta -no_init -no_splash -exit -threads $(PHYSICAL_THREADS) scripts/$(1).tcl \
	    > $(2)/$$session.log 2>&1 || code=$$?; \
	  grep "^$(1) " $(2)/$$session.log || true; \
	  if [ $$code -ne 0 ]; then \
	    status=1; \
	    grep -m 3 "^Error" $(2)/$$session.log || true; \
	    if [ $$code -eq 124 ]; then echo "$(1) $$session: timed out after $(PHYSICAL_TIMEOUT) s"; fi; \
	  fi; \
	done; \
	tclsh scripts/physical_result.tcl $(1) $(2) $(PHYSICAL_SESSIONS) || status=1; \
	exit $$status
endef

.PHONY: flat-timing clock-tree utilization slvt-share metal-rules physical physical-tests

flat-timing:
	$(call flat_sessions,flat_timing,$(PHYSICAL_OUT)/flat_timing)

clock-tree:
	$(call flat_sessions,clock_tree,$(PHYSICAL_OUT)/clock_tree)

# ----------------------------------------------------------------------------
# Database checks
# ----------------------------------------------------------------------------
utilization:
	@mkdir -p $(PHYSICAL_OUT)
	@SLICE_ODB=$(SLICE_ODB) TOP_ODB=$(TOP_ODB) UTILIZATION_TARGET_PCT=$(UTILIZATION_TARGET_PCT) \
	  UTILIZATION_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) \
	  timeout $(PHYSICAL_TIMEOUT) openroad -no_init -no_splash -exit -threads 1 scripts/utilization.tcl \
	  2>&1 | tee $(PHYSICAL_OUT)/utilization.log | grep "^utilization"

slvt-share:
	@mkdir -p $(PHYSICAL_OUT)
	@SLICE_ODB=$(SLICE_ODB) TOP_ODB=$(TOP_ODB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  timeout $(PHYSICAL_TIMEOUT) openroad -no_init -no_splash -exit -threads 1 scripts/slvt_share.tcl \
	  2>&1 | tee $(PHYSICAL_OUT)/slvt_share.log | grep "^slvt_share"

# ----------------------------------------------------------------------------
# Metal rules over the whole GDS
# ----------------------------------------------------------------------------
# The own deck that sign-off's drc check runs over the whole GDS
# (signoff/rules/metal.drc, by scripts/metal_rules.py), outside a sign-off
# run: M1 to M3 gaps at short edges and M4 to M7 bends. Each level's GDS is
# read whole; either one failing or not read fails the check.
metal-rules:
	@mkdir -p $(PHYSICAL_OUT)
	@status=0; \
	for level in $(METAL_RULES_LEVELS); do \
	  case $$level in leie_slice) gds=$(SLICE_GDS); top=M6;; leie_llc) gds=$(TOP_GDS); top=M7;; \
	    *) echo "metal_rules: no level $$level"; exit 1;; esac; \
	  code=0; \
	  timeout $(PHYSICAL_TIMEOUT) $(PYTHON_EXE) scripts/metal_rules.py --gds $$gds --level $$level --top-layer $$top \
	    --report $(PHYSICAL_OUT)/metal_rules_$$level.lyrdb --threads $(METAL_RULES_THREADS) > $(PHYSICAL_OUT)/metal_rules_$$level.log 2>&1 || code=$$?; \
	  grep "^metal_rules " $(PHYSICAL_OUT)/metal_rules_$$level.log || tail -5 $(PHYSICAL_OUT)/metal_rules_$$level.log; \
	  if [ $$code -eq 124 ]; then echo "metal_rules $$level: timed out after $(PHYSICAL_TIMEOUT) s"; fi; \
	  if [ $$code -ne 0 ]; then status=1; fi; \
	done; \
	exit $$status

physical: flat-timing clock-tree utilization slvt-share metal-rules

# ----------------------------------------------------------------------------
# Checks on broken inputs
# ----------------------------------------------------------------------------
# Each check runs on a copy of its input broken by the case's edit script,
# and must end in its own FAIL line rather than in an error. The flat cases
# run one session, the functional mode at the slow corner.
PHYSICAL_TESTS = $(PHYSICAL_OUT)/tests
PHYSICAL_CASES = flat_timing_boundary_wires clock_tree_leaf_wires utilization_wide_core slvt_share_rvt_swapped \
                 metal_rules_gap_bend

# The check runs in a make of its own, from the file that was read first.
# case, check target, FAIL line wanted
define physical_case
	@echo "case $(1)"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) $(CASE_$(1)) \
	    > $(PHYSICAL_TESTS)/$(1)/check.log 2>&1; then \
	  echo "$(2) passed the broken input of $(1)"; exit 1; fi
	@grep -E "$(3)" $(PHYSICAL_TESTS)/$(1)/check.log || { \
	  echo "$(2) did not fail on its figures in $(1), see $(PHYSICAL_TESTS)/$(1)/check.log"; exit 1; }
endef

CASE_flat_timing_boundary_wires = PHYSICAL_OUT=$(PHYSICAL_TESTS)/flat_timing_boundary_wires \
  PHYSICAL_SESSIONS=func.slow TOP_SPEF=$(PHYSICAL_TESTS)/flat_timing_boundary_wires/top.spef
CASE_clock_tree_leaf_wires = PHYSICAL_OUT=$(PHYSICAL_TESTS)/clock_tree_leaf_wires \
  PHYSICAL_SESSIONS=func.slow SLICE_SPEF=$(PHYSICAL_TESTS)/clock_tree_leaf_wires/slice.spef
CASE_utilization_wide_core = PHYSICAL_OUT=$(PHYSICAL_TESTS)/utilization_wide_core \
  SLICE_ODB=$(PHYSICAL_TESTS)/utilization_wide_core/slice.odb
CASE_slvt_share_rvt_swapped = PHYSICAL_OUT=$(PHYSICAL_TESTS)/slvt_share_rvt_swapped \
  SLICE_ODB=$(PHYSICAL_TESTS)/slvt_share_rvt_swapped/slice.odb
CASE_metal_rules_gap_bend = PHYSICAL_OUT=$(PHYSICAL_TESTS)/metal_rules_gap_bend METAL_RULES_LEVELS=leie_slice \
  SLICE_GDS=$(PHYSICAL_TESTS)/metal_rules_gap_bend/slice.gds

physical-tests:
	@rm -rf $(PHYSICAL_TESTS)
	@mkdir -p $(addprefix $(PHYSICAL_TESTS)/,$(PHYSICAL_CASES))

	BAD_INPUT=$(TOP_SPEF) BAD_OUTPUT=$(PHYSICAL_TESTS)/flat_timing_boundary_wires/top.spef \
	  tclsh tests/cases/flat_timing_boundary_wires/edit.tcl
	$(call physical_case,flat_timing_boundary_wires,flat-timing,^flat_timing func slow FAIL)

	BAD_INPUT=$(SLICE_SPEF) BAD_OUTPUT=$(PHYSICAL_TESTS)/clock_tree_leaf_wires/slice.spef \
	  tclsh tests/cases/clock_tree_leaf_wires/edit.tcl
	$(call physical_case,clock_tree_leaf_wires,clock-tree,^clock_tree func slow FAIL)

	BAD_INPUT=$(SLICE_ODB) BAD_OUTPUT=$(PHYSICAL_TESTS)/utilization_wide_core/slice.odb \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/utilization_wide_core/edit.tcl \
	  > $(PHYSICAL_TESTS)/utilization_wide_core/edit.log 2>&1
	$(call physical_case,utilization_wide_core,utilization,^utilization FAIL)

	BAD_INPUT=$(SLICE_ODB) BAD_OUTPUT=$(PHYSICAL_TESTS)/slvt_share_rvt_swapped/slice.odb \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/slvt_share_rvt_swapped/edit.tcl \
	  > $(PHYSICAL_TESTS)/slvt_share_rvt_swapped/edit.log 2>&1
	$(call physical_case,slvt_share_rvt_swapped,slvt-share,^slvt_share FAIL)

	BAD_INPUT=$(SLICE_GDS) BAD_OUTPUT=$(PHYSICAL_TESTS)/metal_rules_gap_bend/slice.gds \
	  $(PYTHON_EXE) tests/cases/metal_rules_gap_bend/edit.py
	$(call physical_case,metal_rules_gap_bend,metal-rules,^metal_rules leie_slice FAIL)
	@grep -q "^metal_rules leie_slice gap/M3 .*(-4.991, -5.000)" $(PHYSICAL_TESTS)/metal_rules_gap_bend/check.log || { \
	  echo "metal-rules missed the M3 gap of metal_rules_gap_bend"; exit 1; }
	@grep -q "^metal_rules leie_slice bend/M6 .*(-7.032, -4.984)" $(PHYSICAL_TESTS)/metal_rules_gap_bend/check.log || { \
	  echo "metal-rules missed the M6 bend of metal_rules_gap_bend"; exit 1; }

	@echo "physical-tests: every check failed its broken input"
