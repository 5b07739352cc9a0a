# HOLD BUFFER CENSUS
# Every hold buffer of a level's final database, classed by the worst hold path through it in the flow's four
# scenes, with its extracted parasitics. The grade's two levels are reported beside release 1.2's, and release
# 1.4's on their own, each read with the settings, constraints and flow scripts that built it. The databases
# are read as they stand and never rebuilt here. This file uses the grade's and release 1.2's variables, so it
# is included after them.
.PHONY: hold-census hold-census-1-4 hold-census-test

AR_BUILD ?= $(CURDIR)/build/ar

HOLD_CENSUS_DIR = $(GRADE_BUILD)/hold_census
HOLD_CENSUS_LEVELS := clu_channel clu_top

# $(call hold_census,LEVEL,BUILD,SETTINGS,CONSTRAINTS,FLOW,REPORT)
hold_census = mkdir -p $(dir $(6)) && DESIGN_NAME=$(1) DESIGN_CONFIG=$(3)/$(1).cfg.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	BUILD_DIR=$(2) RESULTS_DIR=$(2)/$(1) REPORTS_DIR=$(dir $(6)) NUM_CORES=$(NUM_CORES) \
	SDC_FILE=$(4)/$(1).func.sdc SHIFT_SDC_FILE=$(4)/$(1).shift.sdc CENSUS_FLOW_DIR=$(5) \
	CENSUS_DB=$(2)/$(1)/final.odb CENSUS_SPEF=$(2)/$(1)/reports/final.spef CENSUS_REPORT=$(6) \
	$(PNR_RUN) $(CURDIR)/scripts/hold_census.tcl > $(6:.txt=.log) 2>&1

hold_census_grade = $(call hold_census,$(1),$(2),$(CURDIR)/grade,$(CURDIR)/$(GRADE_SRC)/constraints,$(GRADE_FLOW),$(3))
hold_census_release_1_2 = $(call hold_census,$(1),$(LP_BUILD),$(CURDIR)/lp,$(CURDIR)/$(ECO_SRC)/constraints,$(CURDIR)/flow,$(2))
hold_census_release_1_4 = $(call hold_census,$(1),$(AR_BUILD),$(CURDIR)/ar,$(CURDIR)/$(GRADE_SRC)/constraints,$(GRADE_FLOW),$(2))

# level
define hold_census_level
$(HOLD_CENSUS_DIR)/$(1).txt: $(GRADE_BUILD)/$(1)/final.odb $(GRADE_BUILD)/$(1)/reports/final.spef \
    scripts/hold_census.tcl | grade-flow
	$(call hold_census_grade,$(1),$(GRADE_BUILD),$(HOLD_CENSUS_DIR)/$(1).txt) \
	  || { tail -5 $(HOLD_CENSUS_DIR)/$(1).log; exit 1; }

$(HOLD_CENSUS_DIR)/release_1_2_$(1).txt: $(LP_BUILD)/$(1)/final.odb $(LP_BUILD)/$(1)/reports/final.spef \
    scripts/hold_census.tcl
	$(call hold_census_release_1_2,$(1),$(HOLD_CENSUS_DIR)/release_1_2_$(1).txt) \
	  || { tail -5 $(HOLD_CENSUS_DIR)/release_1_2_$(1).log; exit 1; }

$(HOLD_CENSUS_DIR)/release_1_4_$(1).txt: $(AR_BUILD)/$(1)/final.odb $(AR_BUILD)/$(1)/reports/final.spef \
    scripts/hold_census.tcl | grade-flow
	$(call hold_census_release_1_4,$(1),$(HOLD_CENSUS_DIR)/release_1_4_$(1).txt) \
	  || { tail -5 $(HOLD_CENSUS_DIR)/release_1_4_$(1).log; exit 1; }
endef

$(foreach level,$(HOLD_CENSUS_LEVELS),$(eval $(call hold_census_level,$(level))))

hold-census: $(foreach level,$(HOLD_CENSUS_LEVELS),$(HOLD_CENSUS_DIR)/release_1_2_$(level).txt $(HOLD_CENSUS_DIR)/$(level).txt)
	@for report in $^; do echo "== $$(basename $$report .txt)"; cat $$report; done

hold-census-1-4: $(foreach level,$(HOLD_CENSUS_LEVELS),$(HOLD_CENSUS_DIR)/release_1_4_$(level).txt)
	@for report in $^; do echo "== $$(basename $$report .txt)"; cat $$report; done

# The census must refuse a level whose database is missing, and one whose parasitics are missing.
hold-census-test: $(GRADE_BUILD)/clu_channel/final.odb | grade-flow
	@rm -rf $(HOLD_CENSUS_DIR)/test
	@mkdir -p $(HOLD_CENSUS_DIR)/test/no_spef/clu_channel
	! ( $(call hold_census_grade,clu_channel,$(HOLD_CENSUS_DIR)/test/no_database,$(HOLD_CENSUS_DIR)/test/no_database.txt) )
	grep -q '^HOLD CENSUS FAIL: cannot read .*/no_database/clu_channel/final.odb' $(HOLD_CENSUS_DIR)/test/no_database.log
	test ! -e $(HOLD_CENSUS_DIR)/test/no_database.txt
	ln -s $(GRADE_BUILD)/clu_channel/final.odb $(HOLD_CENSUS_DIR)/test/no_spef/clu_channel/final.odb
	! ( $(call hold_census_grade,clu_channel,$(HOLD_CENSUS_DIR)/test/no_spef,$(HOLD_CENSUS_DIR)/test/no_spef.txt) )
	grep -q '^HOLD CENSUS FAIL: cannot read .*/no_spef/clu_channel/reports/final.spef' $(HOLD_CENSUS_DIR)/test/no_spef.log
	test ! -e $(HOLD_CENSUS_DIR)/test/no_spef.txt
	@echo "hold census refuses a missing database and missing parasitics"
