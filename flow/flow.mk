# LAYOUT FLOW

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR ?= $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(REPO_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 4

# A stage is redone when the content of its inputs changes, not their dates.
content_stamp ?= mkdir -p $(dir $(1)); { sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new; \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

LAYOUT_LEVELS := clu_channel clu_top
LAYOUT_STAGES := 01_floorplan 02_pdn 03_scan_swap 04_global_place_initial 05_scan_stitch 06_global_place \
                 07_resize 08_detail_place

NETLIST_clu_channel ?= $(BUILD_DIR)/clu_channel/synth/clu_channel.v
NETLIST_clu_top ?= $(BUILD_DIR)/clu_top/synth/clu_top.v
SDC_clu_channel ?= $(REPO_DIR)/constraints/clu_channel.func.sdc
SDC_clu_top ?= $(REPO_DIR)/constraints/clu_top.func.sdc
SHIFT_SDC_clu_channel ?= $(REPO_DIR)/constraints/clu_channel.shift.sdc
SHIFT_SDC_clu_top ?= $(REPO_DIR)/constraints/clu_top.shift.sdc

# PARTITION HAND-OFF VIEWS
# Written by the partition's route stages below; the top places and times against them.
CHANNEL_VIEWS_DIR := $(BUILD_DIR)/clu_channel/views
CHANNEL_FINAL_DEF := $(BUILD_DIR)/clu_channel/final.def
CHANNEL_FINAL_GDS := $(BUILD_DIR)/clu_channel/final.gds
CHANNEL_FINAL_LEF := $(CHANNEL_VIEWS_DIR)/clu_channel.lef
CHANNEL_FINAL_NETLIST := $(CHANNEL_VIEWS_DIR)/clu_channel.v
CHANNEL_FINAL_LIB_SS := $(CHANNEL_VIEWS_DIR)/clu_channel_ss.lib
CHANNEL_FINAL_LIB_TT := $(CHANNEL_VIEWS_DIR)/clu_channel_tt.lib
CHANNEL_FINAL_LIB_FF := $(CHANNEL_VIEWS_DIR)/clu_channel_ff.lib
CHANNEL_FINAL_SPEF_SS := $(CHANNEL_VIEWS_DIR)/clu_channel_ss.spef
CHANNEL_FINAL_SPEF_TT := $(CHANNEL_VIEWS_DIR)/clu_channel_tt.spef
CHANNEL_FINAL_SPEF_FF := $(CHANNEL_VIEWS_DIR)/clu_channel_ff.spef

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
# reads the routed partition's abstract and SS timing view.
first_input_clu_channel = $(NETLIST_clu_channel)
first_input_clu_top = $(NETLIST_clu_top) $(CHANNEL_FINAL_LEF) $(CHANNEL_FINAL_LIB_SS)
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
# A later release may read the levels' settings from a folder of its own.
LAYOUT_CONFIG_DIR ?= $(FLOW_DIR)
layout_env = DESIGN_NAME=$(1) DESIGN_CONFIG=$(LAYOUT_CONFIG_DIR)/$(1).cfg.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
  RESULTS_DIR=$(BUILD_DIR)/$(1) REPORTS_DIR=$(BUILD_DIR)/$(1)/reports NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES="$(NETLIST_$(1))" SDC_FILE=$(SDC_$(1)) SHIFT_SDC_FILE=$(SHIFT_SDC_$(1)) BUILD_DIR=$(BUILD_DIR)
level_settings = $(FLOW_DIR)/common.tcl $(wildcard $(FLOW_DIR)/$(1).*.tcl) $(SDC_$(1))

# Every top stage times the partitions by their views, so a new partition view redoes the top from its
# floorplan on, even where the floorplan itself comes out the same.
level_views_clu_top = $(CHANNEL_FINAL_LEF) $(CHANNEL_FINAL_LIB_SS) $(CHANNEL_FINAL_LIB_TT) $(CHANNEL_FINAL_LIB_FF)

# level, stage, inputs
define layout_stage
$(BUILD_DIR)/$(1)/$(2).sha: FORCE | $(3) $(level_views_$(1))
	@$$(call content_stamp,$$@,$(3) $(FLOW_DIR)/$(script_$(2)).tcl $(call level_settings,$(1)) $(level_views_$(1)),$(stage_env_$(2)))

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

# CLOCK TREE TO GDS
# Stages after placement time both modes at SS and FF, so they also depend on the shift constraints and the
# scene setup. Each view of the partition is written in a run of its own.
ROUTE_STAGES := 09_cts 10_cts_repair 11_global_route 12_detail_route 13_fill
FINAL_SOURCE ?= 13_fill
VIEW_CORNERS := ss tt ff
KIT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

script_09_cts := cts
script_10_cts_repair := cts_repair
script_11_global_route := global_route
script_12_detail_route := detail_route
script_13_fill := fill
previous_09_cts := 08_detail_place
previous_10_cts_repair := 09_cts
previous_11_global_route := 10_cts_repair
previous_12_detail_route := 11_global_route
previous_13_fill := 12_detail_route
route_inputs = $(FLOW_DIR)/scenes.tcl $(SHIFT_SDC_$(1)) $(LAYOUT_HOOKS)
extra_input_12_detail_route = $(BUILD_DIR)/$(1)/11_global_route.guide

# level
define route_level
$(foreach stage,$(ROUTE_STAGES),
$(call layout_stage,$(1),$(stage),$(BUILD_DIR)/$(1)/$(previous_$(stage)).odb $(call extra_input_$(stage),$(1)) $(call route_inputs,$(1))))

$(BUILD_DIR)/$(1)/11_global_route.guide: $(BUILD_DIR)/$(1)/11_global_route.odb

# FINAL DATABASE
# FINAL_SOURCE names the stage that the final checks read, the fill stage unless a later release adds one.
$(BUILD_DIR)/$(1)/final.sha: FORCE | $(BUILD_DIR)/$(1)/$(FINAL_SOURCE).odb $(call route_inputs,$(1))
	@$$(call content_stamp,$$@,$(BUILD_DIR)/$(1)/$(FINAL_SOURCE).odb $(call route_inputs,$(1)) $(FLOW_DIR)/final.tcl $(call level_settings,$(1)),)

$(BUILD_DIR)/$(1)/final.odb: $(BUILD_DIR)/$(1)/final.sha
	$(call layout_env,$(1)) $(PNR_RUN) $(FLOW_DIR)/final.tcl > $(BUILD_DIR)/$(1)/logs/final.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/logs/final.log; exit 1; }

$(BUILD_DIR)/$(1)/final.def: $(BUILD_DIR)/$(1)/final.odb

# GDS
# The kit's cells stay instances; their layouts come from the kit's GDS, the layer map from its technology file.
$(BUILD_DIR)/$(1)/final.gds: $(BUILD_DIR)/$(1)/final.odb $(BUILD_DIR)/$(1)/final.def $(FLOW_DIR)/merge_gds.py
	$(GDS_PYTHON) $(FLOW_DIR)/merge_gds.py --def $(BUILD_DIR)/$(1)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(KIT_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS),--gds $(gds)) --top $(1) --out $$@.new \
	  > $(BUILD_DIR)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/logs/gds.log; exit 1; }
	mv $$@.new $$@

