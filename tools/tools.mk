# TOOLS
SYNTH   = gatesyn
PNR     = laypnr
SIM     = poppy
EQCHECK = eqcheck

NUM_CORES ?= 4

# PLACE AND ROUTE
# PNR_RUN runs one layout script; VIEW_RUN runs one script in the viewer that draws the pictures.
PNR_FLAGS = -exit -no_init -no_splash -threads $(NUM_CORES)
PNR_RUN = $(PNR) $(PNR_FLAGS)
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(NUM_CORES)
# EXTRACT_RUN extracts the hand-off's parasitics; see README.rst, Hand-off parasitics.
EXTRACT_RUN = openroad -exit -no_init -no_splash -threads $(NUM_CORES)
# LAYOUT_HOOKS holds the few options and checks that the flow's scripts reach through procs.
LAYOUT_HOOKS = $(CURDIR)/tools/layout_hooks.tcl
export LAYOUT_HOOKS
# GRADE_HOOKS holds the repair settings that only the 1.25 GHz grade's scripts read.
GRADE_HOOKS = $(CURDIR)/tools/grade_hooks.tcl
export GRADE_HOOKS

# SYNTHESIS
# $(call synthesize,LEVEL,FOLDER) reads LEVEL_RTL, LEVEL_SDC_FUNC, LEVEL_BLACKBOXES, LEVEL_PARAMETERS and
# LEVEL_MACRO_LIBS from the Makefile.
synthesize = mkdir -p $(2) && \
	SYNTH_RTL='$($(1)_RTL)' SYNTH_SDC='$($(1)_SDC_FUNC)' SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' \
	SYNTH_PARAMETERS='$($(1)_PARAMETERS)' SYNTH_MACRO_LIBS='$($(1)_MACRO_LIBS)' \
	$(SYNTH) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 \
	|| { grep -E '^(ERROR|Warning: \[SDC)' $(2)/synth.log | head -40; tail -3 $(2)/synth.log; exit 1; }

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its own folder, so each job runs in the real folder
# of EQ_DIR/NAME with its inputs copied one level below, in in/.
# $(call equivalence,LEVEL,NETLIST,NAME,TEMPLATE,CLOCKS,REMOVED_OUTPUTS,HINTS,CELL_LIBS)
empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

equivalence = set -e; \
	folder=$$(realpath -m $(EQ_DIR))/$(3); rm -rf $$folder; mkdir -p $$folder/in; \
	$(SYNTH) ref --top $(1) $(foreach lib,$(8) $($(1)_MACRO_LIBS),--lib $(lib)) \
	    $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) $(foreach p,$($(1)_PARAMETERS),-G $(p)) \
	    $(foreach port,$(6),--remove-port $(port)) --threads $(NUM_CORES) \
	    --findings $$folder/in/findings.txt -o $$folder/in/reference.v $($(1)_RTL) > $$folder/reference.log 2>&1 \
	    || { tail -20 $$folder/reference.log; exit 1; }; \
	tclsh tools/drop_outputs.tcl $(2) $$folder/in/netlist.v $(1) $(6); \
	cp -r $(7) $$folder/in/stages; \
	cp $(8) $($(1)_MACRO_LIBS) $$folder/in/; \
	sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(call quoted_list,$(5))|" -e 's|@THREADS@|$(NUM_CORES)|' \
	    -e "s|@LIBS@|$(call quoted_list,$(addprefix in/,$(notdir $(8) $($(1)_MACRO_LIBS))))|" \
	    $(4) > $$folder/job.yaml; \
	cd $$folder; \
	start=$$(date +%s); status=0; $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	echo "$$(( $$(date +%s) - start )) s wall, exit $$status" > time.txt; \
	tail -5 eqcheck.out; cat time.txt; exit $$status

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(NUM_CORES) $(4)
