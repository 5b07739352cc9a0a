# RELEASE 1.5
# Release 1.5 mends three faults of release 1.1's RTL: commands taken after a core reset, the AHB front end's use of
# the core reset, and R beats whose ID names no outstanding read. The RTL and bench change is one patch on the
# grade's sources. The block is built again from synthesis by the grade's flow in build/respin, and release
# 1.4's recovery stage then takes out its surplus hold buffers and downsizes its cells in build/respin_ar, which
# holds release 1.5. The partition's RTL is unchanged, so both runs give its layouts of releases 1.3 and 1.4.
.PHONY: respin respin-src respin-synth respin-place respin-grade respin-layout respin-checks-only respin-handoff \
	respin-leakage respin-pictures hold-census-1-5

RESPIN_BUILD := $(CURDIR)/build/respin
RESPIN_AR_BUILD := $(CURDIR)/build/respin_ar
RESPIN_SRC := build/respin/src
RESPIN_PATCH := respin/release_1_5.patch

# The grade's run on the patched copy, and the recovery's run that starts from its final databases.
RESPIN_MAKE = $(call grade_run,build/respin,$(RESPIN_SRC)) RESPIN_LEVELS=1
RESPIN_AR_MAKE = $(RESPIN_MAKE) AR_LEVELS=1 BUILD_DIR=$(RESPIN_AR_BUILD) FLOW_DIR=$(AR_FLOW) \
	LAYOUT_CONFIG_DIR=$(CURDIR)/ar layout_stage= top_stage= START_BUILD=$(RESPIN_BUILD) FINAL_SOURCE=15_recover \
	BENCH_LIST=build/respin_ar/sim/bench.f FLOORPLAN_FINAL_TOLERANCE=1.0

