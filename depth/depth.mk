# RELEASE 1.6
# Release 1.6 sizes the AXI master's record of outstanding reads by the channels' miss-table depth, which one
# package of the RTL (clu_config) now sets for both. The RTL and bench change is one patch on release 1.5's
# sources. At the built depth of 37 the logic is release 1.5's, so release 1.5's layout of both levels stands:
# the equivalence proofs below and the sign-off's rtl check prove its routed netlists against the release's RTL.
.PHONY: depth depth-src depth-synth depth-equivalence depth-test depth-test-before

depth: depth-src depth-synth

DEPTH_BUILD := $(CURDIR)/build/depth
DEPTH_SRC := build/depth/src
DEPTH_PATCH := depth/release_1_6.patch
DEPTH_PACKAGE := $(DEPTH_SRC)/rtl/clu_config.sv
DEPTH48_SRC := build/depth/depth48
BEFORE48_SRC := build/depth/before48
DEPTH_TEST_DIR := build/depth/test

# SOURCES
# Release 1.5's copy with the release's patch on top. The design descriptions name the new copy.
$(DEPTH_SRC)/applied: $(RESPIN_SRC)/applied $(DEPTH_PATCH)
	rm -rf $(DEPTH_SRC)
	mkdir -p $(DEPTH_SRC)
	cp -r $(RESPIN_SRC)/rtl $(RESPIN_SRC)/tb $(RESPIN_SRC)/constraints $(RESPIN_SRC)/design.json \
	  $(RESPIN_SRC)/designs $(DEPTH_SRC)/
	patch -p1 -s -d $(DEPTH_SRC) < $(DEPTH_PATCH)
	sed -i -e 's#"$(RESPIN_SRC)/#"$(DEPTH_SRC)/#' $(DEPTH_SRC)/design.json $(DEPTH_SRC)/designs/clu_channel.json
	touch $@

depth-src: $(DEPTH_SRC)/applied

# THE RELEASE'S MAKE RUN
# The grade's flow on the release's sources, with the package ahead of the modules in every list of RTL. CI builds
# the release through placement in it; the proofs of the routed netlists run in it too.
depth_rtl = $(DEPTH_PACKAGE) $(call source_rtl,$(1),$(DEPTH_SRC))
DEPTH_BENCH = $(DEPTH_SRC)/tb/clu_tb_pkg.sv $(DEPTH_SRC)/tb/clu_host_model.sv $(DEPTH_SRC)/tb/clu_tb.sv
DEPTH_MAKE = $(call grade_run,build/depth,$(DEPTH_SRC)) DEPTH_LEVELS=1 \
	RTL_FILES='$(call depth_rtl,$(RTL_FILES))' clu_channel_RTL='$(call depth_rtl,$(clu_channel_RTL))' \
	clu_top_RTL='$(call depth_rtl,$(clu_top_RTL))' \
	BENCH_FILES='$(wildcard tb/models/*.v) $(call depth_rtl,$(RTL_FILES)) $(DEPTH_BENCH)' POWER_BENCH='$(DEPTH_BENCH)'

depth-synth: depth-src grade-flow
	$(DEPTH_MAKE) synth-channel synth-top

# SYNTHESIS
# At the built depth the release's RTL must give release 1.5's netlists of both levels, byte for byte. The test
# holds them against the grade run's, whose top is release 1.3's.
.PHONY: depth-same-netlist depth-same-netlist-test
same_netlist = for level in clu_channel clu_top; do cmp $(1)/$$level/synth/$$level.v $(2)/$$level/synth/$$level.v || exit 1; done

depth-same-netlist: depth-synth
	$(call same_netlist,$(DEPTH_BUILD),$(RESPIN_BUILD))
	@echo "CHECK PASS: release 1.6's RTL synthesizes to release 1.5's netlists, file for file"

depth-same-netlist-test: depth-synth
	! ( $(call same_netlist,$(DEPTH_BUILD),$(GRADE_BUILD)) )
	@echo "the netlist comparison refuses the grade run's netlists"

