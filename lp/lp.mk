# THRESHOLD-VOLTAGE SWAP
# Release 1.2 is release 1.1 with each standard cell in the least leaky flavour that timing allows. A third make
# run, like the ECO's, starts each level from the routed release 1.1 database; the swap stage writes the database
# that the final stage reads, and fill, routing and every other layout stage are left out. The RTL, bench,
# constraints and netlists are release 1.1's.
.PHONY: lp lp-layout lp-checks lp-checks-only lp-handoff

LP_BUILD := $(CURDIR)/build/lp
LP_FLAVOURS := L SL R
LP_KIT_GDS := $(foreach vt,$(LP_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LP_KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(LP_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

LP_MAKE = $(ECO_MAKE) ECO_LEVELS= LP_LEVELS=1 BUILD_DIR=$(LP_BUILD) LAYOUT_CONFIG_DIR=$(CURDIR)/lp \
	LAYOUT_VT_FLAVOURS='$(LP_FLAVOURS)' KIT_GDS='$(LP_KIT_GDS)' KIT_LEFS='$(LP_KIT_LEFS)' START_BUILD=$(ECO_BUILD) \
	BENCH_LIST=build/lp/sim/bench.f

# The partition first: the top's swap times the partitions by the swapped partition's views. The swaps read
# release 1.1's parasitics as the hand-off extracts them, beside the router's.
lp: eco
	$(ECO_MAKE) $(foreach level,clu_channel clu_top,$(ECO_BUILD)/handoff_spef/$(level)/$(level)_ss.spef)
	$(LP_MAKE) lp-layout

lp-handoff: lp
	$(LP_MAKE) handoff

LP_CHECKS ?= clock-report scan-check xcheck flat-timing reset-assertion hit-latency floorplan-check-final
LP_CHECK_VARS ?=
lp-checks: lp
	$(LP_MAKE) $(LP_CHECK_VARS) $(LP_CHECKS)

lp-checks-only:
	$(LP_MAKE) $(LP_CHECK_VARS) $(LP_CHECKS)

ifneq ($(LP_LEVELS),)

# GUARD BAND
# A path may not fall below the lesser of its release 1.1 slack and the guard. The partition's worst path is
# +16.9 ps at sign-off and stays; the top and flat timing keep at least +20 ps. Each level is timed on two
# extractions of its release 1.1 layout: the hand-off's, which sign-off makes the same way, and the router's,
# which flat timing reads and which gives the top 13% more capacitance. Neither is the worse on every path. On
# the hand-off's alone a partition path read +3.6 ps in flat timing, and on the router's alone a top path read
# +18.9 ps at sign-off, where the two extractions put the clock branches apart differently. The setup guard of
# 25 ps leaves 5 ps over the +20 ps. Hold is held at +8 ps at FF, 1 ps above the +7 ps that every level keeps.
LP_SETUP_GUARD := 25
LP_HOLD_GUARD := 8
LP_SPEF = $(START_BUILD)/handoff_spef/$(1)/$(1)_ss.spef $(START_BUILD)/$(1)/views/$(1)_ss.spef

# PARTITION PORTS
# The top was built and routed on the partition's timing views, and its paths through a partition's ports rely
# on what those views give, not on the ports' budgets: a scan output's clock-to-output is far inside its 300 ps
# budget, and the top's path from it to its own port had 43 ps. So each partition port's worst path may lose
# only half of the top's slack through that port above the guard, as the routed release 1.1 top gives it
# (lp/boundary.tcl), and the top's own swap has the other half.
LP_KEEP_PORTS_clu_channel := 1
LP_KEEP_PORTS_clu_top := 0
LP_BOUNDARY := $(BUILD_DIR)/clu_channel/boundary.tsv

lp_boundary_inputs := $(START_BUILD)/clu_top/final.odb $(START_BUILD)/clu_channel/views/clu_channel_ss.lib \
    $(START_BUILD)/clu_channel/views/clu_channel_ff.lib $(call LP_SPEF,clu_top) $(REPO_DIR)/lp/boundary.tcl \
    $(REPO_DIR)/lp/timing.tcl \
    $(SDC_clu_top) $(SHIFT_SDC_clu_top)

$(LP_BOUNDARY:.tsv=.sha): FORCE | $(lp_boundary_inputs)
	@$(call content_stamp,$@,$(lp_boundary_inputs),)

$(LP_BOUNDARY): $(LP_BOUNDARY:.tsv=.sha)
	@mkdir -p $(@D)/logs
	$(call layout_env,clu_top) BUILD_DIR=$(START_BUILD) FLOW_DIR=$(FLOW_DIR) LP_TOP_DB=$(START_BUILD)/clu_top/final.odb \
	  LP_SPEF='$(call LP_SPEF,clu_top)' LP_BOUNDARY=$@.new $(PNR_RUN) $(REPO_DIR)/lp/boundary.tcl \
	  > $(@D)/logs/boundary.log 2>&1 || { tail -20 $(@D)/logs/boundary.log; exit 1; }
	mv $@.new $@

# PARTITION REGISTERS
# The partition's worst path is an input budget, which sign-off takes from the register nearest the mean clock
# arrival. RVT registers load the tree 3% less, which moved that reference and cost the path 1.1 ps in a first
# round, so the partition's registers keep their flavour and its tree sees the same loads. The top has 25 ps
# over its guard and swaps its registers too.
lp_env_clu_channel = LP_BOUNDARY=$(LP_BOUNDARY) LP_KEEP_REGISTERS=1
lp_inputs_clu_channel = $(LP_BOUNDARY)

# level
define lp_level
$(BUILD_DIR)/$(1)/00_start.odb: $(START_BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $$< $$@

$(BUILD_DIR)/$(1)/13_fill.sha: FORCE | $(BUILD_DIR)/$(1)/00_start.odb $(call LP_SPEF,$(1)) \
    $(level_views_$(1)) $(lp_inputs_$(1))
	@$$(call content_stamp,$$@,$(BUILD_DIR)/$(1)/00_start.odb $(call LP_SPEF,$(1)) \
	  $(REPO_DIR)/lp/swap.tcl $(REPO_DIR)/lp/timing.tcl $(REPO_DIR)/lp/$(1).cfg.tcl $(FLOW_DIR)/scenes.tcl $(SHIFT_SDC_$(1)) \
	  $(call level_settings,$(1)) $(level_views_$(1)) $(lp_inputs_$(1)),$(LP_SETUP_GUARD) $(LP_HOLD_GUARD) $(LP_KEEP_PORTS_$(1)) $(lp_env_$(1)))

$(BUILD_DIR)/$(1)/13_fill.odb: $(BUILD_DIR)/$(1)/13_fill.sha
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	$(call layout_env,$(1)) FLOW_DIR=$(FLOW_DIR) LP_SPEF='$(call LP_SPEF,$(1))' \
	  LP_SETUP_GUARD=$(LP_SETUP_GUARD) LP_HOLD_GUARD=$(LP_HOLD_GUARD) LP_KEEP_PORTS=$(LP_KEEP_PORTS_$(1)) $(lp_env_$(1)) \
	  $(PNR_RUN) $(REPO_DIR)/lp/swap.tcl \
	  > $(BUILD_DIR)/$(1)/logs/vt_swap.log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/logs/vt_swap.log; exit 1; }
	@grep '^vt swap:' $(BUILD_DIR)/$(1)/logs/vt_swap.log | grep -v 'setup round'

$(BUILD_DIR)/$(1)/13_fill.def: $(BUILD_DIR)/$(1)/13_fill.odb
endef

$(eval $(call lp_level,clu_channel))
$(eval $(call lp_level,clu_top))

# The top's final stage comes from the frozen flow's stage macro, which this run empties.
$(TOP_DIR)/final.sha: FORCE | $(TOP_DIR)/13_fill.odb
	@$(call content_stamp,$@,$(TOP_DIR)/13_fill.odb $(FLOW_DIR)/final.tcl $(top_settings),)

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sha
	$(call layout_env,clu_top) $(PNR_RUN) $(FLOW_DIR)/final.tcl > $(TOP_DIR)/logs/final.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/final.log; exit 1; }

$(TOP_DIR)/final.def: $(TOP_DIR)/final.odb

lp-layout: final-clu_channel views-clu_channel final-clu_top views-clu_top

build/lp/sim/bench.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

endif
