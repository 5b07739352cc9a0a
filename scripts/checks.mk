# PROJECT CHECKS
# This file uses the layout flow's variables and macros, so it is included after flow/flow.mk.
.PHONY: checks checks-placed checks-test scan-check scan-check-placed xcheck flat-timing flat-timing-placed \
	hit-latency scan-check-test xcheck-test flat-timing-test hit-latency-test

CHECKS_DIR := $(BUILD_DIR)/checks
YOSYS ?= yosys
TCLSH ?= tclsh

checks: scan-check xcheck flat-timing hit-latency
checks-placed: scan-check-placed xcheck flat-timing-placed
checks-test: scan-check-test xcheck-test flat-timing-test hit-latency-test

# NETLISTS
# The top's placed netlist is written the same way as the partition's, unless the layout flow gives one.
ifeq ($(TOP_PLACED_NETLIST),)
TOP_PLACED_NETLIST := $(BUILD_DIR)/clu_top/08_detail_place.v
$(eval $(call layout_step,clu_top,08_detail_place.v,netlist,$(BUILD_DIR)/clu_top/08_detail_place.odb,))
endif
CHANNEL_FINAL_NETLIST ?= $(BUILD_DIR)/clu_channel/views/clu_channel.v
CHANNEL_FINAL_SPEF_SS ?= $(BUILD_DIR)/clu_channel/views/clu_channel_ss.spef
CHANNEL_FINAL_SPEF_FF ?= $(BUILD_DIR)/clu_channel/views/clu_channel_ff.spef
TOP_FINAL_NETLIST ?= $(BUILD_DIR)/clu_top/views/clu_top.v
TOP_FINAL_SPEF_SS ?= $(BUILD_DIR)/clu_top/views/clu_top_ss.spef
TOP_FINAL_SPEF_FF ?= $(BUILD_DIR)/clu_top/views/clu_top_ff.spef

netlists_clu_channel_placed = $(CHANNEL_PLACED_NETLIST)
netlists_clu_top_placed = $(CHANNEL_PLACED_NETLIST) $(TOP_PLACED_NETLIST)
netlists_clu_channel_final = $(CHANNEL_FINAL_NETLIST)
netlists_clu_top_final = $(CHANNEL_FINAL_NETLIST) $(TOP_FINAL_NETLIST)

# CELL MODELS
# Simulation models of the standard cells come from the Liberty functions. Liberty gives no function for the
# clock gate, whose model is the bench's own, and none for layout-only cells, which the chain tracer stubs.
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
GATE_MODELS := $(CELL_MODELS) tb/models/ICGx2_ASAP7_75t_L.v
SRAM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v
# Kit cells that the RTL instantiates: the clock gate and the reset bypass's inverter and AND-OR
RTL_CELL_MODELS := tb/models/ICGx2_ASAP7_75t_L.v tb/models/INVx1_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v

$(CELL_MODELS): $(LAYOUT_SLOW_LIBS)
	@mkdir -p $(@D)
	echo '`timescale 1ns / 1ps' > $@.new
	$(YOSYS) -q -l $(@D)/yosys.log -p 'read_liberty -ignore_miss_func $^; write_verilog -noattr $@.body'
	cat $@.body >> $@.new && rm $@.body && mv $@.new $@

# SCAN SHIFT
# The chains are traced from each scan_in port, and their count per clock is checked against the plan.
SCAN_DOMAINS_clu_channel := core_clk:3 port_clk:1
SCAN_DOMAINS_clu_top := core_clk:15 port_clk0:1 port_clk1:1 port_clk2:1 port_clk3:1 fab_clk:1
SCAN_MODELS_clu_channel := $(GATE_MODELS)
SCAN_MODELS_clu_top := $(GATE_MODELS) $(SRAM_MODELS)