# ROUTED NETLISTS AGAINST THE RELEASE'S RTL
# Release 1.5's routed partition and top, as their views give them, proved against the release's RTL with scan
# held off, as the placed partition is.
depth-equivalence: depth-src
	$(DEPTH_MAKE) $(DEPTH_BUILD)/eq/clu_channel_routed.pass $(DEPTH_BUILD)/eq/clu_top_routed.pass

# The same proof of the routed top must fail against the release's RTL built at a depth of 48, whose record of
# outstanding reads is larger, with a difference found rather than no answer.
.PHONY: depth-equivalence-test
depth-equivalence-test: depth-src $(DEPTH48_SRC)/applied
	! $(DEPTH_MAKE) $(DEPTH_BUILD)/eq/clu_top_routed_at48.pass
	grep -q ', exit 1$$' $(DEPTH_BUILD)/eq/clu_top_routed_at48/time.txt
	@echo "the routed top's proof refuses the RTL at a depth of 48"

# THE LARGEST DEPTH
# Copies of the sources built at a miss-table depth of 48, the largest that the specification allows. In the
# release's copy only the package changes. Release 1.5's copy takes 48 as its channels' default, which its top
# followed, and a copy of the package only so that the bench can read the depth.
$(DEPTH48_SRC)/applied: $(DEPTH_SRC)/applied
	rm -rf $(DEPTH48_SRC)
	mkdir -p $(DEPTH48_SRC)
	cp -r $(DEPTH_SRC)/rtl $(DEPTH_SRC)/tb $(DEPTH48_SRC)/
	sed -i -e 's/MISS_DEPTH = 37;/MISS_DEPTH = 48;/' $(DEPTH48_SRC)/rtl/clu_config.sv
	grep -q 'MISS_DEPTH = 48;' $(DEPTH48_SRC)/rtl/clu_config.sv
	touch $@

$(BEFORE48_SRC)/applied: $(DEPTH48_SRC)/applied $(RESPIN_SRC)/applied
	rm -rf $(BEFORE48_SRC)
	mkdir -p $(BEFORE48_SRC)
	cp -r $(RESPIN_SRC)/rtl $(BEFORE48_SRC)/
	cp -r $(DEPTH_SRC)/tb $(BEFORE48_SRC)/
	cp $(DEPTH48_SRC)/rtl/clu_config.sv $(BEFORE48_SRC)/rtl/
	sed -i -e 's/parameter MISS_DEPTH = 37$$/parameter MISS_DEPTH = 48/' $(BEFORE48_SRC)/rtl/clu_channel.v
	grep -q 'parameter MISS_DEPTH = 48$$' $(BEFORE48_SRC)/rtl/clu_channel.v
	touch $@

