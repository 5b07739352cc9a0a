include tools/tools.mk

.DELETE_ON_ERROR:
.DEFAULT_GOAL := all
.PHONY: all libs synth-channel synth-top eq-channel eq-channel-placed sim model FORCE

# CONTENT STAMPS
# $(call content_stamp,STAMP,FILES,WORDS) rewrites STAMP only when the files' content or the words change, so
# that a step depending on STAMP is redone by content rather than by date. The new stamp is written under the
# shell's process number, since check groups that run side by side read the same stamps.
content_stamp = mkdir -p $(dir $(1)); { sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new.$$$$; \
	if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi

# KIT LIBRARIES
# Unzipped run-time copies of the kit's NLDM views. Synthesis maps to LVT, the base flavour (SL adds SLVT); repair
# in layout may also take SLVT.
# The flow scripts' home comes from the machine's environment, with its usual place as the fallback.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_DIR := build/lib
VT_FLAVOURS ?= L
LAYOUT_VT_FLAVOURS ?= L SL
LIB_GROUPS := AO:211120 INVBUF:220122 OA:211120 SEQ:220123 SIMPLE:211120

# $(call kit_libs,CORNER,FLAVOURS)
kit_libs = $(foreach vt,$(2),$(foreach group,$(LIB_GROUPS),\
	$(LIB_DIR)/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)VT_$(1)_nldm_$(word 2,$(subst :, ,$(group))).lib))

SLOW_LIBS := $(call kit_libs,SS,$(VT_FLAVOURS))
LAYOUT_SLOW_LIBS := $(call kit_libs,SS,$(LAYOUT_VT_FLAVOURS))
FAST_LIBS := $(call kit_libs,FF,$(LAYOUT_VT_FLAVOURS))
TYPICAL_LIBS := $(call kit_libs,TT,$(LAYOUT_VT_FLAVOURS))
MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram7_256x32.lib
export PLATFORM_DIR LIB_DIR SLOW_LIBS LAYOUT_SLOW_LIBS FAST_LIBS TYPICAL_LIBS MACRO_LIBS NUM_CORES

