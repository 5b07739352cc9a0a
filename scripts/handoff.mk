# HAND-OFF
# This file uses the layout flow's variables and macros, so it is included after flow/flow.mk.
.PHONY: handoff handoff-timing handoff-timing-test

# HANDOFF_BUILD moves the hand-off, its parasitics and its logs out of the shared build folder.
HANDOFF_BUILD ?= $(BUILD_DIR)
HANDOFF_DIR := $(HANDOFF_BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_BUILD)/handoff_logs
HANDOFF_SPEF_DIR := $(HANDOFF_BUILD)/handoff_spef
HANDOFF_LEVELS := clu_channel clu_top
STA ?= sta
TCLSH ?= tclsh

# PARASITICS
# Each level's routed DEF is extracted as sign-off extracts it, by OpenROAD's extractor with the kit's rules and
# via resistances. The router's own extractor, which writes the views' SPEF, gives the top 13% more capacitance
# and puts its core clock about 20 ps later, so that SPEF is not handed off.
handoff_spef = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SPEF_DIR)/$(1)/$(1)_$(corner).spef)

# level
define handoff_extraction
$(call handoff_spef,$(1)) &: $(BUILD_DIR)/$(1)/final.def scripts/handoff_extract.tcl $(FLOW_DIR)/common.tcl \
    $(FLOW_DIR)/$(1).cfg.tcl
	@mkdir -p $(HANDOFF_SPEF_DIR)/$(1) $(HANDOFF_LOGS)
	$(call layout_env,$(1)) HANDOFF_SPEF_DIR=$(HANDOFF_SPEF_DIR)/$(1) $(EXTRACT_RUN) scripts/handoff_extract.tcl \
	  > $(HANDOFF_LOGS)/$(1)_extract.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1)_extract.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_extraction,$(level))))

# Each mode's constraints as plain commands, written from the level's final database with the hand-off's own
# parasitics, so that each port budget counts from the register that sign-off picks at SS. The timing views'
# own copy leaves out the driving cells, so it is not handed off.
# level, mode, constraints
handoff_sdc = $(call layout_env,$(1)) HANDOFF_MODE_SDC=$(3) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc \
	HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$(1)/$(1)_ss.spef \
	$(PNR_RUN) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log 2>&1 \
	|| { tail -20 $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log; exit 1; }

# GDS, LEF, Liberty and parasitics at SS, TT and FF, netlist, and the constraints of both modes of every level,
# copied into one folder with a manifest of their checksums and the commit. The folder is made anew each time.
handoff: views-clu_channel views-clu_top final-clu_top $(CHANNEL_FINAL_GDS) \
    $(foreach level,$(HANDOFF_LEVELS),$(call handoff_spef,$(level)))
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS)) $(HANDOFF_LOGS)
	$(call handoff_sdc,clu_channel,func,$(SDC_clu_channel))
	$(call handoff_sdc,clu_channel,shift,$(SHIFT_SDC_clu_channel))
	$(call handoff_sdc,clu_top,func,$(SDC_clu_top))
	$(call handoff_sdc,clu_top,shift,$(SHIFT_SDC_clu_top))
	$(TCLSH) scripts/handoff.tcl $(HANDOFF_DIR) $(BUILD_DIR) $(HANDOFF_SPEF_DIR)

# INTEGRATION TIMING
# The top as chip integration would time it: a fresh run of the timer that reads the hand-off's netlist,
# functional constraints and parasitics, the partition's Liberty and the kit's libraries, one corner a run.
# It reports the worst slack of each group and fails only when the timer or its figures can't be read. A
# warning means that some part of a view was not taken (a constraint that matches nothing, a cell without a
# model), so it fails the run too.
integration_libs_SS = $(LAYOUT_SLOW_LIBS) $(MACRO_LIBS)
integration_libs_FF = $(FAST_LIBS) $(MACRO_LIBS)

# corner, check
integration_timing = figures=$(HANDOFF_LOGS)/timing_func_$(1).txt; log=$(HANDOFF_LOGS)/timing_func_$(1).log; \
	rm -f $$figures; \
	HANDOFF_DIR=$(HANDOFF_DIR) INTEGRATION_CORNER=$(1) INTEGRATION_MODE=func INTEGRATION_FIGURES=$$figures \
	  INTEGRATION_LIBS='$(integration_libs_$(1))' $(STA) -no_init -no_splash -exit scripts/integration_timing.tcl \
	  > $$log 2>&1 || { grep -E '^Error' $$log || tail -5 $$log; exit 1; }; \
	if grep -E '^(Warning|Error)' $$log; then exit 1; fi; \
	awk -v check=$(2) 'NF != 5 || $$5 !~ /^-?[0-9]+\.[0-9]$$/ { print "unreadable figure: " $$0; bad = 1; next } \
	  $$3 == check { printf "%s %s %-5s %-10s %8.1f ps\n", $$1, $$2, $$3, $$4, $$5 } \
	  $$3 == check && $$4 == "worst" { found = 1 } \
	  END { if (!found) print "no worst " check " slack in " FILENAME; exit bad || !found }' $$figures

handoff-timing: handoff $(sort $(integration_libs_SS) $(integration_libs_FF)) scripts/integration_timing.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@$(call integration_timing,SS,setup)
	@$(call integration_timing,FF,hold)

# The same run on a copy of the hand-off whose top SPEF lacks 20 nets must stop on the missing parasitics.
HANDOFF_BAD := $(HANDOFF_BUILD)/handoff_bad
handoff-timing-test: handoff tests/cases/handoff_drop_nets.awk
	rm -rf $(HANDOFF_BAD)
	cp -r $(HANDOFF_DIR) $(HANDOFF_BAD)
	awk -f tests/cases/handoff_drop_nets.awk $(HANDOFF_DIR)/clu_top/clu_top_ss.spef > $(HANDOFF_BAD)/clu_top/clu_top_ss.spef
	@log=$(HANDOFF_BAD)/timing.log; \
	if HANDOFF_DIR=$(HANDOFF_BAD) INTEGRATION_CORNER=SS INTEGRATION_MODE=func INTEGRATION_FIGURES=$(HANDOFF_BAD)/figures.txt \
	    INTEGRATION_LIBS='$(integration_libs_SS)' $(STA) -no_init -no_splash -exit scripts/integration_timing.tcl > $$log 2>&1; then \
	  echo "handoff-timing-test: a hand-off without 20 nets' parasitics was timed"; exit 1; fi; \
	grep -q 'no parasitics for' $$log || { tail -5 $$log; echo "handoff-timing-test: failed for another reason"; exit 1; }; \
	echo "handoff-timing-test: refused, $$(grep -o 'no parasitics for [0-9]* loaded drivers' $$log)"