# PARASITICS AND VIEWS
$(foreach corner,$(VIEW_CORNERS),
$(BUILD_DIR)/$(1)/views/$(1)_$(corner).spef: $(BUILD_DIR)/$(1)/final.odb $(FLOW_DIR)/extract.tcl
	@mkdir -p $$(@D)
	$(call layout_env,$(1)) VIEW_CORNER=$(call uppercase,$(corner)) $(PNR_RUN) $(FLOW_DIR)/extract.tcl \
	  > $(BUILD_DIR)/$(1)/logs/extract_$(corner).log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/logs/extract_$(corner).log; exit 1; }

$(BUILD_DIR)/$(1)/views/$(1)_$(corner).lib: $(BUILD_DIR)/$(1)/views/$(1)_$(corner).spef $(FLOW_DIR)/views.tcl \
    $(FLOW_DIR)/scenes.tcl $(SDC_$(1))
	$(call layout_env,$(1)) VIEW_CORNER=$(call uppercase,$(corner)) $(PNR_RUN) $(FLOW_DIR)/views.tcl \
	  > $(BUILD_DIR)/$(1)/logs/views_$(corner).log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/logs/views_$(corner).log; exit 1; }
)

$(BUILD_DIR)/$(1)/views/$(1).lef $(BUILD_DIR)/$(1)/views/$(1).v $(BUILD_DIR)/$(1)/views/$(1).sdc: \
    $(BUILD_DIR)/$(1)/views/$(1)_ss.lib

.PHONY: route-$(1) final-$(1) views-$(1)
route-$(1): $(BUILD_DIR)/$(1)/12_detail_route.odb
final-$(1): $(BUILD_DIR)/$(1)/final.def $(BUILD_DIR)/$(1)/final.gds
views-$(1): $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(1)/views/$(1)_$(corner).lib $(BUILD_DIR)/$(1)/views/$(1)_$(corner).spef) \
  $(BUILD_DIR)/$(1)/views/$(1).lef $(BUILD_DIR)/$(1)/views/$(1).v $(BUILD_DIR)/$(1)/views/$(1).sdc
endef

uppercase = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

$(eval $(call route_level,clu_channel))

