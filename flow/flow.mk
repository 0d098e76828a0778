# ============================================================================
# flow.mk - implementation stages of the slice and the top
# ============================================================================

FLOW_BUILD  ?= $(BUILD)/flow
FLOW_CORES  ?= 8
FLOW_HOME   ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ABC takes its delay target from a -period in SDC_FILE's own text, and the
# flow's file sources its clock, so the core period is given here.
CORE_PERIOD_PS = 1000

# ORFS for LEVEL, run from the project root
define orfs
$(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD))/$(1) \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	NUM_CORES=$(FLOW_CORES) \
	ABC_CLOCK_PERIOD_IN_PS=$(CORE_PERIOD_PS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	LAYER_PARASITICS_FILE=$(PROJECT_ROOT)/flow/scripts/set_rc.tcl
endef

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone.
FLOW_COMMON  = flow/common.mk flow/rtl.mk
PROJECT_ROOT ?= $(CURDIR)
include flow/rtl.mk

define stamp
	@mkdir -p $(dir $@)
	@{ echo "DONT_USE=$(FLOW_DONT_USE)"; \
	   for file in $(sort $(1)); do echo "$$file"; sha256sum < "$$file"; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: flow-stamps
flow-stamps:

# Each stage's stamp hashes the files that the stage itself reads; a stage
# also reruns when the database before it is rewritten.
FLOW_LEVEL_FILES = $(FLOW_COMMON) flow/$(1)/config.mk flow/scripts/set_rc.tcl
STAGE_INPUTS_synth     = $(RTL_FILES_$(1)) $(wildcard constraints/$(1).*.sdc)
STAGE_INPUTS_floorplan = flow/scripts/scan_replace.tcl flow/$(1)/macros.tcl flow/$(1)/pdn.tcl \
                         $(wildcard flow/$(1)/fastroute.tcl)
STAGE_INPUTS_place     = flow/scripts/scan_stitch.tcl flow/$(1)/pins.tcl $(wildcard flow/$(1)/port_registers.tcl flow/$(1)/scan_order.tcl)
STAGE_INPUTS_cts       = flow/closure.mk flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl \
                         $(wildcard flow/$(1)/cts_pre.tcl flow/$(1)/clock_tree.tcl flow/$(1)/cts_post.tcl flow/$(1)/repair.tcl \
                                   flow/$(1)/scan_reorder.tcl)
STAGE_INPUTS_grt       = flow/closure.mk $(wildcard flow/$(1)/repair.tcl flow/$(1)/fastroute.tcl \
                         flow/$(1)/grt_pre.tcl flow/$(1)/grt_post.tcl flow/$(1)/grt_layers.tcl)
STAGE_INPUTS_route     = flow/closure.mk flow/scripts/vt_swap.tcl flow/scripts/extract.tcl \
                         flow/scripts/route_eco.tcl $(wildcard flow/$(1)/repair.tcl flow/$(1)/grt_layers.tcl \
                                   flow/$(1)/grt_post.tcl flow/$(1)/eco_grt.tcl)
STAGE_INPUTS_final     = flow/closure.mk

$(FLOW_BUILD)/%.stamp: flow-stamps
	$(call stamp,$(call FLOW_LEVEL_FILES,$(word 1,$(subst /, ,$*))) \
	  $(call STAGE_INPUTS_$(word 2,$(subst /, ,$*)),$(word 1,$(subst /, ,$*))))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The slice's repair round on the routed database runs inside its routing
# stage (flow/scripts/route_eco.tcl). It replaces a round that ran
# after the stage and extracted in the session of its own detailed route:
# the extraction dropped the router's patches from the database (71,276
# of them on route-2's), and that route of the 902 touched nets stood at
# 753,652 violations halfway through its first pass (route-2).

# The threshold swaps on the routed database (vt_swap.tcl) are left out
# unless VT_SWAP = 1. On the slice they took setup at SS from -21.1 to
# passing, but sign-off then found 12 M2 wires of the database missing
# from the GDS (lvs gds/wires), with and without flops among the swapped
# cells; the same database written back without swaps passed (route-2).
VT_SWAP ?= 0
# The top's detailed route stops after its eighth pass (the router counts
# its passes from 0, and 7 is the last one run). In route-4 its first four
# passes took 54, 77, 54 and 30 minutes on 14 threads and left 62,236,
# 11,447, 8,649 and 1,376 violations. In route-5, with the port pins clear
# of the M7 straps, they took 21, 21, 11 and 6 minutes and left 48,864,
# 13,349, 7,387 and 1,104; route-5 ran four passes, set before their times
# were known, and the later ones are given here. What is left after the
# last pass is reported by the flow and by sign-off. The repair round's
# route after it stops after its pass 30 at the latest (route_eco.tcl),
# where the router works on the nets that the round touched and on the
# violations left; route-15's, stopped after pass 15, read 820, 653 and
# 466 violations in its last three. Its incremental global route keeps the
# overflow after one extra iteration, as the stage's own does
# (grt_pre.tcl), and gets the stage's slice blockages, layers, capacity
# and crossings (eco_grt.tcl).
ROUTE_SETTINGS_leie_llc = DETAILED_ROUTE_END_ITERATION=7 LEIE_ECO_ROUTE_END_ITERATION=30 \
                          'LEIE_ECO_GRT_ARGS=-congestion_iterations 1 -allow_congestion' \
                          LEIE_ECO_GRT_TCL=$(PROJECT_ROOT)/flow/leie_llc/eco_grt.tcl

# Each stage runs ORFS's own steps unconditionally and keeps its database in
# the level's results folder. Logs stay beside it under logs/.
define flow_level
$(call flow_results,$(1))/1_synth.odb: $(FLOW_BUILD)/$(1)/synth.stamp $(2)
	rm -f $(call flow_results,$(1))/1_* $(call flow_results,$(1))/clock_period.txt
	$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth > $(FLOW_BUILD)/$(1)/synth.log 2>&1 || { tail -40 $(FLOW_BUILD)/$(1)/synth.log; exit 1; }

$(call flow_results,$(1))/2_floorplan.odb: $(call flow_results,$(1))/1_synth.odb $(FLOW_BUILD)/$(1)/floorplan.stamp
	$(call orfs,$(1)) do-floorplan > $(FLOW_BUILD)/$(1)/floorplan.log 2>&1 || { tail -40 $(FLOW_BUILD)/$(1)/floorplan.log; exit 1; }

$(call flow_results,$(1))/3_place.odb: $(call flow_results,$(1))/2_floorplan.odb $(FLOW_BUILD)/$(1)/place.stamp
	$(call orfs,$(1)) do-place > $(FLOW_BUILD)/$(1)/place.log 2>&1 || { tail -40 $(FLOW_BUILD)/$(1)/place.log; exit 1; }

$(call flow_results,$(1))/4_cts.odb: $(call flow_results,$(1))/3_place.odb $(FLOW_BUILD)/$(1)/cts.stamp
	$(call orfs,$(1)) do-cts > $(FLOW_BUILD)/$(1)/cts.log 2>&1 || { tail -40 $(FLOW_BUILD)/$(1)/cts.log; exit 1; }

$(call flow_results,$(1))/5_1_grt.odb: $(call flow_results,$(1))/4_cts.odb $(FLOW_BUILD)/$(1)/grt.stamp
	$(call orfs,$(1)) do-5_1_grt > $(FLOW_BUILD)/$(1)/grt.log 2>&1 || { tail -40 $(FLOW_BUILD)/$(1)/grt.log; exit 1; }

$(call flow_results,$(1))/5_route.odb: $(call flow_results,$(1))/5_1_grt.odb $(FLOW_BUILD)/$(1)/route.stamp
	$(call orfs,$(1)) $(ROUTE_SETTINGS_$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(FLOW_BUILD)/$(1)/route.log 2>&1 || { tail -40 $(FLOW_BUILD)/$(1)/route.log; exit 1; }
	$(if $(filter 1,$(VT_SWAP)),$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/vt_swap.tcl RUN_LOG_NAME_STEM=5_4_vt_swap \
	  > $(FLOW_BUILD)/$(1)/vt_swap.log 2>&1 || { tail -40 $(FLOW_BUILD)/$(1)/vt_swap.log; exit 1; })

$(call flow_results,$(1))/6_final.gds: $(call flow_results,$(1))/5_route.odb $(FLOW_BUILD)/$(1)/final.stamp
	$(call orfs,$(1)) do-finish do-gds > $(FLOW_BUILD)/$(1)/final.log 2>&1 || { tail -40 $(FLOW_BUILD)/$(1)/final.log; exit 1; }

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-check $(1)-check-final
$(1)-synth:     $(call flow_results,$(1))/1_synth.odb
$(1)-floorplan: $(call flow_results,$(1))/2_floorplan.odb
$(1)-place:     $(call flow_results,$(1))/3_place.odb
$(1)-cts:       $(call flow_results,$(1))/4_cts.odb
$(1)-grt:       $(call flow_results,$(1))/5_1_grt.odb
$(1)-route:     $(call flow_results,$(1))/5_route.odb
$(1)-final:     $(call flow_results,$(1))/6_final.gds

$(1)-check: $(call flow_results,$(1))/3_place.odb
	CHECK_LEVEL=$(1) CHECK_ODB=$(call flow_results,$(1))/3_place.odb CHECK_CONFIG=flow/$(1)/config.mk \
	  openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

$(1)-check-final: $(call flow_results,$(1))/6_final.gds
	CHECK_LEVEL=$(1) CHECK_ODB=$(call flow_results,$(1))/6_final.odb CHECK_CONFIG=flow/$(1)/config.mk \
	  openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl
endef

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------
# Each corner's view is written in a session of its own. With both corners
# loaded, the fast view takes the slow clock-to-output and hides hold.
SLICE_RESULTS = $(call flow_results,leie_slice)
SLICE_VIEWS   = $(FLOW_BUILD)/leie_slice/views
SLICE_VIEW_FILES = $(SLICE_RESULTS)/leie_slice.lef \
                   $(SLICE_VIEWS)/leie_slice_ss.lib $(SLICE_VIEWS)/leie_slice_tt.lib $(SLICE_VIEWS)/leie_slice_ff.lib
SLICE_VIEW_SOURCE ?= 6_final

define slice_view
	$(call orfs,leie_slice) do-generate_abstract ABSTRACT_SOURCE=$(SLICE_VIEW_SOURCE) CORNERS=$(1) \
	  > $(FLOW_BUILD)/leie_slice/views_$(1).log 2>&1 || { tail -40 $(FLOW_BUILD)/leie_slice/views_$(1).log; exit 1; }
	cp $(SLICE_RESULTS)/leie_slice_$(1).lib $(SLICE_VIEWS)/leie_slice_$(2).lib
endef

$(SLICE_VIEW_FILES) &: $(SLICE_RESULTS)/$(if $(filter 6_final,$(SLICE_VIEW_SOURCE)),6_final.gds,$(SLICE_VIEW_SOURCE).odb)
	@mkdir -p $(SLICE_VIEWS)
	$(call slice_view,slow,ss)
	$(call slice_view,typical,tt)
	$(call slice_view,fast,ff)

.PHONY: leie_slice-views
leie_slice-views: $(SLICE_VIEW_FILES)

$(eval $(call flow_level,leie_slice,))
$(eval $(call flow_level,leie_llc,$(SLICE_VIEW_FILES)))

# ----------------------------------------------------------------------------
# Shorthands
# ----------------------------------------------------------------------------
.PHONY: flow-place flow-check
flow-place: leie_slice-place leie_llc-place
flow-check: leie_slice-check leie_llc-check

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
REPORT_STAGE ?= 3_place

.PHONY: leie_slice-report leie_llc-report
leie_slice-report leie_llc-report: %-report:
	$(call orfs,$*) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_stage.tcl REPORT_STAGE=$(REPORT_STAGE) \
	  > $(FLOW_BUILD)/$*/report_$(REPORT_STAGE).log 2>&1 || { tail -30 $(FLOW_BUILD)/$*/report_$(REPORT_STAGE).log; exit 1; }
	sed -n '/^stage /,$$p' $(FLOW_BUILD)/$*/report_$(REPORT_STAGE).log | head -60

# ----------------------------------------------------------------------------
# Floorplan check on a broken database
# ----------------------------------------------------------------------------
# The check must fail on a slice whose macro, scan flop, pin and layer
# setting are each wrong, and name each fault.
BAD_CASE = tests/cases/floorplan_bad
BAD_ODB  = $(FLOW_BUILD)/tests/floorplan_bad.odb
BAD_LOG  = $(FLOW_BUILD)/tests/floorplan_bad.log

.PHONY: check-floorplan-test
check-floorplan-test: $(call flow_results,leie_slice)/3_place.odb
	@mkdir -p $(dir $(BAD_ODB))
	BAD_INPUT=$< BAD_OUTPUT=$(BAD_ODB) openroad -no_init -no_splash -exit -threads 1 $(BAD_CASE)/edit.tcl > $(BAD_LOG).edit 2>&1
	@if CHECK_LEVEL=leie_slice CHECK_ODB=$(BAD_ODB) CHECK_CONFIG=$(BAD_CASE)/config.mk \
	    openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl > $(BAD_LOG) 2>&1; then \
	  echo "check_floorplan passed a broken slice"; exit 1; fi
	@for item in settings/max_routing_layer macro/pins_open scan/flops pins/; do \
	  grep -q "^FAIL  $$item" $(BAD_LOG) || { echo "check_floorplan missed $$item"; exit 1; }; done
	@grep "^FAIL" $(BAD_LOG)
	@echo "check_floorplan failed the broken slice as it should"

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
PYTHON_EXE ?= python3
# IMAGE_DRC names a router report of violations to draw over the picture.
IMAGE_DRC ?=

.PHONY: leie_slice-image leie_llc-image
leie_slice-image leie_llc-image: %-image:
	IMAGE_ODB=$(call flow_results,$*)/$(REPORT_STAGE).odb IMAGE_BOXES=$(FLOW_BUILD)/$*/$(REPORT_STAGE).boxes \
	  openroad -no_init -no_splash -exit -threads 1 flow/scripts/layout_image.tcl > $(FLOW_BUILD)/$*/image.log 2>&1
	$(PYTHON_EXE) flow/scripts/layout_image.py $(FLOW_BUILD)/$*/$(REPORT_STAGE).boxes $(FLOW_BUILD)/$*/$*_$(REPORT_STAGE).png $(IMAGE_DRC)
	@echo "$(FLOW_BUILD)/$*/$*_$(REPORT_STAGE).png"

# ----------------------------------------------------------------------------
# Bump sources for sign-off
# ----------------------------------------------------------------------------
# The top's sign-off feeds each rail at its bumps. The points sit on the M9
# straps of the top's floorplan, so the table is written again whenever the
# grid changes, and committed with the configuration.
.PHONY: bump-sources
bump-sources: $(call flow_results,leie_llc)/2_floorplan.odb
	BUMP_ODB=$< BUMP_CONFIG=signoff/leie_llc.toml \
	  openroad -no_init -no_splash -exit -threads 1 scripts/bump_sources.tcl > $(FLOW_BUILD)/leie_llc/bump_sources.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/leie_llc/bump_sources.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/leie_llc/bump_sources.log
