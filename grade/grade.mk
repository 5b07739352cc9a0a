# 1.25 GHZ GRADE
# Release 1.3 is the block re-implemented for a 0.8 ns core clock from release 1.1's RTL and bench. A fourth make
# run builds it from synthesis to GDS in build/grade: its sources are release 1.1's patched copy with the grade's
# constraints (and any RTL change of the grade) on top, its settings come from grade/, and its layout scripts are
# the flow's with the grade's own scripts of the same name in their place.
.PHONY: grade grade-src grade-flow grade-synth grade-place grade-channel grade-layout grade-checks grade-checks-only grade-handoff grade-paths grade-leakage grade-pictures

GRADE_BUILD := $(CURDIR)/build/grade
GRADE_SRC := build/grade/src
GRADE_FLOW := $(GRADE_BUILD)/flow
GRADE_SDC_PATCH := grade/constraints.patch
GRADE_RTL_PATCH := $(wildcard grade/rtl.patch)

# $(call source_rtl,FILES,SOURCES): the files of rtl/ in a patched copy
source_rtl = $(patsubst rtl/%,$(2)/rtl/%,$(1))

# The layout may hold RVT cells after the swap, as release 1.2's does.
GRADE_FLAVOURS := L SL R
GRADE_KIT_GDS := $(foreach vt,$(GRADE_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GRADE_KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(GRADE_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Every stage of the grade also depends on the grade's settings of its level.
# The procs that the grade's stage scripts source count as settings too.
grade_level_settings = $$(FLOW_DIR)/common.tcl $$(wildcard $$(FLOW_DIR)/$$(1).*.tcl) $$(LAYOUT_CONFIG_DIR)/$$(1).cfg.tcl \
	$$(GRADE_HOOKS) $$(FLOW_DIR)/reset_tree.tcl $$(FLOW_DIR)/port_registers.tcl $$(FLOW_DIR)/scan_order.tcl \
	$$(SDC_$$(1))

# $(call grade_run,BUILD,SOURCES): a make run of the grade's flow in the folder BUILD on the patched copy SOURCES.
# Later releases that change the RTL are built by the same run in folders of their own.
grade_run = $(MAKE) --no-print-directory GRADE_LEVELS=1 BUILD_DIR=$(CURDIR)/$(1) FLOW_DIR=$(GRADE_FLOW) \
	REPO_DIR=$(CURDIR) LAYOUT_CONFIG_DIR=$(CURDIR)/grade level_settings='$(grade_level_settings)' \
	CHANNEL_SYNTH_DIR=$(1)/clu_channel/synth TOP_SYNTH_DIR=$(1)/clu_top/synth \
	RTL_FILES='$(call source_rtl,$(RTL_FILES),$(2))' clu_channel_RTL='$(call source_rtl,$(clu_channel_RTL),$(2))' \
	clu_top_RTL='$(call source_rtl,$(clu_top_RTL),$(2))' \
	clu_channel_SDC_FUNC=$(2)/constraints/clu_channel.func.sdc \
	clu_channel_SDC_SHIFT=$(2)/constraints/clu_channel.shift.sdc \
	clu_top_SDC_FUNC=$(2)/constraints/clu_top.func.sdc \
	clu_top_SDC_SHIFT=$(2)/constraints/clu_top.shift.sdc \
	SHIFT_SDC_clu_channel=$(CURDIR)/$(2)/constraints/clu_channel.shift.sdc \
	SHIFT_SDC_clu_top=$(CURDIR)/$(2)/constraints/clu_top.shift.sdc \
	BENCH_LIST=$(1)/sim/bench.f \
	BENCH_FILES='$(wildcard tb/models/*.v) $(call source_rtl,$(RTL_FILES),$(2)) $(2)/tb/clu_tb_pkg.sv $(2)/tb/clu_host_model.sv $(2)/tb/clu_tb.sv' \
	POWER_BENCH='$(2)/tb/clu_tb_pkg.sv $(2)/tb/clu_host_model.sv $(2)/tb/clu_tb.sv' \
	CORE_PERIOD_NS=0.8 HIT_LATENCY_ARGS=+period_ns=0.8 FINAL_SOURCE=14_vt_swap \
	LAYOUT_VT_FLAVOURS='$(GRADE_FLAVOURS)' KIT_GDS='$(GRADE_KIT_GDS)' KIT_LEFS='$(GRADE_KIT_LEFS)'

GRADE_MAKE = $(call grade_run,build/grade,$(GRADE_SRC))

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
	$(GRADE_MAKE) synth-channel place-clu_channel final-clu_channel views-clu_channel

# Synthesis is named first: the layout stages take the netlists as they stand, so a change of the constraints
# alone would otherwise not synthesize them again.
grade: grade-src grade-flow
	$(GRADE_MAKE) synth-channel synth-top grade-layout

grade-handoff: grade
	$(GRADE_MAKE) handoff

GRADE_CHECKS ?= clock-report scan-check xcheck flat-timing reset-assertion hit-latency floorplan-check
GRADE_CHECK_VARS ?=
grade-checks: grade
	$(GRADE_MAKE) $(GRADE_CHECK_VARS) $(GRADE_CHECKS)

grade-checks-only:
	$(GRADE_MAKE) $(GRADE_CHECK_VARS) $(GRADE_CHECKS)

# PICTURES
grade-pictures: grade
	$(GRADE_MAKE) grade-pictures-plain
	$(MAKE) --no-print-directory vt-pictures VT_PICTURE_CHANNEL_DEF=build/grade/clu_channel/final.def \
	  VT_PICTURE_TOP_DEF=build/grade/clu_top/final.def VT_PICTURE_DIR=doc/images/grade

# LEAKAGE BESIDE RELEASE 1.2
# The grade's standard-cell leakage by flavour against release 1.2's, over the whole block, at SS and TT. It is a
# report: the grade's target is idle power, so no saving is asked of it.
GRADE_LEAKAGE_DIR := $(GRADE_BUILD)/leakage
GRADE_LEAKAGE_DEFS = $(call leakage_defs,$(LP_BUILD)/clu_top/final.def,$(LP_BUILD)/clu_channel/final.def,\
  $(GRADE_BUILD)/clu_top/final.def,$(GRADE_BUILD)/clu_channel/final.def)

# The kit's libraries are named here by kit_libs, since LEAKAGE_LIBS_SS and _TT are set after this file is read:
# a clean build had none of the TT files when this report first ran in make signoff.
grade-leakage: $(call kit_libs,SS,R L SL) $(call kit_libs,TT,R L SL)
	@mkdir -p $(GRADE_LEAKAGE_DIR)
	$(call leakage_report,$(GRADE_LEAKAGE_DEFS),$(call kit_libs,TT,R L SL),TT,$(GRADE_LEAKAGE_DIR)/leakage_tt.txt)
	$(call leakage_report,$(GRADE_LEAKAGE_DEFS),$(call kit_libs,SS,R L SL),SS,$(GRADE_LEAKAGE_DIR)/leakage_ss.txt)

# The worst paths of both levels by cause, at the stage that PATH_STAGE names (placement by default).
grade-paths:
	$(GRADE_MAKE) path-classes $(if $(PATH_STAGE),PATH_STAGE=$(PATH_STAGE))

ifneq ($(GRADE_LEVELS),)

grade-layout: final-clu_channel views-clu_channel final-clu_top views-clu_top

# PICTURES
# The routed levels, plain, in doc/images/grade; the pictures by flavour come from the outer make run.
GRADE_PICTURE_DIR := doc/images/grade

.PHONY: grade-pictures-plain
grade-pictures-plain: $(GRADE_PICTURE_DIR)/clu_top.png $(GRADE_PICTURE_DIR)/clu_channel.png

$(GRADE_PICTURE_DIR)/clu_top.png: $(BUILD_DIR)/pictures/clu_top.shapes $(BUILD_DIR)/pictures/clu_channel.shapes flow/image_routed.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) flow/image_routed.py --picture clu_top --shapes $< --channel-shapes $(word 2,$^) --out $@

$(GRADE_PICTURE_DIR)/clu_channel.png: $(BUILD_DIR)/pictures/clu_channel.shapes flow/image_routed.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) flow/image_routed.py --picture clu_channel --shapes $< --out $@

# RESET ASSERTION
# The grade's windows, from the interface specification: one core period for a port or core reset, one fab
# period for the fab reset.
RESET_LIMITS := port_rst_n0 req0_ready 0.8 port_rst_n1 req1_ready 0.8 port_rst_n2 req2_ready 0.8 \
	port_rst_n3 req3_ready 0.8 core_rst_n {req0_ready req1_ready req2_ready req3_ready ins_cmd_ready} 0.8 \
	fab_rst_n {axi_awvalid axi_wvalid axi_arvalid axi_bready axi_rready} 1.0

# THRESHOLD-VOLTAGE SWAP
# Each level's filled database goes through release 1.2's swap before its final checks: every cell outside the
# clock network starts in RVT and the cells of each path under its target go back up a flavour. It is timed
# on the level's own extractions of the filled layout, the hand-off's and the router's, in a folder of its
# own. The partition swaps before the top is built on its views, so its ports and registers need no hold of
# their own, unlike release 1.2's.
#
# The guard is set so that every level's worst setup at SS, in both modes and in flat timing, stays at +16 ps
# or more (2% of the period) and hold at FF at +7 ps or more. As in release 1.2, sign-off's timing of the
# swapped layout read up to 5 ps below the swap's own, so the setup guard is 21 ps and the hold guard 8 ps.
# Paths that were under the guard before the swap are then raised to it by a setup ECO on the swapped layout
# (grade/setup_eco.tcl), one flavour at a time, as far as their cells allow.
GRADE_SETUP_GUARD := 21
GRADE_HOLD_GUARD := 8
swap_dir = $(BUILD_DIR)/$(1)/vt_swap
swap_spef = $(call swap_dir,$(1))/handoff/$(1)_ss.spef $(call swap_dir,$(1))/views/$(1)_ss.spef

# level
define grade_swap
$(BUILD_DIR)/$(1)/14_vt_swap.sha: FORCE | $(BUILD_DIR)/$(1)/13_fill.odb $(level_views_$(1))
	@$$(call content_stamp,$$@,$(BUILD_DIR)/$(1)/13_fill.odb $(REPO_DIR)/lp/swap.tcl $(REPO_DIR)/lp/timing.tcl \
	  $(REPO_DIR)/grade/setup_eco.tcl \
	  $(FLOW_DIR)/extract.tcl $(REPO_DIR)/scripts/handoff_extract.tcl $(FLOW_DIR)/scenes.tcl $(SHIFT_SDC_$(1)) \
	  $(call level_settings,$(1)) $(level_views_$(1)),$(GRADE_SETUP_GUARD) $(GRADE_HOLD_GUARD))

$(BUILD_DIR)/$(1)/14_vt_swap.odb: $(BUILD_DIR)/$(1)/14_vt_swap.sha
	rm -rf $(call swap_dir,$(1))
	mkdir -p $(call swap_dir,$(1))/handoff $(BUILD_DIR)/$(1)/logs
	cp $(BUILD_DIR)/$(1)/13_fill.odb $(call swap_dir,$(1))/final.odb
	cp $(BUILD_DIR)/$(1)/13_fill.def $(call swap_dir,$(1))/final.def
	cp $(BUILD_DIR)/$(1)/13_fill.odb $(call swap_dir,$(1))/00_start.odb
	$(call layout_env,$(1)) RESULTS_DIR=$(call swap_dir,$(1)) VIEW_CORNER=SS $(PNR_RUN) $(FLOW_DIR)/extract.tcl \
	  > $(BUILD_DIR)/$(1)/logs/vt_swap_extract.log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/logs/vt_swap_extract.log; exit 1; }
	$(call layout_env,$(1)) RESULTS_DIR=$(call swap_dir,$(1)) HANDOFF_SPEF_DIR=$(call swap_dir,$(1))/handoff \
	  $(EXTRACT_RUN) $(REPO_DIR)/scripts/handoff_extract.tcl \
	  > $(BUILD_DIR)/$(1)/logs/vt_swap_handoff_extract.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/logs/vt_swap_handoff_extract.log; exit 1; }
	$(call layout_env,$(1)) RESULTS_DIR=$(call swap_dir,$(1)) FLOW_DIR=$(FLOW_DIR) LP_SPEF='$(call swap_spef,$(1))' \
	  LP_SETUP_GUARD=$(GRADE_SETUP_GUARD) LP_HOLD_GUARD=$(GRADE_HOLD_GUARD) LP_KEEP_PORTS=0 \
	  $(PNR_RUN) $(REPO_DIR)/lp/swap.tcl > $(BUILD_DIR)/$(1)/logs/vt_swap.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/logs/vt_swap.log; exit 1; }
	@grep '^vt swap:' $(BUILD_DIR)/$(1)/logs/vt_swap.log | grep -v 'setup round'
	$(call layout_env,$(1)) RESULTS_DIR=$(call swap_dir,$(1)) FLOW_DIR=$(FLOW_DIR) REPO_DIR=$(REPO_DIR) \
	  LP_SPEF='$(call swap_spef,$(1))' ECO_SETUP_GUARD=$(GRADE_SETUP_GUARD) ECO_HOLD_GUARD=$(GRADE_HOLD_GUARD) \
	  $(PNR_RUN) $(REPO_DIR)/grade/setup_eco.tcl > $(BUILD_DIR)/$(1)/logs/setup_eco.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/logs/setup_eco.log; exit 1; }
	@grep '^setup eco:' $(BUILD_DIR)/$(1)/logs/setup_eco.log
	mv $(call swap_dir,$(1))/13_fill.def $(BUILD_DIR)/$(1)/14_vt_swap.def
	mv $(call swap_dir,$(1))/13_fill.odb $$@

$(BUILD_DIR)/$(1)/14_vt_swap.def: $(BUILD_DIR)/$(1)/14_vt_swap.odb
endef

$(eval $(call grade_swap,clu_channel))
$(eval $(call grade_swap,clu_top))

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
