# AREA AND POWER RECOVERY
# Release 1.4 is release 1.3, the 1.25 GHz grade, with surplus hold buffers removed and cells downsized on its
# routed databases. A fifth make run starts each level from the grade's final database; the recovery stage
# writes the database that the final stage reads, and every other layout stage is left out. The RTL, bench,
# constraints, netlists and settings are the grade's. The recovery only removes cells and makes them smaller, so
# the final floorplan check holds each level to its start's utilization within a point rather than half a point;
# the top's removed buffers and smaller cells take 0.6 of a point.
.PHONY: ar ar-flow ar-layout ar-checks ar-checks-only ar-handoff ar-pictures

AR_BUILD ?= $(CURDIR)/build/ar
AR_FLOW := $(AR_BUILD)/flow

AR_MAKE = $(GRADE_MAKE) AR_LEVELS=1 BUILD_DIR=$(AR_BUILD) FLOW_DIR=$(AR_FLOW) LAYOUT_CONFIG_DIR=$(CURDIR)/ar \
	layout_stage= top_stage= START_BUILD=$(GRADE_BUILD) FINAL_SOURCE=15_recover BENCH_LIST=build/ar/sim/bench.f \
	FLOORPLAN_FINAL_TOLERANCE=1.0

# LAYOUT SCRIPTS
# The grade's run-time scripts, with ar/flow/ in their place where it has one of the same name.
ar-flow: grade-flow
	@mkdir -p $(AR_FLOW)
	@for source in $(GRADE_FLOW)/* $(wildcard ar/flow/*.tcl); do \
	  name=$$(basename $$source); \
	  if [ "$$(dirname $$source)" = "$(GRADE_FLOW)" ] && [ -f ar/flow/$$name ]; then continue; fi; \
	  cmp -s $$source $(AR_FLOW)/$$name || cp $$source $(AR_FLOW)/$$name; \
	done

# The partition first: the top's stage times the partitions by the recovered partition's views. Each stage
# reads release 1.3's parasitics as the hand-off extracts them, beside the router's.
ar: grade ar-flow
	$(GRADE_MAKE) $(foreach level,clu_channel clu_top,$(GRADE_BUILD)/handoff_spef/$(level)/$(level)_ss.spef)
	$(AR_MAKE) ar-layout

ar-handoff: ar
	$(AR_MAKE) handoff

AR_CHECKS ?= clock-report scan-check xcheck flat-timing reset-assertion hit-latency floorplan-check-final
AR_CHECK_VARS ?=
ar-checks: ar
	$(AR_MAKE) $(AR_CHECK_VARS) $(AR_CHECKS)

ar-checks-only:
	$(AR_MAKE) $(AR_CHECK_VARS) $(AR_CHECKS)

ifneq ($(AR_LEVELS),)

ar-layout: final-clu_channel views-clu_channel final-clu_top views-clu_top

# GUARD BAND
# Sign-off must read every level's worst setup at SS, in both modes and in flat timing, at +16 ps or more (2%
# of the period), and hold at FF at +7 ps or more. The stage times each change on both extractions, but a net
# that it changes is the timer's estimate until it is routed, so the stage keeps 5 ps of setup and 3 ps of
# hold over those figures. A resized cell's own paths keep 25 ps, as the grade's setup repair did, since its
# pins move and its nets are routed again; its output slew stays under 150 ps, half the kit's limit.
AR_SETUP_GUARD := 21
AR_HOLD_GUARD := 10
AR_RESIZE_FLOOR := 25
AR_MAX_SLEW := 150
# The ECO by flavour after routing reads the routed nets on both extractions, which agreed with sign-off within
# 1 ps in the first runs, so it raises only paths under 18 ps, 2 ps over sign-off's guard: each LVT cell that it
# raises leaks about ten times its RVT twin, and the partition's first run rose over release 1.3's leakage.
AR_ECO_SETUP_GUARD := 18
AR_SETUP_LIMIT := 16
AR_HOLD_LIMIT := 7
ar_limits = AR_SETUP_LIMIT=$(AR_SETUP_LIMIT) AR_HOLD_LIMIT=$(AR_HOLD_LIMIT)
ar_guards = AR_SETUP_GUARD=$(AR_SETUP_GUARD) AR_HOLD_GUARD=$(AR_HOLD_GUARD) AR_RESIZE_FLOOR=$(AR_RESIZE_FLOOR) \
	AR_MAX_SLEW=$(AR_MAX_SLEW)

ar_dir = $(BUILD_DIR)/$(1)/recover
ar_start_spef = $(START_BUILD)/handoff_spef/$(1)/$(1)_ss.spef $(START_BUILD)/$(1)/views/$(1)_ss.spef
ar_new_spef = $(call ar_dir,$(1))/handoff/$(1)_ss.spef $(call ar_dir,$(1))/views/$(1)_ss.spef

# RECOVERY STAGE
# Buffers out and cells smaller on release 1.3's final database, timed on its two extractions; the changed nets
# routed again and fill put back. The result is extracted both ways and the grade's setup and hold ECO by
# flavour, which moves no wire, raises any path that the routed nets left under the guard. A later release may
# add steps of its own on the same database before the routed check (AR_AFTER_LEVEL, with their inputs in
# AR_AFTER_INPUTS_LEVEL).
define ar_level
$(BUILD_DIR)/$(1)/15_recover.sha: FORCE | $(START_BUILD)/$(1)/final.odb $(call ar_start_spef,$(1)) $(level_views_$(1))
	@$$(call content_stamp,$$@,$(START_BUILD)/$(1)/final.odb $(call ar_start_spef,$(1)) $(REPO_DIR)/ar/recover.tcl \
	  $(REPO_DIR)/lp/timing.tcl $(REPO_DIR)/grade/setup_eco.tcl $(REPO_DIR)/ar/verify.tcl $(FLOW_DIR)/extract.tcl \
	  $(REPO_DIR)/scripts/handoff_extract.tcl $(FLOW_DIR)/scenes.tcl $(SHIFT_SDC_$(1)) $(call level_settings,$(1)) \
	  $(level_views_$(1)) $$(AR_AFTER_INPUTS_$(1)),$(ar_guards) $(ar_limits) $(AR_ECO_SETUP_GUARD))

$(BUILD_DIR)/$(1)/15_recover.odb: $(BUILD_DIR)/$(1)/15_recover.sha
	rm -rf $(call ar_dir,$(1))
	mkdir -p $(call ar_dir,$(1))/handoff $(BUILD_DIR)/$(1)/logs $(BUILD_DIR)/$(1)/reports
	cp $(START_BUILD)/$(1)/final.odb $(call ar_dir,$(1))/00_start.odb
	$(call layout_env,$(1)) RESULTS_DIR=$(call ar_dir,$(1)) FLOW_DIR=$(FLOW_DIR) REPO_DIR=$(REPO_DIR) \
	  LP_SPEF='$(call ar_start_spef,$(1))' $(ar_guards) $(PNR_RUN) $(REPO_DIR)/ar/recover.tcl \
	  > $(BUILD_DIR)/$(1)/logs/recover.log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/logs/recover.log; exit 1; }
	@grep '^recovery:' $(BUILD_DIR)/$(1)/logs/recover.log | grep -v 'round'
	cp $(call ar_dir,$(1))/13_fill.odb $(call ar_dir,$(1))/final.odb
	cp $(call ar_dir,$(1))/13_fill.def $(call ar_dir,$(1))/final.def
	$(call layout_env,$(1)) RESULTS_DIR=$(call ar_dir,$(1)) VIEW_CORNER=SS $(PNR_RUN) $(FLOW_DIR)/extract.tcl \
	  > $(BUILD_DIR)/$(1)/logs/recover_extract.log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/logs/recover_extract.log; exit 1; }
	$(call layout_env,$(1)) RESULTS_DIR=$(call ar_dir,$(1)) HANDOFF_SPEF_DIR=$(call ar_dir,$(1))/handoff \
	  $(EXTRACT_RUN) $(REPO_DIR)/scripts/handoff_extract.tcl > $(BUILD_DIR)/$(1)/logs/recover_handoff_extract.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/logs/recover_handoff_extract.log; exit 1; }
	$(call layout_env,$(1)) RESULTS_DIR=$(call ar_dir,$(1)) FLOW_DIR=$(FLOW_DIR) REPO_DIR=$(REPO_DIR) \
	  LP_SPEF='$(call ar_new_spef,$(1))' ECO_SETUP_GUARD=$(AR_ECO_SETUP_GUARD) ECO_HOLD_GUARD=$(AR_HOLD_GUARD) \
	  $(PNR_RUN) $(REPO_DIR)/grade/setup_eco.tcl > $(BUILD_DIR)/$(1)/logs/recover_eco.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/logs/recover_eco.log; exit 1; }
	@grep '^setup eco:' $(BUILD_DIR)/$(1)/logs/recover_eco.log
	@$$(or $$(AR_AFTER_$(1)),true)
	$(call layout_env,$(1)) RESULTS_DIR=$(call ar_dir,$(1)) FLOW_DIR=$(FLOW_DIR) REPO_DIR=$(REPO_DIR) \
	  LP_SPEF='$(call ar_new_spef,$(1))' $(ar_limits) $(PNR_RUN) $(REPO_DIR)/ar/verify.tcl \
	  > $(BUILD_DIR)/$(1)/logs/recover_verify.log 2>&1 || { grep -E '^(PASS|FAIL)' $(BUILD_DIR)/$(1)/logs/recover_verify.log; \
	  tail -5 $(BUILD_DIR)/$(1)/logs/recover_verify.log; exit 1; }
	@grep -E '^(PASS|FAIL) recovery' $(BUILD_DIR)/$(1)/logs/recover_verify.log
	cp $(call ar_dir,$(1))/13_fill.def $(BUILD_DIR)/$(1)/15_recover.def
	cp $(call ar_dir,$(1))/13_fill.odb $$@

$(BUILD_DIR)/$(1)/15_recover.def: $(BUILD_DIR)/$(1)/15_recover.odb
endef

$(eval $(call ar_level,clu_channel))
$(eval $(call ar_level,clu_top))

# The check of the routed result must refuse the partition's layout against limits that it can't meet.
.PHONY: ar-verify-test
ar-verify-test: $(BUILD_DIR)/clu_channel/15_recover.odb
	! $(call layout_env,clu_channel) RESULTS_DIR=$(call ar_dir,clu_channel) FLOW_DIR=$(FLOW_DIR) REPO_DIR=$(REPO_DIR) \
	  REPORTS_DIR=$(BUILD_DIR)/verify_test LP_SPEF='$(call ar_new_spef,clu_channel)' AR_SETUP_LIMIT=100 AR_HOLD_LIMIT=100 \
	  $(PNR_RUN) $(REPO_DIR)/ar/verify.tcl > $(BUILD_DIR)/verify_test.log 2>&1
	grep -q '^FAIL recovery setup' $(BUILD_DIR)/verify_test.log
	grep -q '^FAIL recovery hold' $(BUILD_DIR)/verify_test.log
	@echo "recovery check refuses limits of 100 ps"

# The top's final stage comes from the frozen flow's stage macro, which this run empties.
$(TOP_DIR)/final.sha: FORCE | $(TOP_DIR)/15_recover.odb
	@$(call content_stamp,$@,$(TOP_DIR)/15_recover.odb $(FLOW_DIR)/final.tcl $(top_settings),)

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sha
	$(call layout_env,clu_top) $(PNR_RUN) $(FLOW_DIR)/final.tcl > $(TOP_DIR)/logs/final.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/final.log; exit 1; }

$(TOP_DIR)/final.def: $(TOP_DIR)/final.odb

build/ar/sim/bench.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

endif