# SOURCES
# The grade's copy with the release's patch on top. The design descriptions name the new copy.
$(RESPIN_SRC)/applied: $(GRADE_SRC)/applied $(RESPIN_PATCH)
	rm -rf $(RESPIN_SRC)
	mkdir -p $(RESPIN_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/constraints $(GRADE_SRC)/design.json $(GRADE_SRC)/designs \
	  $(RESPIN_SRC)/
	patch -p1 -s -d $(RESPIN_SRC) < $(RESPIN_PATCH)
	sed -i -e 's#"$(GRADE_SRC)/#"$(RESPIN_SRC)/#' $(RESPIN_SRC)/design.json $(RESPIN_SRC)/designs/clu_channel.json
	touch $@

respin-src: $(RESPIN_SRC)/applied

# LEVELS
# Synthesis is named first, as in the grade's run. The start's parasitics, as the hand-off extracts them, are
# made before the recovery, which reads them beside the router's.
respin-synth: respin-src grade-flow
	$(RESPIN_MAKE) synth-channel synth-top

respin-place: respin-src grade-flow
	$(RESPIN_MAKE) place

respin-grade: respin-src grade-flow
	$(RESPIN_MAKE) synth-channel synth-top grade-layout
	$(RESPIN_MAKE) $(foreach level,clu_channel clu_top,$(RESPIN_BUILD)/handoff_spef/$(level)/$(level)_ss.spef)

respin: respin-grade ar-flow
	$(RESPIN_AR_MAKE) ar-layout

respin-handoff: respin
	$(RESPIN_AR_MAKE) handoff

RESPIN_CHECKS ?= clock-report scan-check xcheck flat-timing reset-assertion hit-latency floorplan-check-final
RESPIN_CHECK_VARS ?=
respin-checks-only:
	$(RESPIN_AR_MAKE) $(RESPIN_CHECK_VARS) $(RESPIN_CHECKS)

# PARTITION
# The partition's final DEF and GDS must be release 1.4's, byte for byte. The test holds the recovered partition
# against the grade run's, which differs.
.PHONY: respin-same-partition respin-same-partition-test
same_layout = for suffix in def gds; do cmp $(1)/clu_channel/final.$$suffix $(2)/clu_channel/final.$$suffix || exit 1; done

respin-same-partition:
	$(call same_layout,$(RESPIN_AR_BUILD),$(AR_BUILD))
	@echo "release 1.5's partition is release 1.4's, file for file"

respin-same-partition-test:
	! ( $(call same_layout,$(RESPIN_AR_BUILD),$(RESPIN_BUILD)) )
	@echo "the partition comparison refuses the partition before recovery"

# The release's copy must hold the grade's partition RTL file for file; the test compares a module of the top,
# which the patch changes.
.PHONY: respin-same-partition-rtl respin-same-partition-rtl-test
same_rtl = for file in $(notdir $(1)); do cmp $(GRADE_SRC)/rtl/$$file $(RESPIN_SRC)/rtl/$$file || exit 1; done

respin-same-partition-rtl: respin-src
	$(call same_rtl,$(clu_channel_RTL))
	@echo "release 1.5 holds the grade's partition RTL, file for file"

respin-same-partition-rtl-test: respin-src
	! ( $(call same_rtl,rtl/clu_axi.v) )
	@echo "the RTL comparison refuses a changed module"

# LEAKAGE BESIDE RELEASE 1.4
# The mends add logic to the top, so the whole block's standard-cell leakage is reported beside release 1.4's
# rather than bounded by it.
RESPIN_LEAKAGE_DIR := $(RESPIN_AR_BUILD)/leakage
RESPIN_LEAKAGE_DEFS = $(call leakage_defs,$(AR_BUILD)/clu_top/final.def,$(AR_BUILD)/clu_channel/final.def,\
  $(RESPIN_AR_BUILD)/clu_top/final.def,$(RESPIN_AR_BUILD)/clu_channel/final.def)

respin-leakage: $(call kit_libs,SS,R L SL) $(call kit_libs,TT,R L SL)
	@mkdir -p $(RESPIN_LEAKAGE_DIR)
	$(call leakage_report,$(RESPIN_LEAKAGE_DEFS),$(call kit_libs,TT,R L SL),TT,$(RESPIN_LEAKAGE_DIR)/leakage_tt.txt)
	$(call leakage_report,$(RESPIN_LEAKAGE_DEFS),$(call kit_libs,SS,R L SL),SS,$(RESPIN_LEAKAGE_DIR)/leakage_ss.txt)

# HOLD BUFFER CENSUS
# Release 1.5's levels, read with the recovery's settings and the release's constraints.
RESPIN_CENSUS_DIR := $(RESPIN_AR_BUILD)/hold_census
respin_constraints = $(CURDIR)/$(RESPIN_SRC)/constraints
hold_census_release_1_5 = $(call hold_census,$(1),$(RESPIN_AR_BUILD),$(CURDIR)/ar,$(respin_constraints),$(GRADE_FLOW),$(2))

define respin_census_level
$(RESPIN_CENSUS_DIR)/$(1).txt: $(RESPIN_AR_BUILD)/$(1)/final.odb $(RESPIN_AR_BUILD)/$(1)/reports/final.spef \
    scripts/hold_census.tcl | grade-flow
	$(call hold_census_release_1_5,$(1),$(RESPIN_CENSUS_DIR)/$(1).txt) \
	  || { tail -5 $(RESPIN_CENSUS_DIR)/$(1).log; exit 1; }
endef

$(foreach level,$(HOLD_CENSUS_LEVELS),$(eval $(call respin_census_level,$(level))))

hold-census-1-5: $(foreach level,$(HOLD_CENSUS_LEVELS),$(RESPIN_CENSUS_DIR)/$(level).txt)
	@for report in $^; do echo "== $$(basename $$report .txt)"; cat $$report; done

# PICTURES
# The routed levels of release 1.5, plain and by flavour, in doc/images/respin.
RESPIN_PICTURE_DIR := doc/images/respin

respin-pictures:
	$(RESPIN_AR_MAKE) grade-pictures-plain GRADE_PICTURE_DIR=$(RESPIN_PICTURE_DIR)
	$(MAKE) --no-print-directory vt-pictures VT_PICTURE_CHANNEL_DEF=$(RESPIN_AR_BUILD)/clu_channel/final.def \
	  VT_PICTURE_TOP_DEF=$(RESPIN_AR_BUILD)/clu_top/final.def VT_PICTURE_DIR=$(RESPIN_PICTURE_DIR) \
	  VT_PICTURE_NOTE='release 1.5'

ifneq ($(RESPIN_LEVELS),)

# FLAT TIMING ECO
# In the recovery's run the top's database, after the setup ECO by flavour, takes the raises that flat timing
# with the four partitions asks for (respin/flat_eco.tcl, on the recovered netlist and the router's extraction
# at SS), held to the top's own hold floor, before the routed check. Its guard is the setup ECO's.
FLAT_ECO_DIR = $(BUILD_DIR)/clu_top/recover/flat_eco
AR_AFTER_INPUTS_clu_top = $(REPO_DIR)/respin/flat_eco.tcl $(REPO_DIR)/respin/flat_eco_apply.tcl \
	$(REPO_DIR)/respin/flat_eco_netlist.tcl $(CHANNEL_FINAL_NETLIST) $(CHANNEL_FINAL_SPEF_SS)
AR_AFTER_clu_top = mkdir -p $(FLAT_ECO_DIR) && \
	$(call layout_env,clu_top) RESULTS_DIR=$(BUILD_DIR)/clu_top/recover FLOW_DIR=$(FLOW_DIR) \
	  FLAT_ECO_NETLIST=$(FLAT_ECO_DIR)/clu_top.v $(PNR_RUN) $(REPO_DIR)/respin/flat_eco_netlist.tcl \
	  > $(BUILD_DIR)/clu_top/logs/flat_eco_netlist.log 2>&1 && \
	FLAT_LIBS='$(flat_libs_SS)' FLAT_SDC=$(SDC_clu_top) FLAT_CHANNEL_NETLIST=$(CHANNEL_FINAL_NETLIST) \
	  FLAT_TOP_NETLIST=$(FLAT_ECO_DIR)/clu_top.v FLAT_CHANNEL_SPEF=$(CHANNEL_FINAL_SPEF_SS) \
	  FLAT_TOP_SPEF=$(BUILD_DIR)/clu_top/recover/views/clu_top_ss.spef FLAT_ECO_GUARD=$(AR_ECO_SETUP_GUARD) \
	  FLAT_ECO_LIST=$(FLAT_ECO_DIR)/raise.txt FLAT_ECO_REPORT=$(BUILD_DIR)/clu_top/reports/flat_eco.txt \
	  NUM_CORES=$(NUM_CORES) $(PNR_RUN) $(REPO_DIR)/respin/flat_eco.tcl > $(BUILD_DIR)/clu_top/logs/flat_eco.log 2>&1 && \
	grep '^flat eco:' $(BUILD_DIR)/clu_top/logs/flat_eco.log && \
	$(call layout_env,clu_top) RESULTS_DIR=$(BUILD_DIR)/clu_top/recover FLOW_DIR=$(FLOW_DIR) REPO_DIR=$(REPO_DIR) \
	  LP_SPEF='$(call ar_new_spef,clu_top)' ECO_HOLD_GUARD=$(AR_HOLD_GUARD) FLAT_ECO_LIST=$(FLAT_ECO_DIR)/raise.txt \
	  $(PNR_RUN) $(REPO_DIR)/respin/flat_eco_apply.tcl > $(BUILD_DIR)/clu_top/logs/flat_eco_apply.log 2>&1 && \
	grep '^flat eco:' $(BUILD_DIR)/clu_top/logs/flat_eco_apply.log || \
	{ tail -n 20 $(BUILD_DIR)/clu_top/logs/flat_eco*.log; exit 1; }

# The flat run reads the kit's SS libraries of every flavour and the recovered partition's netlist and
# parasitics, which no other prerequisite of the stage names.
ifneq ($(AR_LEVELS),)
$(BUILD_DIR)/clu_top/15_recover.sha: | $(flat_libs_SS) $(CHANNEL_FINAL_NETLIST) $(CHANNEL_FINAL_SPEF_SS)
endif

build/respin/sim/bench.f build/respin_ar/sim/bench.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

endif