# FLOORPLAN CHECK TEST
# The check must refuse the bad floorplan kept in tests/cases, and the placed partition thinned out to 1.5 points
# under its utilization.
.PHONY: floorplan-check-test
floorplan-check-test: $(BUILD_DIR)/clu_channel/08_detail_place.def
	@mkdir -p $(BUILD_DIR)/floorplan_check_test
	@rm -f $(BUILD_DIR)/floorplan_check_test/report.txt $(BUILD_DIR)/floorplan_check_test/thin_report.txt
	! $(call layout_env,clu_channel) DESIGN_CONFIG=$(REPO_DIR)/tests/cases/floorplan_bad/clu_channel.cfg.tcl \
	  LAYOUT_DEF=$(REPO_DIR)/tests/cases/floorplan_bad/clu_channel.def CHECK_REPORT=$(BUILD_DIR)/floorplan_check_test/report.txt \
	  $(PNR_RUN) $(REPO_DIR)/scripts/check_floorplan.tcl > $(BUILD_DIR)/floorplan_check_test/check.log 2>&1
	@grep -c '^FAIL' $(BUILD_DIR)/floorplan_check_test/report.txt
	$(call layout_env,clu_channel) LAYOUT_DEF=$(BUILD_DIR)/clu_channel/08_detail_place.def \
	  THIN_DEF=$(BUILD_DIR)/floorplan_check_test/thin.def \
	  $(PNR_RUN) $(REPO_DIR)/tests/cases/floorplan_thin/thin_out.tcl > $(BUILD_DIR)/floorplan_check_test/thin.log 2>&1
	! $(call layout_env,clu_channel) LAYOUT_DEF=$(BUILD_DIR)/floorplan_check_test/thin.def \
	  CHECK_REPORT=$(BUILD_DIR)/floorplan_check_test/thin_report.txt \
	  $(PNR_RUN) $(REPO_DIR)/scripts/check_floorplan.tcl > $(BUILD_DIR)/floorplan_check_test/thin_check.log 2>&1
	grep '^FAIL utilization' $(BUILD_DIR)/floorplan_check_test/thin_report.txt

.PHONY: place floorplan-check FORCE
place: place-clu_channel place-clu_top
floorplan-check: floorplan-check-clu_channel floorplan-check-clu_top
FLOW_TARGETS := place floorplan-check final-clu_channel views-clu_channel
FORCE:

# TOP LEVEL (clu_top owner)
# Rules for the top alone go below this line.

# The top's clock tree stage builds its planned trunk, and every stage from there on times the SRAMs and the
# partitions by their views at each corner. The partition's routed views and GDS come from the rules above.
TOP_DIR := $(BUILD_DIR)/clu_top
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(CHANNEL_FINAL_LEF)
top_settings := $(call level_settings,clu_top) $(FLOW_DIR)/scenes.tcl $(LAYOUT_HOOKS) $(SHIFT_SDC_clu_top) $(CHANNEL_FINAL_LIB_SS) \
  $(CHANNEL_FINAL_LIB_FF)

# stage, script, inputs
define top_stage
$(TOP_DIR)/$(1).sha: FORCE | $(3)
	@$$(call content_stamp,$$@,$(3) $(FLOW_DIR)/$(2).tcl $(top_settings),)

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).sha
	@mkdir -p $(TOP_DIR)/logs
	$(call layout_env,clu_top) $(PNR_RUN) $(FLOW_DIR)/$(2).tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }

$(TOP_DIR)/$(1).def: $(TOP_DIR)/$(1).odb
endef

$(eval $(call top_stage,09_cts,trunk,$(TOP_DIR)/08_detail_place.odb))
$(eval $(call top_stage,10_cts_repair,trunk_repair,$(TOP_DIR)/09_cts.odb))
$(eval $(call top_stage,11_global_route,global_route,$(TOP_DIR)/10_cts_repair.odb))
$(TOP_DIR)/11_global_route.guide: $(TOP_DIR)/11_global_route.odb
$(eval $(call top_stage,12_detail_route,detail_route,$(TOP_DIR)/11_global_route.odb $(TOP_DIR)/11_global_route.guide))
$(eval $(call top_stage,13_fill,fill,$(TOP_DIR)/12_detail_route.odb))
$(eval $(call top_stage,final,final,$(TOP_DIR)/$(FINAL_SOURCE).odb))