# $(call scan_shift,LEVEL,FOLDER,NETLISTS)
scan_shift = set -e; rm -rf $(2); mkdir -p $(2); \
	echo "scan shift of $(1) on $(3)"; \
	$(TCLSH) scripts/scan_chains.tcl $(2) $(1) "$(SCAN_DOMAINS_$(1))" $(3) > $(2)/trace.log 2>&1 \
	  || { cat $(2)/trace.log; exit 1; }; \
	cat $(2)/trace.log; \
	printf '%s\n' $(abspath $(SCAN_MODELS_$(1)) $(2)/physical_cells.v $(3) $(2)/clu_scan_chains.sv tb/clu_scan_tb.sv) \
	  > $(2)/files.f; \
	start=$$(date +%s); status=0; \
	$(call simulate,$(2)/files.f,clu_scan_tb,1,) > $(2)/sim.log 2>&1 || status=$$?; \
	echo "$$(( $$(date +%s) - start )) s"; \
	grep -E '^(chain|SCAN|FATAL)' $(2)/sim.log | tail -30; \
	test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(2)/sim.log

scan-check: scan-check-final-clu_channel scan-check-final-clu_top
scan-check-placed: scan-check-placed-clu_channel scan-check-placed-clu_top

define scan_target
.PHONY: scan-check-$(2)-$(1)
scan-check-$(2)-$(1): $(netlists_$(1)_$(2)) $(CELL_MODELS)
	@$$(call scan_shift,$(1),$(CHECKS_DIR)/scan_$(2)/$(1),$(netlists_$(1)_$(2)))
endef
$(foreach level,clu_channel clu_top,$(foreach stage,placed final,$(eval $(call scan_target,$(level),$(stage)))))

