# 1.25 GHZ GRADE
# Release 1.3 is the block re-implemented for a 0.8 ns core clock from release 1.1's RTL and bench. A fourth make
# run builds it from synthesis to GDS in build/grade: its sources are release 1.1's patched copy with the grade's
# constraints (and any RTL change of the grade) on top, its settings come from grade/, and its layout scripts are
# the flow's with the grade's own scripts of the same name in their place.
.PHONY: grade grade-src grade-flow grade-synth grade-place grade-channel grade-layout grade-checks grade-checks-only grade-handoff grade-paths

GRADE_BUILD := $(CURDIR)/build/grade
GRADE_SRC := build/grade/src
GRADE_FLOW := $(GRADE_BUILD)/flow
GRADE_SDC_PATCH := grade/constraints.patch
GRADE_RTL_PATCH := $(wildcard grade/rtl.patch)

grade_rtl = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(1))

# Every stage of the grade also depends on the grade's settings of its level.
grade_level_settings = $$(FLOW_DIR)/common.tcl $$(wildcard $$(FLOW_DIR)/$$(1).*.tcl) $$(LAYOUT_CONFIG_DIR)/$$(1).cfg.tcl \
	$$(SDC_$$(1))

GRADE_MAKE = $(MAKE) --no-print-directory GRADE_LEVELS=1 BUILD_DIR=$(GRADE_BUILD) FLOW_DIR=$(GRADE_FLOW) \
	REPO_DIR=$(CURDIR) LAYOUT_CONFIG_DIR=$(CURDIR)/grade level_settings='$(grade_level_settings)' \
	CHANNEL_SYNTH_DIR=build/grade/clu_channel/synth TOP_SYNTH_DIR=build/grade/clu_top/synth \
	RTL_FILES='$(call grade_rtl,$(RTL_FILES))' clu_channel_RTL='$(call grade_rtl,$(clu_channel_RTL))' \
	clu_top_RTL='$(call grade_rtl,$(clu_top_RTL))' \
	clu_channel_SDC_FUNC=$(GRADE_SRC)/constraints/clu_channel.func.sdc \
	clu_channel_SDC_SHIFT=$(GRADE_SRC)/constraints/clu_channel.shift.sdc \
	clu_top_SDC_FUNC=$(GRADE_SRC)/constraints/clu_top.func.sdc \
	clu_top_SDC_SHIFT=$(GRADE_SRC)/constraints/clu_top.shift.sdc \
	SHIFT_SDC_clu_channel=$(CURDIR)/$(GRADE_SRC)/constraints/clu_channel.shift.sdc \
	SHIFT_SDC_clu_top=$(CURDIR)/$(GRADE_SRC)/constraints/clu_top.shift.sdc \
	BENCH_LIST=build/grade/sim/bench.f \
	BENCH_FILES='$(wildcard tb/models/*.v) $(call grade_rtl,$(RTL_FILES)) $(GRADE_SRC)/tb/clu_tb_pkg.sv $(GRADE_SRC)/tb/clu_host_model.sv $(GRADE_SRC)/tb/clu_tb.sv' \
	POWER_BENCH='$(GRADE_SRC)/tb/clu_tb_pkg.sv $(GRADE_SRC)/tb/clu_host_model.sv $(GRADE_SRC)/tb/clu_tb.sv'

# SOURCES
# Release 1.1's patched copy, with the grade's constraints and RTL change. The design descriptions name the copy
# and the 0.8 ns core clock.
$(GRADE_SRC)/applied: $(ECO_SRC)/applied $(GRADE_SDC_PATCH) $(GRADE_RTL_PATCH)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/constraints $(ECO_SRC)/design.json $(ECO_SRC)/designs $(GRADE_SRC)/
	patch -p1 -s -d $(GRADE_SRC) < $(GRADE_SDC_PATCH)
	$(if $(GRADE_RTL_PATCH),patch -p1 -s -d $(GRADE_SRC) < $(GRADE_RTL_PATCH))
	sed -i -e 's#"$(ECO_SRC)/#"$(GRADE_SRC)/#' -e 's#"period_ns": 0.8888#"period_ns": 0.8#' \
	  -e 's#"target_ns": 0.8888#"target_ns": 0.8#' -e 's#"flow/\(clu_[a-z]*\).cfg.tcl"#"grade/\1.cfg.tcl"#' \
	  $(GRADE_SRC)/design.json $(GRADE_SRC)/designs/clu_channel.json
	touch $@