# $(call depth_bench_list,SOURCES): the bench's file list on a copy
depth_bench_list = $(wildcard tb/models/*.v) $(1)/rtl/clu_config.sv $(call source_rtl,$(RTL_FILES),$(1)) \
	$(1)/tb/clu_tb_pkg.sv $(1)/tb/clu_host_model.sv $(1)/tb/clu_tb.sv

# $(call depth_case,SOURCES,NAME): the case depth_fill on a copy, its log in DEPTH_TEST_DIR/NAME.log
depth_case = mkdir -p $(DEPTH_TEST_DIR) && printf '%s\n' $(call depth_bench_list,$(1)) > $(DEPTH_TEST_DIR)/$(2).f && \
	$(call simulate,$(DEPTH_TEST_DIR)/$(2).f,clu_tb,1,+test=depth_fill +period_ns=0.8) > $(DEPTH_TEST_DIR)/$(2).log 2>&1

# The release passes at the built depth and at 48.
depth-test: $(DEPTH48_SRC)/applied
	$(call depth_case,$(DEPTH_SRC),depth37) || { tail -20 $(DEPTH_TEST_DIR)/depth37.log; exit 1; }
	grep -qx 'BENCH PASS' $(DEPTH_TEST_DIR)/depth37.log && ! grep -q 'BENCH FAIL' $(DEPTH_TEST_DIR)/depth37.log
	$(call depth_case,$(DEPTH48_SRC),depth48) || { tail -20 $(DEPTH_TEST_DIR)/depth48.log; exit 1; }
	grep -qx 'BENCH PASS' $(DEPTH_TEST_DIR)/depth48.log && ! grep -q 'BENCH FAIL' $(DEPTH_TEST_DIR)/depth48.log
	@grep -h '^SUMMARY' $(DEPTH_TEST_DIR)/depth37.log $(DEPTH_TEST_DIR)/depth48.log
	@echo "CHECK PASS: depth_fill passes at the miss-table depths of 37 and 48"

# Release 1.5's RTL at 48 must fail the same case.
depth-test-before: $(BEFORE48_SRC)/applied
	! ( $(call depth_case,$(BEFORE48_SRC),before48) )
	grep -q 'BENCH FAIL' $(DEPTH_TEST_DIR)/before48.log
	@grep -m 5 -h 'FAIL\|ERROR' $(DEPTH_TEST_DIR)/before48.log
	@echo "CHECK PASS: depth_fill fails on release 1.5's RTL at a depth of 48"

ifneq ($(DEPTH_LEVELS),)

# PROOFS
# As the placed partition's proof, on the routed netlists that the views hold, with the synthesis stages of
# release 1.5's run as hints.
DEPTH_ROUTED_CHANNEL := $(RESPIN_AR_BUILD)/clu_channel/views/clu_channel.v
DEPTH_ROUTED_TOP := $(RESPIN_AR_BUILD)/clu_top/views/clu_top.v
TOP_CLOCKS := core_clk fab_clk port_clk0 port_clk1 port_clk2 port_clk3

$(BUILD_DIR)/eq/clu_channel_routed.sha: FORCE | $(DEPTH_ROUTED_CHANNEL) $(LAYOUT_SLOW_LIBS)
	@$(call content_stamp,$@,$(DEPTH_ROUTED_CHANNEL) $(clu_channel_RTL) tools/eq_placed.yaml tools/drop_outputs.tcl,)

$(BUILD_DIR)/eq/clu_channel_routed.pass: $(BUILD_DIR)/eq/clu_channel_routed.sha
	@rm -f $@
	$(call equivalence,clu_channel,$(DEPTH_ROUTED_CHANNEL),clu_channel_routed,tools/eq_placed.yaml,$(CHANNEL_CLOCKS),scan_out,$(RESPIN_BUILD)/clu_channel/synth/stages,$(LAYOUT_SLOW_LIBS))
	@touch $@

$(BUILD_DIR)/eq/clu_top_routed.sha: FORCE | $(DEPTH_ROUTED_TOP) $(LAYOUT_SLOW_LIBS)
	@$(call content_stamp,$@,$(DEPTH_ROUTED_TOP) $(clu_top_RTL) tools/eq_placed.yaml tools/drop_outputs.tcl,)

$(BUILD_DIR)/eq/clu_top_routed.pass: $(BUILD_DIR)/eq/clu_top_routed.sha
	@rm -f $@
	$(call equivalence,clu_top,$(DEPTH_ROUTED_TOP),clu_top_routed,tools/eq_placed.yaml,$(TOP_CLOCKS),scan_out,$(RESPIN_BUILD)/clu_top/synth/stages,$(LAYOUT_SLOW_LIBS))
	@touch $@

$(BUILD_DIR)/eq/clu_top_routed_at48.pass: override clu_top_RTL := $(subst $(DEPTH_SRC)/,$(DEPTH48_SRC)/,$(clu_top_RTL))
$(BUILD_DIR)/eq/clu_top_routed_at48.pass: FORCE | $(DEPTH_ROUTED_TOP) $(LAYOUT_SLOW_LIBS)
	@rm -f $@
	$(call equivalence,clu_top,$(DEPTH_ROUTED_TOP),clu_top_routed_at48,tools/eq_placed.yaml,$(TOP_CLOCKS),scan_out,$(RESPIN_BUILD)/clu_top/synth/stages,$(LAYOUT_SLOW_LIBS))
	@touch $@

build/depth/sim/bench.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

endif