# GDS
# The partition's GDS goes in after the kit's. The SRAMs are abstracts in this kit and stay empty cells.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(CHANNEL_FINAL_GDS) $(FLOW_DIR)/merge_gds.py
	$(GDS_PYTHON) $(FLOW_DIR)/merge_gds.py --def $(TOP_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(KIT_LEFS) $(TOP_MACRO_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS) $(CHANNEL_FINAL_GDS),--gds $(gds)) \
	  --allow-empty 'fakeram.*' --top clu_top --out $@.new > $(TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	mv $@.new $@

# NETLIST AND PARASITICS
# For flat timing with the partitions and for the clock report.
TOP_FINAL_NETLIST := $(TOP_DIR)/views/clu_top.v
TOP_FINAL_SPEF_SS := $(TOP_DIR)/views/clu_top_ss.spef
TOP_FINAL_SPEF_FF := $(TOP_DIR)/views/clu_top_ff.spef

$(TOP_FINAL_NETLIST): $(TOP_DIR)/final.odb $(FLOW_DIR)/clu_top.views.tcl
	$(call layout_env,clu_top) $(PNR_RUN) $(FLOW_DIR)/clu_top.views.tcl > $(TOP_DIR)/logs/views.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/views.log; exit 1; }

$(TOP_DIR)/views/clu_top_%.spef: $(TOP_DIR)/final.odb $(FLOW_DIR)/extract.tcl
	$(call layout_env,clu_top) VIEW_CORNER=$(call uppercase,$*) $(PNR_RUN) $(FLOW_DIR)/extract.tcl \
	  > $(TOP_DIR)/logs/extract_$*.log 2>&1 || { tail -20 $(TOP_DIR)/logs/extract_$*.log; exit 1; }

# HAND-OFF VIEWS
# Liberty at each corner, each in a run of its own, and at SS the LEF abstract, netlist and constraints.
$(TOP_DIR)/views/clu_top_%.lib: $(TOP_DIR)/views/clu_top_%.spef $(FLOW_DIR)/views.tcl $(FLOW_DIR)/scenes.tcl $(SDC_clu_top)
	$(call layout_env,clu_top) VIEW_CORNER=$(call uppercase,$*) $(PNR_RUN) $(FLOW_DIR)/views.tcl \
	  > $(TOP_DIR)/logs/views_$*.log 2>&1 || { tail -20 $(TOP_DIR)/logs/views_$*.log; exit 1; }

$(TOP_DIR)/views/clu_top.lef $(TOP_DIR)/views/clu_top.sdc: $(TOP_DIR)/views/clu_top_ss.lib

FLOW_TARGETS += final-clu_top views-clu_top

.PHONY: views-clu_top
views-clu_top: $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/views/clu_top_$(corner).lib $(TOP_DIR)/views/clu_top_$(corner).spef) \
  $(TOP_DIR)/views/clu_top.lef $(TOP_FINAL_NETLIST) $(TOP_DIR)/views/clu_top.sdc

# CLOCK REPORT
# Insertion delay and skew by region of core_clk, and of the port and fab trees, in flat timing of the routed
# top and partitions at SS. It fails where a limit of the specification is passed.
clock_report_inputs := $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF_SS) $(CHANNEL_FINAL_NETLIST) $(CHANNEL_FINAL_SPEF_SS) \
  $(REPO_DIR)/scripts/clock_report.tcl
clock_report_env := CLOCK_TOP_NETLIST=$(TOP_FINAL_NETLIST) CLOCK_TOP_SPEF=$(TOP_FINAL_SPEF_SS) \
  CLOCK_BLOCK_NETLIST=$(CHANNEL_FINAL_NETLIST) CLOCK_BLOCK_SPEF=$(CHANNEL_FINAL_SPEF_SS)

$(TOP_DIR)/reports/clock_report.txt: $(clock_report_inputs)
	$(call layout_env,clu_top) $(clock_report_env) CLOCK_REPORT=$@.new $(PNR_RUN) $(REPO_DIR)/scripts/clock_report.tcl \
	  > $(TOP_DIR)/logs/clock_report.log 2>&1 || { cat $@.new; grep '^Error' $(TOP_DIR)/logs/clock_report.log; exit 1; }
	mv $@.new $@
	@cat $@

# The report must refuse the routed design with the west half of the trunk 150 ps slower than the east.
clock-report-test: $(clock_report_inputs)
	@mkdir -p $(BUILD_DIR)/clock_report_test
	! $(call layout_env,clu_top) $(clock_report_env) CLOCK_REPORT=$(BUILD_DIR)/clock_report_test/report.txt \
	  CLOCK_EXTRA=$(REPO_DIR)/tests/cases/clock_report_slow_branch.tcl $(PNR_RUN) $(REPO_DIR)/scripts/clock_report.tcl \
	  > $(BUILD_DIR)/clock_report_test/check.log 2>&1
	grep -q 'whole domain.*FAIL' $(BUILD_DIR)/clock_report_test/report.txt
	@echo "clock report refuses the slow trunk branch"

.PHONY: route-clu_top final-clu_top clock-report clock-report-test
route-clu_top: $(TOP_DIR)/12_detail_route.odb
final-clu_top: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds
clock-report: $(TOP_DIR)/reports/clock_report.txt