# The check must refuse a chain in which one flop's scan enable is tied low.
scan-check-test: $(CHANNEL_PLACED_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_test
	sed -f tests/cases/scan_enable_tied.sed $(CHANNEL_PLACED_NETLIST) > $(CHECKS_DIR)/scan_test/clu_channel.v
	! cmp -s $(CHANNEL_PLACED_NETLIST) $(CHECKS_DIR)/scan_test/clu_channel.v
	! ( $(call scan_shift,clu_channel,$(CHECKS_DIR)/scan_test/run,$(CHECKS_DIR)/scan_test/clu_channel.v) ) \
	  > $(CHECKS_DIR)/scan_test/check.log 2>&1
	grep -q '^FATAL.*SCAN SHIFT FAIL' $(CHECKS_DIR)/scan_test/run/sim.log
	@grep -E 'bits wrong|SCAN SHIFT FAIL' $(CHECKS_DIR)/scan_test/run/sim.log | grep -v ' 0 of ' | head -3
	@echo "scan check refuses the bad netlist"

# FOUR-STATE RESET CHECK
# The bench runs on the RTL and on the synthesized netlists of the top and the partition, from X.
XCHECK_RTL_FILES = $(abspath $(RTL_CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tb/clu_xcheck_tb.sv)
XCHECK_NETLIST_FILES = $(abspath $(GATE_MODELS) $(SRAM_MODELS) $(CHANNEL_NETLIST) $(TOP_NETLIST) tb/clu_xcheck_tb.sv)

# $(call four_state,NAME,FILES)
four_state = set -e; mkdir -p $(CHECKS_DIR)/xcheck; printf '%s\n' $(2) > $(CHECKS_DIR)/xcheck/$(1).f; \
	status=0; $(call simulate,$(CHECKS_DIR)/xcheck/$(1).f,clu_xcheck_tb,1,) > $(CHECKS_DIR)/xcheck/$(1).log 2>&1 \
	  || status=$$?; \
	echo "four-state reset check, $(1):"; grep -E '^(ERROR|FATAL|XCHECK|resets|[0-9]+ samples)' $(CHECKS_DIR)/xcheck/$(1).log | head -12; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck/$(1).log

xcheck: $(TOP_NETLIST) $(CHANNEL_NETLIST) $(CELL_MODELS)
	@$(call four_state,rtl,$(XCHECK_RTL_FILES))
	@$(call four_state,netlist,$(XCHECK_NETLIST_FILES))

# The check must refuse RTL in which the AHB slave's HREADYOUT lost its reset.
xcheck-test:
	@rm -rf $(CHECKS_DIR)/xcheck_test && mkdir -p $(CHECKS_DIR)/xcheck_test/rtl
	cp $(RTL_FILES) $(CHECKS_DIR)/xcheck_test/rtl/
	sed -i -f tests/cases/xcheck_hreadyout_no_reset.sed $(CHECKS_DIR)/xcheck_test/rtl/clu_regs.v
	! cmp -s rtl/clu_regs.v $(CHECKS_DIR)/xcheck_test/rtl/clu_regs.v
	! ( $(call four_state,bad_rtl,$(subst $(abspath rtl),$(CHECKS_DIR)/xcheck_test/rtl,$(XCHECK_RTL_FILES))) )
	grep -q 'ahb_hreadyout is unknown' $(CHECKS_DIR)/xcheck/bad_rtl.log
	@echo "four-state check refuses the bad RTL"

# FLAT TIMING
# The top's netlist and the partition's, one copy per instance, with each level's parasitics under its instance
# path, timed in both modes at SS and FF. Before routing, parasitics are estimated from the placements.
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
flat_libs_SS = $(LAYOUT_SLOW_LIBS) $(MACRO_LIBS)
flat_libs_FF = $(FAST_LIBS) $(MACRO_LIBS)

flat_spef_clu_channel_placed_SS = $(CHECKS_DIR)/flat_placed/clu_channel.spef
flat_spef_clu_channel_placed_FF = $(CHECKS_DIR)/flat_placed/clu_channel.spef
flat_spef_clu_top_placed_SS = $(CHECKS_DIR)/flat_placed/clu_top.spef
flat_spef_clu_top_placed_FF = $(CHECKS_DIR)/flat_placed/clu_top.spef
flat_spef_clu_channel_final_SS = $(CHANNEL_FINAL_SPEF_SS)
flat_spef_clu_channel_final_FF = $(CHANNEL_FINAL_SPEF_FF)
flat_spef_clu_top_final_SS = $(TOP_FINAL_SPEF_SS)
flat_spef_clu_top_final_FF = $(TOP_FINAL_SPEF_FF)
flat_source_placed = placed netlists with parasitics estimated from placement (no routed database)
flat_source_final = final netlists with extracted parasitics

$(CHECKS_DIR)/flat_placed/%.spef: $(BUILD_DIR)/%/08_detail_place.odb scripts/placed_parasitics.tcl
	@mkdir -p $(@D)
	$(call layout_env,$*) SPEF_FILE=$@ $(PNR_RUN) scripts/placed_parasitics.tcl > $(@D)/$*.spef.log 2>&1 \
	  || { tail -20 $(@D)/$*.spef.log; rm -f $@; exit 1; }

# $(call flat_run,STAGE,MODE,CORNER,SDC,EXTRA)
flat_run = mkdir -p $(CHECKS_DIR)/flat_$(1); \
	log=$(CHECKS_DIR)/flat_$(1)/$(2)_$(3)$(5).log; start=$$(date +%s); \
	FLAT_STAGE=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(4) FLAT_LIBS='$(flat_libs_$(3))' \
	  FLAT_CHANNEL_NETLIST=$(word 1,$(netlists_clu_top_$(1))) FLAT_TOP_NETLIST=$(word 2,$(netlists_clu_top_$(1))) \
	  FLAT_CHANNEL_SPEF=$(flat_spef_clu_channel_$(1)_$(3)) FLAT_TOP_SPEF=$(flat_spef_clu_top_$(1)_$(3)) \
	  FLAT_SOURCE='$(flat_source_$(1))' FLAT_REPORT=$(CHECKS_DIR)/flat_$(1)/$(2)_$(3)$(5).txt NUM_CORES=$(NUM_CORES) \
	  $(PNR_RUN) scripts/flat_timing.tcl > $$log 2>&1; status=$$?; \
	sed -n '/^flat timing of/,$$p' $$log; test -s $(CHECKS_DIR)/flat_$(1)/$(2)_$(3)$(5).txt || tail -5 $$log; \
	echo "$$(( $$(date +%s) - start )) s"; exit $$status

define flat_target
.PHONY: flat-timing-$(1)-$(2)-$(3)
flat-timing-$(1)-$(2)-$(3): $(netlists_clu_top_$(1)) $(flat_spef_clu_channel_$(1)_$(3)) $(flat_spef_clu_top_$(1)_$(3)) \
    $(flat_libs_$(3)) scripts/flat_timing.tcl
	@$$(call flat_run,$(1),$(2),$(3),$(TOP_SDC_$(call uppercase_mode,$(2))))
endef
uppercase_mode = $(if $(filter func,$(1)),FUNC,SHIFT)
$(foreach stage,placed final,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	$(eval $(call flat_target,$(stage),$(mode),$(corner))))))

