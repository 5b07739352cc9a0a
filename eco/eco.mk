# FUNCTIONAL ECO
# Release 1.1 changes the RTL and bench by the patch below, on a copy; rtl/, tb/, constraints/ and flow/ stay as
# release 1.0 built them. The ECO levels are built by a second make run in which the build folder, the netlists,
# the RTL and the constraints are the ECO's, and the layout stages of the frozen flow are switched off, so that
# each level starts from the routed 1.0 database and only the ECO stage, fill, the final checks, GDS and views run.
.PHONY: eco eco-src eco-synth eco-layout eco-checks eco-handoff

ECO_PATCH := eco/release_1_1.patch
ECO_SDC_PATCH := eco/constraints.patch
ECO_SRC := build/eco/src
ECO_BUILD := $(CURDIR)/build/eco
FROZEN_BUILD := $(CURDIR)/build

eco_rtl = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(1))

# The ECO run's settings. The stage macros are emptied so that no stage of the frozen flow can start in the ECO
# folder, whose databases come from the ECO stage.
ECO_MAKE = $(MAKE) --no-print-directory ECO_LEVELS=1 BUILD_DIR=$(ECO_BUILD) layout_stage= top_stage= \
	CHANNEL_SYNTH_DIR=build/eco/clu_channel/synth TOP_SYNTH_DIR=build/eco/clu_top/synth \
	RTL_FILES='$(call eco_rtl,$(RTL_FILES))' clu_channel_RTL='$(call eco_rtl,$(clu_channel_RTL))' \
	clu_top_RTL='$(call eco_rtl,$(clu_top_RTL))' \
	clu_channel_SDC_FUNC=$(ECO_SRC)/constraints/clu_channel.func.sdc \
	clu_channel_SDC_SHIFT=$(ECO_SRC)/constraints/clu_channel.shift.sdc \
	clu_top_SDC_FUNC=$(ECO_SRC)/constraints/clu_top.func.sdc clu_top_SDC_SHIFT=$(ECO_SRC)/constraints/clu_top.shift.sdc \
	SHIFT_SDC_clu_channel=$(CURDIR)/$(ECO_SRC)/constraints/clu_channel.shift.sdc \
	SHIFT_SDC_clu_top=$(CURDIR)/$(ECO_SRC)/constraints/clu_top.shift.sdc \
	BENCH_LIST=build/eco/sim/bench.f \
	BENCH_FILES='$(wildcard tb/models/*.v) $(call eco_rtl,$(RTL_FILES)) $(ECO_SRC)/tb/clu_tb_pkg.sv $(ECO_SRC)/tb/clu_host_model.sv $(ECO_SRC)/tb/clu_tb.sv' \
	POWER_BENCH='$(ECO_SRC)/tb/clu_tb_pkg.sv $(ECO_SRC)/tb/clu_host_model.sv $(ECO_SRC)/tb/clu_tb.sv'