grade-src: $(GRADE_SRC)/applied

# LAYOUT SCRIPTS
# A run-time copy of flow/, where each script of grade/flow/ takes the place of the flow's of the same name. A
# file is rewritten only when its content changes, so that the stages' content stamps see only real changes.
# GRADE_FLOW_EXTRA names a folder of scripts in trial, which take the place of both.
GRADE_FLOW_EXTRA ?=
GRADE_FLOW_NAMES := $(sort $(notdir $(wildcard flow/*.tcl flow/*.py grade/flow/*.tcl \
	$(if $(GRADE_FLOW_EXTRA),$(GRADE_FLOW_EXTRA)/*.tcl))))

grade-flow:
	@mkdir -p $(GRADE_FLOW)
	@for name in $(GRADE_FLOW_NAMES); do \
	  source=flow/$$name; \
	  if [ -f grade/flow/$$name ]; then source=grade/flow/$$name; fi; \
	  if [ -n "$(GRADE_FLOW_EXTRA)" ] && [ -f $(GRADE_FLOW_EXTRA)/$$name ]; then source=$(GRADE_FLOW_EXTRA)/$$name; fi; \
	  cmp -s $$source $(GRADE_FLOW)/$$name || cp $$source $(GRADE_FLOW)/$$name; \
	done

# LEVELS
# Synthesis and placement of both levels, as the trial reads them; then the whole grade to GDS and views.
grade-synth: grade-src grade-flow
	$(GRADE_MAKE) synth-channel synth-top

grade-place: grade-src grade-flow
	$(GRADE_MAKE) place

grade-channel: grade-src grade-flow
	$(GRADE_MAKE) place-clu_channel final-clu_channel views-clu_channel

grade: grade-src grade-flow
	$(GRADE_MAKE) grade-layout

grade-handoff: grade
	$(GRADE_MAKE) handoff

GRADE_CHECKS ?= clock-report scan-check xcheck flat-timing reset-assertion hit-latency floorplan-check
GRADE_CHECK_VARS ?=
grade-checks: grade
	$(GRADE_MAKE) $(GRADE_CHECK_VARS) $(GRADE_CHECKS)

grade-checks-only:
	$(GRADE_MAKE) $(GRADE_CHECK_VARS) $(GRADE_CHECKS)

# The worst paths of both levels by cause, at the stage that PATH_STAGE names (placement by default).
grade-paths:
	$(GRADE_MAKE) path-classes $(if $(PATH_STAGE),PATH_STAGE=$(PATH_STAGE))

ifneq ($(GRADE_LEVELS),)

grade-layout: final-clu_channel views-clu_channel final-clu_top views-clu_top

# WORST PATHS BY CAUSE
# The worst 100 setup paths of a stage at SS, classed by grade/path_classes.py. A path is long where its wire
# passes 60 um in the partition (98 x 72 um) or 150 um in the top (442 x 201 um).
PATH_STAGE ?= 08_detail_place
PATH_LONG_WIRE_clu_channel := 60
PATH_LONG_WIRE_clu_top := 150

.PHONY: path-classes
path-classes: $(foreach level,clu_channel clu_top,$(BUILD_DIR)/$(level)/reports/paths_$(PATH_STAGE).txt)

$(BUILD_DIR)/%/reports/paths_$(PATH_STAGE).json: $(BUILD_DIR)/%/$(PATH_STAGE).odb $(REPO_DIR)/grade/path_report.tcl
	@mkdir -p $(@D)
	$(call layout_env,$*) PATH_STAGE=$(PATH_STAGE) PATH_COUNT=100 PATH_JSON=$@.new FLOW_DIR=$(FLOW_DIR) \
	  $(PNR_RUN) $(REPO_DIR)/grade/path_report.tcl > $(BUILD_DIR)/$*/logs/paths_$(PATH_STAGE).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$*/logs/paths_$(PATH_STAGE).log; exit 1; }
	mv $@.new $@

.SECONDARY:

$(BUILD_DIR)/%/reports/paths_$(PATH_STAGE).txt: $(BUILD_DIR)/%/reports/paths_$(PATH_STAGE).json $(REPO_DIR)/grade/path_classes.py
	python3 $(REPO_DIR)/grade/path_classes.py --json $< --long-wire-um $(PATH_LONG_WIRE_$*) --out $@

build/grade/sim/bench.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

endif