# Every mode and corner runs, and the target fails afterwards if any of them failed.
flat_inputs = $(netlists_clu_top_$(1)) $(foreach corner,$(FLAT_CORNERS),$(flat_spef_clu_channel_$(1)_$(corner)) \
	$(flat_spef_clu_top_$(1)_$(corner)) $(flat_libs_$(corner))) scripts/flat_timing.tcl
flat_all = failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	( $(call flat_run,$(1),$(mode),$(corner),$(TOP_SDC_$(call uppercase_mode,$(mode)))) ) || failed=$$((failed + 1));)) \
	test $$failed -eq 0 || { echo "FLAT TIMING FAIL: $$failed of 4 runs on the $(1) netlists"; exit 1; }

flat-timing: $(call flat_inputs,final)
	@$(call flat_all,final)

flat-timing-placed: $(call flat_inputs,placed)
	@$(call flat_all,placed)

# The check must refuse the placed design with a hold uncertainty that no path can meet.
flat-timing-test: $(netlists_clu_top_placed) $(flat_spef_clu_channel_placed_FF) $(flat_spef_clu_top_placed_FF) $(flat_libs_FF)
	@mkdir -p $(CHECKS_DIR)/flat_placed
	cat $(TOP_SDC_FUNC) tests/cases/flat_timing_hold_uncertainty.sdc > $(CHECKS_DIR)/flat_placed/bad.sdc
	! ( $(call flat_run,placed,func,FF,$(CHECKS_DIR)/flat_placed/bad.sdc,_bad) ) > $(CHECKS_DIR)/flat_placed/bad.out 2>&1
	grep -E '^port_clk0 .* [1-9][0-9]*$$' $(CHECKS_DIR)/flat_placed/func_FF_bad.txt
	grep 'FLAT TIMING FAIL' $(CHECKS_DIR)/flat_placed/bad.out
	@echo "flat timing refuses the bad constraints"

# RESET ASSERTION
# The readies and valids that a reset clears must fall within the interface specification's window after the
# reset pin falls (section Resets), in flat timing of the routed levels at SS. Release 1.0 clears them at a clock
# edge, so the check applies from release 1.1 on.
RESET_LIMITS := port_rst_n0 req0_ready 0.8 port_rst_n1 req1_ready 0.8 port_rst_n2 req2_ready 0.8 \
	port_rst_n3 req3_ready 0.8 core_rst_n {req0_ready req1_ready req2_ready req3_ready ins_cmd_ready} 1.2 \
	fab_rst_n {axi_awvalid axi_wvalid axi_arvalid axi_bready axi_rready} 1.5

# $(call reset_assertion,REPORT,LIMITS)
reset_assertion = mkdir -p $(dir $(1)); \
	FLAT_CORNER=SS FLAT_SDC=$(TOP_SDC_FUNC) FLAT_LIBS='$(flat_libs_SS)' \
	  FLAT_CHANNEL_NETLIST=$(word 1,$(netlists_clu_top_final)) FLAT_TOP_NETLIST=$(word 2,$(netlists_clu_top_final)) \
	  FLAT_CHANNEL_SPEF=$(flat_spef_clu_channel_final_SS) FLAT_TOP_SPEF=$(flat_spef_clu_top_final_SS) \
	  RESET_LIMITS='$(2)' RESET_REPORT=$(1) NUM_CORES=$(NUM_CORES) \
	  $(PNR_RUN) scripts/reset_assertion.tcl > $(1:.txt=.log) 2>&1; status=$$?; \
	cat $(1) 2>/dev/null || tail -5 $(1:.txt=.log); exit $$status

.PHONY: reset-assertion reset-assertion-test
reset-assertion: $(netlists_clu_top_final) $(flat_spef_clu_channel_final_SS) $(flat_spef_clu_top_final_SS) \
    $(flat_libs_SS) scripts/reset_assertion.tcl
	@$(call reset_assertion,$(CHECKS_DIR)/reset_assertion/report.txt,$(RESET_LIMITS))

# The check must refuse windows of 0.3 ns. Each window of RESET_LIMITS, the words made of digits and points
# alone, becomes 0.3, and every output slower than that must read FAIL.
reset_digits_removed = $(strip $(subst .,,$(subst 9,,$(subst 8,,$(subst 7,,$(subst 6,,$(subst 5,,$(subst 4,,\
	$(subst 3,,$(subst 2,,$(subst 1,,$(subst 0,,$(1)))))))))))))
