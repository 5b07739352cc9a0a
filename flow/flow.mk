# LAYOUT FLOW
# Included by the top Makefile after tools/tools.mk, which gives PNR_RUN (runs one layout script) and
# VIEW_RUN (runs one script in the viewer that draws the pictures). Each stage is redone when the content of
# its inputs changes, not their dates.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR ?= $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(REPO_DIR)/build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 4

content_stamp ?= mkdir -p $(dir $(1)); { sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new; \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

LAYOUT_LEVELS := clu_channel clu_top
LAYOUT_STAGES := 01_floorplan 02_pdn 03_scan_swap 04_global_place_initial 05_scan_stitch 06_global_place \
                 07_resize 08_detail_place

NETLIST_clu_channel ?= $(BUILD_DIR)/clu_channel/synth/clu_channel.v
NETLIST_clu_top ?= $(BUILD_DIR)/clu_top/synth/clu_top.v
SDC_clu_channel ?= $(REPO_DIR)/constraints/clu_channel.func.sdc
SDC_clu_top ?= $(REPO_DIR)/constraints/clu_top.func.sdc

# STAGES
script_01_floorplan := floorplan
script_02_pdn := pdn
script_03_scan_swap := scan_swap
script_04_global_place_initial := global_place
script_05_scan_stitch := scan_stitch
script_06_global_place := global_place
script_07_resize := resize
script_08_detail_place := detail_place

# The floorplan starts from the netlist, every later stage from the one before it. The top's floorplan also
# reads the partition's abstract.
first_input_clu_channel = $(NETLIST_clu_channel)
first_input_clu_top = $(NETLIST_clu_top) $(BUILD_DIR)/clu_channel/clu_channel.lef $(BUILD_DIR)/clu_channel/clu_channel.lib
previous_02_pdn := 01_floorplan
previous_03_scan_swap := 02_pdn
previous_04_global_place_initial := 03_scan_swap
previous_05_scan_stitch := 04_global_place_initial
previous_06_global_place := 05_scan_stitch
previous_07_resize := 06_global_place
previous_08_detail_place := 07_resize

stage_env_04_global_place_initial := GPL_TIMING_DRIVEN=0
stage_env_06_global_place := GPL_TIMING_DRIVEN=1

# level
layout_env = DESIGN_NAME=$(1) DESIGN_CONFIG=$(FLOW_DIR)/$(1).cfg.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
  RESULTS_DIR=$(BUILD_DIR)/$(1) REPORTS_DIR=$(BUILD_DIR)/$(1)/reports NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES="$(NETLIST_$(1))" SDC_FILE=$(SDC_$(1)) BUILD_DIR=$(BUILD_DIR)
level_settings = $(FLOW_DIR)/common.tcl $(wildcard $(FLOW_DIR)/$(1).*.tcl) $(SDC_$(1))

# level, stage, inputs
define layout_stage
$(BUILD_DIR)/$(1)/$(2).sha: FORCE | $(3)
	@$$(call content_stamp,$$@,$(3) $(FLOW_DIR)/$(script_$(2)).tcl $(call level_settings,$(1)),$(stage_env_$(2)))

$(BUILD_DIR)/$(1)/$(2).odb: $(BUILD_DIR)/$(1)/$(2).sha
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	$(call layout_env,$(1)) $(stage_env_$(2)) $(PNR_RUN) $(FLOW_DIR)/$(script_$(2)).tcl \
	  > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/logs/$(2).log; exit 1; }

$(BUILD_DIR)/$(1)/$(2).def: $(BUILD_DIR)/$(1)/$(2).odb
endef

# level, target, script, input, variables
define layout_step
$(BUILD_DIR)/$(1)/$(2): $(4) $(FLOW_DIR)/$(3).tcl $(call level_settings,$(1))
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	$(call layout_env,$(1)) $(5) $(PNR_RUN) $(FLOW_DIR)/$(3).tcl > $(BUILD_DIR)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/logs/$(3).log; exit 1; }
endef

define layout_level
$(call layout_stage,$(1),01_floorplan,$(first_input_$(1)))
$(foreach stage,$(filter-out 01_floorplan,$(LAYOUT_STAGES)),
$(call layout_stage,$(1),$(stage),$(BUILD_DIR)/$(1)/$(previous_$(stage)).odb))

# REPORTS AND PICTURE
$(call layout_step,$(1),reports/place_summary.txt,report_place,$(BUILD_DIR)/$(1)/08_detail_place.odb,)

$(BUILD_DIR)/$(1)/$(1).png: $(BUILD_DIR)/$(1)/08_detail_place.def $(FLOW_DIR)/image.tcl
	$(call layout_env,$(1)) LAYOUT_DEF=$$< IMAGE_FILE=$$@ $(VIEW_RUN) $(FLOW_DIR)/image.tcl \
	  > $(BUILD_DIR)/$(1)/logs/image.log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/logs/image.log; exit 1; }

# FLOORPLAN CHECK
$(BUILD_DIR)/$(1)/reports/floorplan_check.txt: $(BUILD_DIR)/$(1)/08_detail_place.def \
    $(REPO_DIR)/scripts/check_floorplan.tcl $(call level_settings,$(1))
	$(call layout_env,$(1)) LAYOUT_DEF=$$< CHECK_REPORT=$$@.new $(PNR_RUN) $(REPO_DIR)/scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/$(1)/logs/check_floorplan.log 2>&1 || { tail -30 $(BUILD_DIR)/$(1)/logs/check_floorplan.log; exit 1; }
	mv $$@.new $$@

.PHONY: place-$(1) floorplan-check-$(1)
place-$(1): $(BUILD_DIR)/$(1)/reports/place_summary.txt $(BUILD_DIR)/$(1)/$(1).png
floorplan-check-$(1): $(BUILD_DIR)/$(1)/reports/floorplan_check.txt
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# PARTITION VIEWS
# The top places against the abstract and timing view written from the placed partition.
$(eval $(call layout_step,clu_channel,clu_channel.lef,abstract,$(BUILD_DIR)/clu_channel/08_detail_place.odb,))
$(BUILD_DIR)/clu_channel/clu_channel.lib: $(BUILD_DIR)/clu_channel/clu_channel.lef

CHANNEL_PLACED_NETLIST := $(BUILD_DIR)/clu_channel/08_detail_place.v
$(eval $(call layout_step,clu_channel,08_detail_place.v,netlist,$(BUILD_DIR)/clu_channel/08_detail_place.odb,))

# FLOORPLAN CHECK TEST
# The check must refuse the bad floorplan kept in tests/cases.
.PHONY: floorplan-check-test
floorplan-check-test:
	@mkdir -p $(BUILD_DIR)/floorplan_check_test
	@rm -f $(BUILD_DIR)/floorplan_check_test/report.txt
	! $(call layout_env,clu_channel) DESIGN_CONFIG=$(REPO_DIR)/tests/cases/floorplan_bad/clu_channel.cfg.tcl \
	  LAYOUT_DEF=$(REPO_DIR)/tests/cases/floorplan_bad/clu_channel.def CHECK_REPORT=$(BUILD_DIR)/floorplan_check_test/report.txt \
	  $(PNR_RUN) $(REPO_DIR)/scripts/check_floorplan.tcl > $(BUILD_DIR)/floorplan_check_test/check.log 2>&1
	@grep -c '^FAIL' $(BUILD_DIR)/floorplan_check_test/report.txt

.PHONY: place floorplan-check FORCE
place: place-clu_channel place-clu_top
floorplan-check: floorplan-check-clu_channel floorplan-check-clu_top
FLOW_TARGETS := place floorplan-check
FORCE:
