# POWER CHECKS
# Placed databases are read unless POWER_STAGE names another (final). POWER_SPEF_clu_top and
# POWER_SPEF_clu_channel name extracted parasitics to read in place of the placement estimate.
POWER_DIR := $(BUILD_DIR)/power
POWER_STAGE ?= 08_detail_place
POWER_LEVELS := clu_channel clu_top
SLVT_LIMIT_PCT := 32
IDLE_LIMIT_PCT := 18
SUPPLY_VOLTS := 0.63

.PHONY: power-checks power-checks-test slvt-check slvt-check-test idle-power idle-power-tt idle-power-rtl idle-power-test \
  ir-estimate ir-estimate-test

power-checks: slvt-check idle-power ir-estimate
power-checks-test: slvt-check-test idle-power-test ir-estimate-test

# SLVT SHARE
slvt-check:
	@mkdir -p $(POWER_DIR)
	@tclsh scripts/slvt_share.tcl $(SLVT_LIMIT_PCT) $(foreach level,$(POWER_LEVELS),$(BUILD_DIR)/$(level)/$(POWER_STAGE).def) \
	  > $(POWER_DIR)/slvt_$(POWER_STAGE).txt; status=$$?; cat $(POWER_DIR)/slvt_$(POWER_STAGE).txt; exit $$status

slvt-check-test:
	! tclsh scripts/slvt_share.tcl $(SLVT_LIMIT_PCT) tests/cases/slvt_bad.def
	! tclsh scripts/slvt_share.tcl $(SLVT_LIMIT_PCT) $(POWER_DIR)/no_such.def
	@echo "SLVT check refuses both bad inputs"