RESET_TEST_LIMITS = $(foreach word,$(RESET_LIMITS),$(if $(call reset_digits_removed,$(word)),$(word),0.3))

reset-assertion-test: $(netlists_clu_top_final) $(flat_spef_clu_channel_final_SS) $(flat_spef_clu_top_final_SS) \
    $(flat_libs_SS) scripts/reset_assertion.tcl
	! ( $(call reset_assertion,$(CHECKS_DIR)/reset_assertion_test/report.txt,$(RESET_TEST_LIMITS)) ) > /dev/null
	grep -q '^RESET ASSERTION FAIL' $(CHECKS_DIR)/reset_assertion_test/report.txt
	! awk '$$4 == "limit" && $$3 > 0.3 && $$NF != "FAIL"' $(CHECKS_DIR)/reset_assertion_test/report.txt | grep .
	@grep -c ' FAIL$$' $(CHECKS_DIR)/reset_assertion_test/report.txt
	@echo "reset assertion check refuses the tight windows"

# HIT LATENCY
# The bench counts a hit from the request handshake, which adds the crossing's two synchronizer edges and the FIFO
# read edge to the ten edges from the FIFO read register to the result register. The limit counts from the FIFO read.
HIT_LATENCY_LIMIT := 12
HIT_CROSSING_EDGES := 3

# $(call hit_latency_judge,LOG)
hit_latency_judge = awk -v limit=$(HIT_LATENCY_LIMIT) -v crossing=$(HIT_CROSSING_EDGES) \
	'/^FIGURE hit_latency_edges/ { found = 1; latency = $$3 - crossing } \
	END { if (!found) { print "HIT LATENCY FAIL: the bench printed no hit_latency_edges"; exit 1 } \
	      printf "hit latency %d core cycles from the FIFO read, limit %d\n", latency, limit; \
	      if (latency > limit) { print "HIT LATENCY FAIL"; exit 1 } }' $(1)

# HIT_LATENCY_ARGS gives the bench another core period, as the 1.25 GHz grade does.
HIT_LATENCY_ARGS ?=

hit-latency: $(BENCH_LIST)
	@mkdir -p $(CHECKS_DIR)/hit_latency
	$(call simulate,$(BENCH_LIST),$(BENCH_TOP),$(SEED),+test=miss $(HIT_LATENCY_ARGS)) > $(CHECKS_DIR)/hit_latency/miss.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/hit_latency/miss.log; exit 1; }
	@$(call hit_latency_judge,$(CHECKS_DIR)/hit_latency/miss.log)

# The judgement must refuse a bench log with a hit of 16 edges from the handshake.
hit-latency-test:
	! $(call hit_latency_judge,tests/cases/hit_latency_slow.txt)
	@echo "hit latency check refuses the slow hit"

# BOUNDARY BUDGETS
# The earliest arrival of each group of partition inputs in flat timing of the routed levels, against the
# partition's mean clock arrival. The partition's minimum input delays are set below these figures.
.PHONY: boundary-budgets
boundary-budgets: $(call flat_inputs,final) scripts/boundary_budgets.tcl
	@mkdir -p $(CHECKS_DIR)/budgets
	FLAT_CORNER=FF FLAT_SDC=$(TOP_SDC_FUNC) FLAT_LIBS='$(flat_libs_FF)' \
	  FLAT_CHANNEL_NETLIST=$(word 1,$(netlists_clu_top_final)) FLAT_TOP_NETLIST=$(word 2,$(netlists_clu_top_final)) \
	  FLAT_CHANNEL_SPEF=$(flat_spef_clu_channel_final_FF) FLAT_TOP_SPEF=$(flat_spef_clu_top_final_FF) \
	  FLAT_SOURCE='$(flat_source_final)' BUDGET_REPORT=$(CHECKS_DIR)/budgets/earliest_FF.txt NUM_CORES=$(NUM_CORES) \
	  $(PNR_RUN) scripts/boundary_budgets.tcl > $(CHECKS_DIR)/budgets/earliest_FF.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/budgets/earliest_FF.log; exit 1; }
	@cat $(CHECKS_DIR)/budgets/earliest_FF.txt