# PATCHED COPY
# The design descriptions of the copy name the copy's RTL, bench and constraints.
ECO_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v constraints/*.sdc) design.json designs/clu_channel.json

$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_SDC_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints design.json designs $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	patch -p1 -s -d $(ECO_SRC) < $(ECO_SDC_PATCH)
	sed -i -e 's#"\(rtl\|tb\|constraints\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json $(ECO_SRC)/designs/clu_channel.json
	touch $@

eco-src: $(ECO_SRC)/applied

# LEVELS
# The partition first: the top's ECO reads the patched partition's views.
eco: eco-src final-clu_channel final-clu_top
	$(ECO_MAKE) eco-layout

eco-synth: eco-src
	$(ECO_MAKE) eco-netlists

# The hand-off of release 1.1, in build/eco/handoff.
eco-handoff: eco
	$(ECO_MAKE) handoff

# The project's own checks on the ECO levels, as make signoff runs them on release 1.0. eco-checks-only takes the
# ECO levels as built, so that it can run beside other make runs on release 1.0.
ECO_CHECKS ?= clock-report scan-check xcheck flat-timing reset-assertion hit-latency floorplan-check-final
ECO_CHECK_VARS ?=
.PHONY: eco-checks-only
eco-checks: eco
	$(ECO_MAKE) $(ECO_CHECK_VARS) $(ECO_CHECKS)

eco-checks-only:
	$(ECO_MAKE) $(ECO_CHECK_VARS) $(ECO_CHECKS)

ifneq ($(ECO_LEVELS),)

# ECO STAGE
# The changed registers' fan-in cones of the new netlist go into the routed 1.0 database (eco/cone_patch.py
# writes them, eco/apply.tcl puts them in, sweeps the dead gates, places the new cells and routes the changed nets).
ECO_POINTS_DIR := $(REPO_DIR)/eco
eco_patch_libs = $(LAYOUT_SLOW_LIBS) $(if $(filter clu_top,$(1)),$(MACRO_LIBS) $(BUILD_DIR)/clu_channel/views/clu_channel_ss.lib)

eco_netlist_clu_channel = $(CHANNEL_NETLIST)
eco_netlist_clu_top = $(TOP_NETLIST)
eco_env = $(call layout_env,$(1)) FLOW_DIR=$(FLOW_DIR) ECO_PATCH=$(BUILD_DIR)/$(1)/eco_patch.tcl

# level
define eco_level
$(BUILD_DIR)/$(1)/00_start.odb: $(FROZEN_BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $$< $$@

$(BUILD_DIR)/$(1)/eco_patch.tcl: $(eco_netlist_$(1)) $(ECO_POINTS_DIR)/$(1).points $(ECO_POINTS_DIR)/cone_patch.py \
    $(call eco_patch_libs,$(1))
	python3 $(ECO_POINTS_DIR)/cone_patch.py --netlist $(eco_netlist_$(1)) --points $(ECO_POINTS_DIR)/$(1).points \
	  $(foreach lib,$(LAYOUT_SLOW_LIBS),--lib $(lib)) \
	  $(foreach lib,$(filter-out $(LAYOUT_SLOW_LIBS),$(call eco_patch_libs,$(1))),--macro-lib $(lib)) --out $$@.new
	mv $$@.new $$@

$(BUILD_DIR)/$(1)/12_detail_route.sha: FORCE | $(BUILD_DIR)/$(1)/00_start.odb $(BUILD_DIR)/$(1)/eco_patch.tcl \
    $(level_views_$(1))
	@$$(call content_stamp,$$@,$(BUILD_DIR)/$(1)/00_start.odb $(BUILD_DIR)/$(1)/eco_patch.tcl \
	  $(ECO_POINTS_DIR)/apply.tcl $(FLOW_DIR)/scenes.tcl $(SHIFT_SDC_$(1)) $(call level_settings,$(1)) $(level_views_$(1)),)

$(BUILD_DIR)/$(1)/12_detail_route.odb: $(BUILD_DIR)/$(1)/12_detail_route.sha
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	$(call eco_env,$(1)) $(PNR_RUN) $(ECO_POINTS_DIR)/apply.tcl > $(BUILD_DIR)/$(1)/logs/eco.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/logs/eco.log; exit 1; }
	@grep '^eco:' $(BUILD_DIR)/$(1)/logs/eco.log | grep -v '^eco:   '

$(BUILD_DIR)/$(1)/12_detail_route.def: $(BUILD_DIR)/$(1)/12_detail_route.odb

$(BUILD_DIR)/$(1)/13_fill.sha: FORCE | $(BUILD_DIR)/$(1)/12_detail_route.odb
	@$$(call content_stamp,$$@,$(BUILD_DIR)/$(1)/12_detail_route.odb $(FLOW_DIR)/fill.tcl $(call level_settings,$(1)),)

$(BUILD_DIR)/$(1)/13_fill.odb: $(BUILD_DIR)/$(1)/13_fill.sha
	$(call eco_env,$(1)) $(PNR_RUN) $(FLOW_DIR)/fill.tcl > $(BUILD_DIR)/$(1)/logs/13_fill.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/logs/13_fill.log; exit 1; }
endef

$(eval $(call eco_level,clu_channel))
$(eval $(call eco_level,clu_top))

# The top's final stage comes from the frozen flow's stage macro, which the ECO run empties.
$(TOP_DIR)/final.sha: FORCE | $(TOP_DIR)/13_fill.odb
	@$(call content_stamp,$@,$(TOP_DIR)/13_fill.odb $(FLOW_DIR)/final.tcl $(top_settings),)

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sha
	$(call layout_env,clu_top) $(PNR_RUN) $(FLOW_DIR)/final.tcl > $(TOP_DIR)/logs/final.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/final.log; exit 1; }

$(TOP_DIR)/final.def: $(TOP_DIR)/final.odb

.PHONY: eco-netlists
eco-netlists: $(CHANNEL_NETLIST) $(TOP_NETLIST)

eco-layout: final-clu_channel views-clu_channel final-clu_top views-clu_top

build/eco/sim/bench.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

endif

ifneq ($(ECO_LEVELS)$(LP_LEVELS)$(AR_LEVELS),)

# FLOORPLAN CHECK
# On the final databases, since the ECO levels have no placement stage of their own. The plan's utilization is
# that of the placed 1.0 layout, so the ECO's final layout is held to its start's final utilization within
# half a point; the other targets are the plan's. START_BUILD holds the release that the run starts from.
.PHONY: floorplan-check-final
floorplan-check-final: $(foreach level,clu_channel clu_top,$(BUILD_DIR)/$(level)/reports/floorplan_check_final.txt)

START_BUILD ?= $(FROZEN_BUILD)
FLOORPLAN_FINAL_TOLERANCE ?= 0.5

$(BUILD_DIR)/%/reports/floorplan_check_final.txt: $(BUILD_DIR)/%/final.def $(START_BUILD)/%/final.def \
    $(REPO_DIR)/scripts/check_floorplan.tcl
	@mkdir -p $(@D)
	rm -f $@.start
	$(call layout_env,$*) LAYOUT_DEF=$(START_BUILD)/$*/final.def CHECK_REPORT=$@.start \
	  $(PNR_RUN) $(REPO_DIR)/scripts/check_floorplan.tcl > $(BUILD_DIR)/$*/logs/check_floorplan_start.log 2>&1 || true
	@grep -E '^(PASS|FAIL) utilization +[0-9.]+ %' $@.start || { echo "the start layout gave no utilization"; exit 1; }
	$(call layout_env,$*) FLOORPLAN_UTILIZATION="$$(awk '$$2 == "utilization" { print $$3 }' $@.start) $(FLOORPLAN_FINAL_TOLERANCE)" \
	  LAYOUT_DEF=$< CHECK_REPORT=$@.new $(PNR_RUN) $(REPO_DIR)/scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/$*/logs/check_floorplan_final.log 2>&1 || { tail -30 $(BUILD_DIR)/$*/logs/check_floorplan_final.log; exit 1; }
	mv $@.new $@
	@cat $@

endif