# BENCH WITH A TRACE WINDOW
# The bench runs as the sign-off command runs it, under a harness of ours that dumps only the window between
# two times. A first run without a dump finds the window from the bench's own FIGURE lines.
VERILATOR ?= verilator
POWER_BENCH := tb/clu_tb_pkg.sv tb/clu_host_model.sv tb/clu_tb.sv
POWER_BENCH_MODELS := $(wildcard tb/models/*.v)
POWER_SIM := $(POWER_DIR)/sim/power_trace
CORE_PERIOD_NS := 0.8888

$(POWER_DIR)/sim/inputs.sha: FORCE
	@$(call content_stamp,$@,$(RTL_FILES) $(POWER_BENCH) $(POWER_BENCH_MODELS) scripts/power_trace.cpp,)

$(POWER_SIM): $(POWER_DIR)/sim/inputs.sha
	$(VERILATOR) --cc --exe --build --timing --trace-vcd -j $(NUM_CORES) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module clu_tb -Mdir $(POWER_DIR)/sim -o power_trace $(RTL_FILES) $(POWER_BENCH) $(POWER_BENCH_MODELS) \
	  $(CURDIR)/scripts/power_trace.cpp -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  > $(POWER_DIR)/sim/build.log 2>&1 || { tail -20 $(POWER_DIR)/sim/build.log; exit 1; }

# window name, bench test, first figure, last figure
define power_window
$(POWER_DIR)/$(1)/window.txt: $(POWER_SIM)
	@mkdir -p $$(@D)
	$(POWER_SIM) +test=$(2) +period_ns=$(CORE_PERIOD_NS) > $(POWER_DIR)/$(1)/bench.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$(1)/bench.log; exit 1; }
	@grep -v '^- ' $(POWER_DIR)/$(1)/bench.log | tail -1 | grep -qx 'BENCH PASS' \
	  || { grep -E 'ERROR|FAIL' $(POWER_DIR)/$(1)/bench.log | head -20; echo "POWER FAIL: test=$(2) does not pass"; exit 1; }
	@awk '$$$$1 == "FIGURE" && $$$$2 == "$(3)" { from = $$$$3 } $$$$1 == "FIGURE" && $$$$2 == "$(4)" { to = $$$$3 } \
	  END { if (from == "" || to == "" || to <= from) exit 1; print from, to }' $(POWER_DIR)/$(1)/bench.log > $$@ \
	  || { rm -f $$@; echo "POWER FAIL: test=$(2) prints no window from $(3) to $(4)"; exit 1; }

$(POWER_DIR)/$(1)/activity.txt: $(POWER_DIR)/$(1)/window.txt scripts/vcd_activity.py
	read from to < $$<; $(POWER_SIM) +test=$(2) +period_ns=$(CORE_PERIOD_NS) +trace_file=$(POWER_DIR)/$(1)/window.vcd \
	  +trace_from_ns=$$$$from +trace_to_ns=$$$$to > $(POWER_DIR)/$(1)/trace.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$(1)/trace.log; exit 1; }
	python3 scripts/vcd_activity.py $(POWER_DIR)/$(1)/window.vcd clu_tb.dut $$@.new
	@rm -f $(POWER_DIR)/$(1)/window.vcd
	mv $$@.new $$@
endef

$(eval $(call power_window,workload,workload,workload_start_ns,workload_end_ns))
$(eval $(call power_window,idle,idle,idle_start_ns,idle_end_ns))

# STANDARD-CELL POWER FROM THE RTL RUN
# A quick estimate: registers, clock gates and macro outputs take the window's RTL activity, and the rest is
# propagated. The top counts its own cells, and each partition instance is the partition's database under that
# instance's activity.
PARTITIONS := u_chan0 u_chan1 u_chan2 u_chan3

# window, level, instance prefix, result name
define power_level_run
	$(call layout_env,$(2)) POWER_STAGE=$(POWER_STAGE) POWER_PREFIX=$(3) POWER_ACTIVITY=$(POWER_DIR)/$(1)/activity.txt \
	  POWER_REPORT=$(POWER_DIR)/$(1)/$(POWER_STAGE)/$(4).json POWER_SPEF=$(POWER_SPEF_$(2)) SUPPLY_VOLTS=$(SUPPLY_VOLTS) \
	  $(PNR_RUN) scripts/power_window.tcl > $(POWER_DIR)/$(1)/$(POWER_STAGE)/$(4).log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$(1)/$(POWER_STAGE)/$(4).log; exit 1; }
endef

# The databases are read as they stand and never rebuilt from here, so the runs are redone each time.
define power_stage_window
$(POWER_DIR)/$(1)/$(POWER_STAGE)/done: $(POWER_DIR)/$(1)/activity.txt scripts/power_window.tcl FORCE
	@for level in $(POWER_LEVELS); do test -f $(BUILD_DIR)/$$$$level/$(POWER_STAGE).odb \
	  || { echo "POWER FAIL: $(BUILD_DIR)/$$$$level/$(POWER_STAGE).odb is missing"; exit 1; }; done
	@rm -rf $$(@D); mkdir -p $$(@D)
	$(call power_level_run,$(1),clu_top,,clu_top)
	$(foreach instance,$(PARTITIONS),$(call power_level_run,$(1),clu_channel,$(instance).,$(instance))
	)
	@touch $$@
endef

$(eval $(call power_stage_window,workload))
$(eval $(call power_stage_window,idle))

idle-power-rtl: $(POWER_DIR)/workload/$(POWER_STAGE)/done $(POWER_DIR)/idle/$(POWER_STAGE)/done
	@tclsh scripts/idle_power.tcl $(IDLE_LIMIT_PCT) $(POWER_DIR)/workload/$(POWER_STAGE) $(POWER_DIR)/idle/$(POWER_STAGE) \
	  "clu_top $(PARTITIONS)" > $(POWER_DIR)/idle_power_rtl_$(POWER_STAGE).txt; status=$$?; \
	  cat $(POWER_DIR)/idle_power_rtl_$(POWER_STAGE).txt; exit $$status

# STANDARD-CELL POWER FROM THE NETLISTS
# The judged figure: the bench runs on the layout's own netlists, so every net and cell pin is traced, the
# clock network included. Cell models come from the libraries' functions; the clock gate's is the bench's.
YOSYS ?= yosys
GATE_DIR := $(POWER_DIR)/gates/$(POWER_STAGE)
GATE_SIM := $(GATE_DIR)/sim/power_trace
GATE_NETLISTS := $(GATE_DIR)/clu_top.v $(GATE_DIR)/clu_channel.v

# CORNERS
# Every corner in POWER_CORNERS reads the same dump. Results at SS stay in the window's folder, and another
# corner's go to its own folder below GATE_DIR (tt/WINDOW, ff/WINDOW).
POWER_CORNERS ?= SS
ifneq ($(filter-out SS TT FF,$(POWER_CORNERS)),)
$(error POWER_CORNERS takes SS, TT and FF, not $(filter-out SS TT FF,$(POWER_CORNERS)))
endif
GATE_CORNER_DIR_SS := $(GATE_DIR)
GATE_CORNER_DIR_TT := $(GATE_DIR)/tt
GATE_CORNER_DIR_FF := $(GATE_DIR)/ff
SUPPLY_VOLTS_SS := $(SUPPLY_VOLTS)
SUPPLY_VOLTS_TT := 0.70
SUPPLY_VOLTS_FF := 0.77

$(POWER_DIR)/gates/cells.v: $(LAYOUT_SLOW_LIBS)
	@mkdir -p $(@D)
	$(YOSYS) -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new" \
	  > $(@D)/cells.log 2>&1 || { tail -20 $(@D)/cells.log; exit 1; }
	mv $@.new $@

# The netlists are written afresh each time, and the simulator is rebuilt only when their content changes.
$(GATE_DIR)/netlists.sha: FORCE
	@mkdir -p $(@D)
	@for level in $(POWER_LEVELS); do test -f $(BUILD_DIR)/$$level/$(POWER_STAGE).odb \
	  || { echo "POWER FAIL: $(BUILD_DIR)/$$level/$(POWER_STAGE).odb is missing"; exit 1; }; done
	$(foreach level,$(POWER_LEVELS),$(call layout_env,$(level)) POWER_STAGE=$(POWER_STAGE) NETLIST_OUT=$(GATE_DIR)/$(level).v \
	  $(PNR_RUN) scripts/power_netlist.tcl > $(GATE_DIR)/$(level).netlist.log 2>&1 \
	  || { tail -20 $(GATE_DIR)/$(level).netlist.log; exit 1; };)
	@$(call content_stamp,$@,$(GATE_NETLISTS),)

$(GATE_SIM): $(GATE_DIR)/netlists.sha $(POWER_DIR)/gates/cells.v $(POWER_DIR)/sim/inputs.sha
	@mkdir -p $(@D)
	$(VERILATOR) --cc --exe --build --timing --trace-vcd --trace-underscore -j $(NUM_CORES) --threads 1 -Wno-fatal \
	  -Wno-lint -Wno-style --top-module clu_tb -Mdir $(GATE_DIR)/sim -o power_trace $(GATE_NETLISTS) \
	  $(POWER_DIR)/gates/cells.v $(POWER_BENCH_MODELS) $(POWER_BENCH) $(CURDIR)/scripts/power_trace.cpp \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" > $(GATE_DIR)/sim/build.log 2>&1 \
	  || { tail -20 $(GATE_DIR)/sim/build.log; exit 1; }

# window name, scope in the bench, result name, corner
define gate_power_corner
	$(call layout_env,$(if $(filter clu_top,$(3)),clu_top,clu_channel)) POWER_STAGE=$(POWER_STAGE) POWER_CORNER=$(4) \
	  POWER_SCOPE=$(subst .,/,$(2)) POWER_VCD=$(GATE_DIR)/$(1)/$(3).vcd POWER_WINDOW="$$$$(cat $(GATE_DIR)/$(1)/window.txt)" \
	  POWER_REPORT=$(GATE_CORNER_DIR_$(4))/$(1)/$(3).json POWER_SPEF=$(POWER_SPEF_$(if $(filter clu_top,$(3)),clu_top,clu_channel)) \
	  SUPPLY_VOLTS=$(SUPPLY_VOLTS_$(4)) $(PNR_RUN) scripts/power_gates.tcl > $(GATE_CORNER_DIR_$(4))/$(1)/$(3).log 2>&1 \
	  || { tail -20 $(GATE_CORNER_DIR_$(4))/$(1)/$(3).log; exit 1; }
endef

# window name, scope in the bench, result name
define gate_power_run
	read from to < $(GATE_DIR)/$(1)/window.txt; $(GATE_SIM) +test=$(1) +period_ns=$(CORE_PERIOD_NS) \
	  +trace_file=$(GATE_DIR)/$(1)/$(3).vcd +trace_from_ns=$$$$from +trace_to_ns=$$$$to +trace_scope=$(2) +trace_levels=1 \
	  > $(GATE_DIR)/$(1)/$(3).trace.log 2>&1 || { tail -20 $(GATE_DIR)/$(1)/$(3).trace.log; exit 1; }
	$(foreach corner,$(POWER_CORNERS),$(call gate_power_corner,$(1),$(2),$(3),$(corner))
	)
	@rm -f $(GATE_DIR)/$(1)/$(3).vcd
endef

# The corners are an input of the results, so that a change of POWER_CORNERS runs the windows again.
$(GATE_DIR)/corners.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(sort $(POWER_CORNERS))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each level is dumped on its own (its nets only; cells' pins take their nets' signals), so that no dump holds
# the whole chip.
define gate_power_window
$(GATE_DIR)/$(1)/window.txt: $(GATE_SIM)
	@mkdir -p $$(@D)
	$(GATE_SIM) +test=$(1) +period_ns=$(CORE_PERIOD_NS) > $(GATE_DIR)/$(1)/bench.log 2>&1 \
	  || { tail -20 $(GATE_DIR)/$(1)/bench.log; exit 1; }
	@grep -v '^- ' $(GATE_DIR)/$(1)/bench.log | tail -1 | grep -qx 'BENCH PASS' \
	  || { grep -E 'ERROR|FAIL' $(GATE_DIR)/$(1)/bench.log | head -20; echo "POWER FAIL: test=$(1) does not pass on the netlists"; exit 1; }
	@awk '$$$$1 == "FIGURE" && $$$$2 == "$(2)" { from = $$$$3 } $$$$1 == "FIGURE" && $$$$2 == "$(3)" { to = $$$$3 } \
	  END { if (from == "" || to == "" || to <= from) exit 1; print from, to }' $(GATE_DIR)/$(1)/bench.log > $$@ \
	  || { rm -f $$@; echo "POWER FAIL: test=$(1) prints no window from $(2) to $(3)"; exit 1; }

$(GATE_DIR)/$(1)/done: $(GATE_DIR)/$(1)/window.txt scripts/power_gates.tcl $(GATE_DIR)/corners.txt
	@rm -f $$@ $(GATE_DIR)/$(1)/*.json
	@rm -rf $(GATE_CORNER_DIR_TT)/$(1) $(GATE_CORNER_DIR_FF)/$(1)
	@mkdir -p $(foreach corner,$(POWER_CORNERS),$(GATE_CORNER_DIR_$(corner))/$(1))
	$(call gate_power_run,$(1),clu_tb.dut,clu_top)
	$(foreach instance,$(PARTITIONS),$(call gate_power_run,$(1),clu_tb.dut.$(instance),$(instance))
	)
	@touch $$@
endef

$(eval $(call gate_power_window,workload,workload_start_ns,workload_end_ns))
$(eval $(call gate_power_window,idle,idle_start_ns,idle_end_ns))

idle-power: $(GATE_DIR)/workload/done $(GATE_DIR)/idle/done
	@tclsh scripts/idle_power.tcl $(IDLE_LIMIT_PCT) $(GATE_DIR)/workload $(GATE_DIR)/idle "clu_top $(PARTITIONS)" \
	  > $(POWER_DIR)/idle_power_$(POWER_STAGE).txt; status=$$?; cat $(POWER_DIR)/idle_power_$(POWER_STAGE).txt; exit $$status

# The same check on the results at TT, which exist only where POWER_CORNERS holds TT.
idle-power-tt: $(if $(filter TT,$(POWER_CORNERS)),$(GATE_DIR)/workload/done $(GATE_DIR)/idle/done)
	@$(if $(filter TT,$(POWER_CORNERS)),,echo "IDLE POWER FAIL: POWER_CORNERS ($(POWER_CORNERS)) has no TT"; exit 1)
	@tclsh scripts/idle_power.tcl $(IDLE_LIMIT_PCT) $(GATE_CORNER_DIR_TT)/workload $(GATE_CORNER_DIR_TT)/idle \
	  "clu_top $(PARTITIONS)" > $(POWER_DIR)/idle_power_tt_$(POWER_STAGE).txt; status=$$?; \
	  cat $(POWER_DIR)/idle_power_tt_$(POWER_STAGE).txt; exit $$status

# The bad case keeps the top alone, with the clock of a gated region still counted in its idle window.
idle-power-test:
	! tclsh scripts/idle_power.tcl $(IDLE_LIMIT_PCT) tests/cases/idle_power_bad/workload tests/cases/idle_power_bad/idle clu_top
	! tclsh scripts/idle_power.tcl $(IDLE_LIMIT_PCT) tests/cases/idle_power_bad/workload $(POWER_DIR)/no_such_folder clu_top
	@echo "idle power check refuses both bad inputs"

# STATIC IR DROP
# Bumps on a 40 um array, power and ground alternating, with 20 um pads: the top is fed on its M9 straps under
# each pad, and a partition at the top's vias onto its M5 straps. The partition runs under channel 0's activity
# and the top takes each partition at the highest full-load power of the four.
BUMP_PITCH_UM := 40
BUMP_PAD_UM := 20
SRAM_MW := 4
IR_LIMIT_PCT_clu_top := 2.0
IR_LIMIT_PCT_clu_channel := 1.0
IR_DIR := $(POWER_DIR)/ir/$(POWER_STAGE)

# level, activity prefix, source folder, partition power in mW
define ir_run
	$(call layout_env,$(1)) POWER_STAGE=$(POWER_STAGE) POWER_PREFIX=$(2) POWER_ACTIVITY=$(POWER_DIR)/workload/activity.txt \
	  POWER_REPORT=$(IR_DIR)/$(1).power.json POWER_SPEF=$(POWER_SPEF_$(1)) IR_DIR=$(IR_DIR) \
	  SOURCES_FILE_VDD=$(3)/$(1).VDD.vsrc SOURCES_FILE_VSS=$(3)/$(1).VSS.vsrc SUPPLY_VOLTS=$(SUPPLY_VOLTS) \
	  SRAM_MW=$(SRAM_MW) PARTITION_MW=$(4) IR_LIMIT_PCT=$(IR_LIMIT_PCT_$(1)) \
	  $(PNR_RUN) scripts/ir_estimate.tcl > $(IR_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E '^IR |^clock gate' $(IR_DIR)/$(1).log; \
	  if [ $$status -ne 0 ] && ! grep -q '^IR FAIL' $(IR_DIR)/$(1).log; then tail -20 $(IR_DIR)/$(1).log; fi; exit $$status
endef

partition_mw = $$(tclsh scripts/partition_power.tcl $(POWER_DIR)/workload/$(POWER_STAGE) $(PARTITIONS))

$(IR_DIR)/sources/power_sources.toml: FORCE
	@test -f $(BUILD_DIR)/clu_top/$(POWER_STAGE).odb || { echo "IR FAIL: $(BUILD_DIR)/clu_top/$(POWER_STAGE).odb is missing"; exit 1; }
	@mkdir -p $(@D)
	$(call layout_env,clu_top) POWER_STAGE=$(POWER_STAGE) SOURCES_DIR=$(@D) BUMP_PITCH=$(BUMP_PITCH_UM) BUMP_PAD=$(BUMP_PAD_UM) \
	  SUPPLY_VOLTS=$(SUPPLY_VOLTS) SOURCE_SIZE=1.6 $(PNR_RUN) scripts/power_sources.tcl > $(@D)/sources.log 2>&1 \
	  || { tail -20 $(@D)/sources.log; exit 1; }
	@grep '^bumps' $(@D)/sources.log

ir-estimate: $(IR_DIR)/sources/power_sources.toml $(POWER_DIR)/workload/$(POWER_STAGE)/done
	@status=0; \
	  ( $(call ir_run,clu_channel,u_chan0.,$(IR_DIR)/sources,) ) || status=1; \
	  ( $(call ir_run,clu_top,,$(IR_DIR)/sources,$(partition_mw)) ) || status=1; \
	  exit $$status

# A partition fed at one corner of its grid must fail.
ir-estimate-test: $(POWER_DIR)/workload/activity.txt
	@mkdir -p $(IR_DIR)/test
	! $(call layout_env,clu_channel) POWER_STAGE=$(POWER_STAGE) POWER_PREFIX=u_chan0. \
	  POWER_ACTIVITY=$(POWER_DIR)/workload/activity.txt POWER_REPORT=$(IR_DIR)/test/power.json IR_DIR=$(IR_DIR)/test \
	  SOURCES_FILE_VDD=tests/cases/ir_corner_feed.VDD.vsrc SOURCES_FILE_VSS=tests/cases/ir_corner_feed.VSS.vsrc \
	  SUPPLY_VOLTS=$(SUPPLY_VOLTS) SRAM_MW=$(SRAM_MW) PARTITION_MW= IR_LIMIT_PCT=$(IR_LIMIT_PCT_clu_channel) \
	  $(PNR_RUN) scripts/ir_estimate.tcl > $(IR_DIR)/test/ir.log 2>&1
	@grep -E '^IR ' $(IR_DIR)/test/ir.log
	@grep -q '^IR FAIL' $(IR_DIR)/test/ir.log
	@echo "IR estimate refuses a partition fed at one corner"