libs: $(sort $(SLOW_LIBS) $(LAYOUT_SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS))

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# LEVELS
RTL_FILES := $(sort $(wildcard rtl/*.v))

CHANNEL_MODULES := clu_channel clu_chan_config clu_chan_entry clu_chan_hash clu_chan_miss clu_chan_pick \
	clu_chan_port clu_chan_request clu_chan_result clu_async_fifo clu_clk_gate clu_idle clu_reset_sync clu_sync

clu_channel_RTL := $(patsubst %,rtl/%.v,$(CHANNEL_MODULES))
clu_channel_SDC_FUNC := constraints/clu_channel.func.sdc
clu_channel_SDC_SHIFT := constraints/clu_channel.shift.sdc
clu_channel_BLACKBOXES :=
clu_channel_MACRO_LIBS :=
clu_channel_PARAMETERS :=

clu_top_RTL := $(RTL_FILES)
clu_top_SDC_FUNC := constraints/clu_top.func.sdc
clu_top_SDC_SHIFT := constraints/clu_top.shift.sdc
clu_top_BLACKBOXES := clu_channel
clu_top_MACRO_LIBS := $(MACRO_LIBS)
clu_top_PARAMETERS :=

CHANNEL_SYNTH_DIR := build/clu_channel/synth
TOP_SYNTH_DIR := build/clu_top/synth
CHANNEL_NETLIST := $(CHANNEL_SYNTH_DIR)/clu_channel.v
TOP_NETLIST := $(TOP_SYNTH_DIR)/clu_top.v
CHANNEL_SDC_FUNC := $(clu_channel_SDC_FUNC)
CHANNEL_SDC_SHIFT := $(clu_channel_SDC_SHIFT)
TOP_SDC_FUNC := $(clu_top_SDC_FUNC)
TOP_SDC_SHIFT := $(clu_top_SDC_SHIFT)

# PLACE AND ROUTE
# The stages' include reads the netlists and functional constraints named here, and sets FLOW_TARGETS and
# CHANNEL_PLACED_NETLIST.
NETLIST_clu_channel := $(CURDIR)/$(CHANNEL_NETLIST)
NETLIST_clu_top := $(CURDIR)/$(TOP_NETLIST)
SDC_clu_channel := $(CURDIR)/$(CHANNEL_SDC_FUNC)
SDC_clu_top := $(CURDIR)/$(TOP_SDC_FUNC)

# The simulator's file list, written from the RTL and bench files whenever they change
BENCH_LIST ?= build/sim/bench.f
BENCH_FILES := $(wildcard tb/models/*.v) $(RTL_FILES) tb/clu_tb_pkg.sv tb/clu_host_model.sv tb/clu_tb.sv

-include flow/flow.mk
-include scripts/checks.mk
-include scripts/power.mk
-include scripts/handoff.mk
-include eco/eco.mk
-include lp/lp.mk
-include grade/grade.mk
-include grade/hold_census.mk
-include ar/ar.mk
-include scripts/footprints.mk
-include flow/pictures_vt.mk

# Release 1.2's standard-cell leakage by flavour against release 1.1's, over the whole block
LEAKAGE_BEFORE_TOP := build/eco/clu_top/final.def
LEAKAGE_BEFORE_BLOCK := build/eco/clu_channel/final.def
LEAKAGE_AFTER_TOP := build/lp/clu_top/final.def
LEAKAGE_AFTER_BLOCK := build/lp/clu_channel/final.def
LEAKAGE_LIBS_SS := $(call kit_libs,SS,R L SL)
LEAKAGE_LIBS_TT := $(call kit_libs,TT,R L SL)
-include scripts/leakage.mk
-include ar/leakage.mk
-include ar/pictures.mk
-include respin/respin.mk
-include depth/depth.mk
-include depth/miss_rate.mk

# The release being made, 1.6, and those it starts from: release 1.5, whose layout it keeps and which the grade's
# run builds, and release 1.4, whose boundary that keeps. Releases 1.0 to 1.2 are not needed by it;
# older-releases builds them.
.PHONY: older-releases
all: grade ar respin depth

older-releases: synth-channel synth-top eq-channel $(FLOW_TARGETS) $(if $(CHANNEL_PLACED_NETLIST),eq-channel-placed) eco lp

# SYNTHESIS
synth_inputs = $($(1)_RTL) $($(1)_SDC_FUNC) $($(1)_MACRO_LIBS) $(SLOW_LIBS) tools/synth.tcl /opt/signoff/sdc.tcl
synth_words = $($(1)_BLACKBOXES) $($(1)_PARAMETERS) $(VT_FLAVOURS)

synth-channel: $(CHANNEL_NETLIST)
	@cat $(CHANNEL_SYNTH_DIR)/cells.txt

synth-top: $(TOP_NETLIST)
	@cat $(TOP_SYNTH_DIR)/cells.txt

$(CHANNEL_SYNTH_DIR)/inputs.sha: FORCE | $(SLOW_LIBS)
	@$(call content_stamp,$@,$(call synth_inputs,clu_channel),$(call synth_words,clu_channel))

$(CHANNEL_NETLIST): $(CHANNEL_SYNTH_DIR)/inputs.sha
	$(call synthesize,clu_channel,$(CHANNEL_SYNTH_DIR))

$(TOP_SYNTH_DIR)/inputs.sha: FORCE | $(SLOW_LIBS)
	@$(call content_stamp,$@,$(call synth_inputs,clu_top),$(call synth_words,clu_top))

$(TOP_NETLIST): $(TOP_SYNTH_DIR)/inputs.sha
	$(call synthesize,clu_top,$(TOP_SYNTH_DIR))

# Trial builds of the partition at another miss-table depth, as build/clu_channel/trial/depthN/clu_channel.v
build/clu_channel/trial/depth%/clu_channel.v: clu_channel_PARAMETERS = MISS_DEPTH=$*
build/clu_channel/trial/depth%/clu_channel.v: $(CHANNEL_SYNTH_DIR)/inputs.sha
	$(call synthesize,clu_channel,$(@D))
	@cat $(@D)/cells.txt

# EQUIVALENCE
CHANNEL_CLOCKS := core_clk port_clk
EQ_DIR = $(BUILD_DIR)/eq

eq-channel: $(EQ_DIR)/clu_channel.pass

eq-channel-placed: $(EQ_DIR)/clu_channel_placed.pass

$(EQ_DIR)/clu_channel.sha: FORCE | $(CHANNEL_NETLIST)
	@$(call content_stamp,$@,$(CHANNEL_NETLIST) $(clu_channel_RTL) tools/eq_synth.yaml tools/drop_outputs.tcl,)

$(EQ_DIR)/clu_channel.pass: $(EQ_DIR)/clu_channel.sha
	@rm -f $@
	$(call equivalence,clu_channel,$(CHANNEL_NETLIST),clu_channel,tools/eq_synth.yaml,$(CHANNEL_CLOCKS),,$(CHANNEL_SYNTH_DIR)/stages,$(SLOW_LIBS))
	@touch $@

$(EQ_DIR)/clu_channel_placed.sha: FORCE | $(CHANNEL_NETLIST) $(CHANNEL_PLACED_NETLIST) $(LAYOUT_SLOW_LIBS)
	@test -n "$(CHANNEL_PLACED_NETLIST)" || { echo "CHANNEL_PLACED_NETLIST is not set by flow/flow.mk" >&2; exit 1; }
	@$(call content_stamp,$@,$(CHANNEL_PLACED_NETLIST) $(clu_channel_RTL) tools/eq_placed.yaml tools/drop_outputs.tcl,)

$(EQ_DIR)/clu_channel_placed.pass: $(EQ_DIR)/clu_channel_placed.sha
	@rm -f $@
	$(call equivalence,clu_channel,$(CHANNEL_PLACED_NETLIST),clu_channel_placed,tools/eq_placed.yaml,$(CHANNEL_CLOCKS),scan_out,$(CHANNEL_SYNTH_DIR)/stages,$(LAYOUT_SLOW_LIBS))
	@touch $@

# SIMULATION
build/sim/bench.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

BENCH_TOP ?= clu_tb
BENCH_ARGS ?=
SEED ?= 1

sim: $(BENCH_LIST)
	$(call simulate,$(BENCH_LIST),$(BENCH_TOP),$(SEED),$(BENCH_ARGS))

# MODEL
ifneq ($(wildcard model/Makefile.model),)
include model/Makefile.model
else
model:
	@echo "model/Makefile.model is missing" >&2
	@exit 1
endif

# PLACEMENT GATE
# After global placement: every endpoint constrained, every SDC name matched, macros legal, supplies connected.
# SDC warnings of names that match nothing, or of exceptions that do nothing, fail the gate.
sdc_unmatched = grep -E 'STA-(0351|0366|0363|0364|0365|0367|0471|0473)|not found\.' $(1)

define placement_gate
	@mkdir -p $(BUILD_DIR)/$(1)/reports $(BUILD_DIR)/$(1)/logs
	$(call layout_env,$(1)) $(PNR_RUN) $(FLOW_DIR)/check_placed.tcl > $(BUILD_DIR)/$(1)/logs/check_placed.log 2>&1 \
	  || { grep -E 'unconstrained|illegal|overlapping|unconnected|CHECK' $(BUILD_DIR)/$(1)/logs/check_placed.log; exit 1; }
	@if $(call sdc_unmatched,$(BUILD_DIR)/$(1)/logs/check_placed.log); then echo "CHECK FAIL: SDC names that match nothing"; exit 1; fi
	@grep -E '^(unconstrained_endpoints|illegal_macros|unconnected_supply_pins|CHECK)' $(BUILD_DIR)/$(1)/logs/check_placed.log
endef

.PHONY: place-gate-channel place-gate-top place-gate-test
place-gate-channel: $(BUILD_DIR)/clu_channel/06_global_place.odb
	$(call placement_gate,clu_channel)

place-gate-top: $(BUILD_DIR)/clu_top/06_global_place.odb
	$(call placement_gate,clu_top)

# The gate must refuse a bad SDC (a clock missing, a port that does not exist) and a bad layout (overlapping
# macros, a cut supply pin), both kept in tests/cases/ci_gate.
PLACE_GATE_TEST_DIR = $(BUILD_DIR)/place_gate_test

place-gate-test: $(BUILD_DIR)/clu_channel/06_global_place.odb $(BUILD_DIR)/clu_top/06_global_place.odb
	@mkdir -p $(PLACE_GATE_TEST_DIR)/bad
	! $(call layout_env,clu_channel) SDC_FILE=$(CURDIR)/tests/cases/ci_gate/clu_channel_bad.sdc \
	  REPORTS_DIR=$(PLACE_GATE_TEST_DIR) $(PNR_RUN) $(FLOW_DIR)/check_placed.tcl > $(PLACE_GATE_TEST_DIR)/sdc.log 2>&1
	grep -q 'unconstrained_endpoints [1-9]' $(PLACE_GATE_TEST_DIR)/sdc.log
	$(call sdc_unmatched,$(PLACE_GATE_TEST_DIR)/sdc.log) > /dev/null
	$(call layout_env,clu_top) RESULTS_DIR=$(PLACE_GATE_TEST_DIR)/bad GOOD_DB=$(BUILD_DIR)/clu_top/06_global_place.odb \
	  $(PNR_RUN) tests/cases/ci_gate/break_layout.tcl > $(PLACE_GATE_TEST_DIR)/break.log 2>&1
	! $(call layout_env,clu_top) RESULTS_DIR=$(PLACE_GATE_TEST_DIR)/bad REPORTS_DIR=$(PLACE_GATE_TEST_DIR) \
	  $(PNR_RUN) $(FLOW_DIR)/check_placed.tcl > $(PLACE_GATE_TEST_DIR)/layout.log 2>&1
	grep -q 'illegal_macros [1-9]' $(PLACE_GATE_TEST_DIR)/layout.log
	grep -q 'unconnected_supply_pins [1-9]' $(PLACE_GATE_TEST_DIR)/layout.log
	@echo "placement gate refuses both bad cases"

# CONTINUOUS INTEGRATION
# CI builds the delivered release in that release's own make run and checks it there. The names below alone
# point CI at a release: the run, the targets that write its sources and layout scripts, its build folder and
# sources, and the sign-off configurations of the levels that the run builds.
RELEASE_MAKE = $(DEPTH_MAKE)
RELEASE_PREPARE = depth-src grade-flow
RELEASE_BUILD = $(DEPTH_BUILD)
RELEASE_SRC = $(DEPTH_SRC)
RELEASE_CHANNEL_CONFIG = signoff/clu_channel_1250_depth.toml
RELEASE_TOP_CONFIG = signoff/clu_top_1250_depth_start.toml

.PHONY: ci ci-release ci-release-source ci-release-names ci-release-configs ci-release-configs-test
ci:
	bash scripts/ci.sh

ci-release-source: $(RELEASE_PREPARE)

# CI_TARGETS in the release's make run
ci-release: ci-release-source
	@test -n "$(CI_TARGETS)" || { echo "CI_TARGETS names no target of the release's make run"; exit 1; }
	$(RELEASE_MAKE) $(CI_TARGETS)

ci-release-names:
	@echo $(RELEASE_BUILD_NAME) $(RELEASE_CHANNEL_CONFIG) $(RELEASE_TOP_CONFIG)

# What CI reads from the configurations must be the release's: the design and constraints from its sources, and
# the partition views that the top is timed with from its build folder.
RELEASE_BUILD_NAME = $(patsubst $(CURDIR)/%,%,$(RELEASE_BUILD))

ci-release-configs:
	@for config in $(RELEASE_CHANNEL_CONFIG) $(RELEASE_TOP_CONFIG); do \
	  grep -q '^design = "$(RELEASE_SRC)/' $$config \
	    || { echo "CHECK FAIL: $$config takes its design from outside $(RELEASE_SRC)"; exit 1; }; \
	  if grep '^sdc = ' $$config | grep -o '"[^"]*"' | grep -v '^"$(RELEASE_SRC)/'; \
	  then echo "CHECK FAIL: $$config takes the constraints above from outside $(RELEASE_SRC)"; exit 1; fi; \
	  if grep -E '^(lef|lib) = ' $$config | grep -o '"build/[^"]*"' | grep -v '^"$(RELEASE_BUILD_NAME)/'; \
	  then echo "CHECK FAIL: $$config takes the views above from outside $(RELEASE_BUILD_NAME)"; exit 1; fi; \
	done
	@echo "CHECK PASS: $(RELEASE_CHANNEL_CONFIG) and $(RELEASE_TOP_CONFIG) judge $(RELEASE_SRC) and $(RELEASE_BUILD_NAME)"

# The check must refuse release 1.0's partition configuration, and release 1.6's top configuration, whose
# partition views are the recovery's, which CI does not build.
ci-release-configs-test:
	! $(MAKE) --no-print-directory ci-release-configs RELEASE_CHANNEL_CONFIG=signoff/clu_channel.toml
	! $(MAKE) --no-print-directory ci-release-configs RELEASE_TOP_CONFIG=signoff/clu_top_1250_depth.toml
	@echo "configuration check refuses both foreign configurations"

# SIGN-OFF
# Rebuilds every release to GDS. signoff then runs the sign-off command and the project's own checks on the
# release being made and holds the earlier releases' final layouts to their recorded digests; signoff-all signs
# off and checks every release's levels.
.PHONY: signoff signoff-all release-digests
signoff: all
	bash scripts/signoff.sh release

signoff-all: all older-releases
	bash scripts/signoff.sh all

# The final DEF and GDS of each earlier release that make builds, as its release record gives their SHA-256.
.PHONY: release-digests-test
DIGEST_RELEASES ?= 1.3 1.4 1.5
release-digests:
	python3 scripts/release_digests.py runs/releases.csv $(DIGEST_RELEASES)

release-digests-test:
	! python3 scripts/release_digests.py tests/cases/release_digests_bad/records.csv
	! python3 scripts/release_digests.py tests/cases/release_digests_bad/records.csv 1.1
	@echo "digest check refuses a changed and a missing layout, and a release without records"

# RELEASE 1.2 FOOTPRINTS
# Each swapped level against its release 1.1 start.
FOOTPRINT_LEVELS := clu_channel clu_top
FOOTPRINT_START_clu_channel := build/eco/clu_channel/final.def
FOOTPRINT_FINAL_clu_channel := build/lp/clu_channel/final.def
FOOTPRINT_START_clu_top := build/eco/clu_top/final.def
FOOTPRINT_FINAL_clu_top := build/lp/clu_top/final.def

# PICTURES
# The routed levels as committed in doc/images. The viewer writes each level's shapes by class from its final DEF
# and KLayout draws them. The top's pictures also place the partition's clock gate and pin-to-gate wires.
PICTURE_DIR = $(BUILD_DIR)/pictures
PICTURE_PYTHON = $(or $(PYTHON_EXE),python3)
TOP_PICTURES = clu_top clu_top_large clu_trunk

.PHONY: pictures
pictures: $(foreach picture,$(TOP_PICTURES) clu_channel,doc/images/$(picture).png)

$(PICTURE_DIR)/%.shapes: $(BUILD_DIR)/%/final.def flow/image_routed.tcl
	@mkdir -p $(PICTURE_DIR)
	$(call layout_env,$*) LAYOUT_DEF=$< IMAGE_SHAPES=$@.new $(VIEW_RUN) flow/image_routed.tcl \
	  > $(PICTURE_DIR)/$*.log 2>&1 || { tail -20 $(PICTURE_DIR)/$*.log; exit 1; }
	mv $@.new $@

$(TOP_PICTURES:%=doc/images/%.png): doc/images/%.png: $(PICTURE_DIR)/clu_top.shapes \
  $(PICTURE_DIR)/clu_channel.shapes flow/image_routed.py
	@mkdir -p doc/images
	$(PICTURE_PYTHON) flow/image_routed.py --picture $* --shapes $< --channel-shapes $(word 2,$^) --out $@

doc/images/clu_channel.png: $(PICTURE_DIR)/clu_channel.shapes flow/image_routed.py
	@mkdir -p doc/images
	$(PICTURE_PYTHON) flow/image_routed.py --picture clu_channel --shapes $< --out $@
