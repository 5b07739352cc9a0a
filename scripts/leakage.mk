# LEAKAGE BY FLAVOUR
# The includer names the final DEFs of both levels before and after the threshold swap, and the Liberty files
# of every flavour at the slow and the typical corner, before this file is read, because the libraries are
# prerequisites. Only the slow corner is held to the limit. Later releases call the same script as a report,
# with no verdict, or with a bound on any rise.
LEAKAGE_DIR := $(BUILD_DIR)/leakage
LEAKAGE_LIMIT_PCT := 40
LEAKAGE_INPUTS := LEAKAGE_BEFORE_TOP LEAKAGE_BEFORE_BLOCK LEAKAGE_AFTER_TOP LEAKAGE_AFTER_BLOCK LEAKAGE_LIBS_SS \
  LEAKAGE_LIBS_TT
LEAKAGE_CASES := tests/cases/leakage_bad

.PHONY: leakage-check leakage-check-test

# $(call leakage_defs,BEFORE_TOP,BEFORE_BLOCK,AFTER_TOP,AFTER_BLOCK)
leakage_defs = --before-top $(1) --before-block $(2) --after-top $(3) --after-block $(4)
leakage_command = python3 scripts/leakage_by_flavour.py $(1) $(addprefix --lib ,$(2)) --corner $(3)
# $(call leakage_run,DEFS,LIBS,CORNER,MIN_REDUCTION_PCT,REPORT)
leakage_run = $(call leakage_command,$(1),$(2),$(3)) --min-reduction-pct $(4) --report $(5)
# $(call leakage_report,DEFS,LIBS,CORNER,REPORT)
leakage_report = $(call leakage_command,$(1),$(2),$(3)) --report-only --report $(4)
# $(call leakage_bound,DEFS,LIBS,CORNER,MAX_INCREASE_PCT,REPORT)
leakage_bound = $(call leakage_command,$(1),$(2),$(3)) --max-increase-pct $(4) --report $(5)

LEAKAGE_DEFS = $(call leakage_defs,$(LEAKAGE_BEFORE_TOP),$(LEAKAGE_BEFORE_BLOCK),$(LEAKAGE_AFTER_TOP),$(LEAKAGE_AFTER_BLOCK))

leakage-check: $(LEAKAGE_LIBS_SS) $(LEAKAGE_LIBS_TT)
	@$(foreach name,$(LEAKAGE_INPUTS),test -n "$($(name))" || { echo "LEAKAGE FAIL: $(name) is not set"; exit 1; };)
	@mkdir -p $(LEAKAGE_DIR)
	@status=0; \
	  $(call leakage_run,$(LEAKAGE_DEFS),$(LEAKAGE_LIBS_TT),TT,0,$(LEAKAGE_DIR)/leakage_tt.txt) || status=1; \
	  $(call leakage_run,$(LEAKAGE_DEFS),$(LEAKAGE_LIBS_SS),SS,$(LEAKAGE_LIMIT_PCT),$(LEAKAGE_DIR)/leakage_ss.txt) || status=1; \
	  exit $$status

# A swap of two small cells saves too little, a kit flop whose Liberty is not among the corner's files has no
# leakage, and a missing DEF can't be read. A report with no verdict still fails on the last two and on a DEF
# cut off inside its components.
LEAKAGE_SMALL_SAVING := $(call leakage_defs,$(LEAKAGE_CASES)/before_top.def,$(LEAKAGE_CASES)/before_block.def,\
  $(LEAKAGE_CASES)/after_top.def,$(LEAKAGE_CASES)/after_block_small_saving.def)
LEAKAGE_NO_LIBERTY := $(call leakage_defs,$(LEAKAGE_CASES)/before_top.def,$(LEAKAGE_CASES)/before_block.def,\
  $(LEAKAGE_CASES)/after_top.def,$(LEAKAGE_CASES)/after_block_no_liberty.def)
LEAKAGE_MISSING := $(call leakage_defs,$(LEAKAGE_CASES)/before_top.def,$(LEAKAGE_CASES)/before_block.def,\
  $(LEAKAGE_DIR)/no_such.def,$(LEAKAGE_CASES)/after_block_small_saving.def)
LEAKAGE_TRUNCATED := $(call leakage_defs,$(LEAKAGE_CASES)/before_top.def,$(LEAKAGE_CASES)/before_block.def,\
  $(LEAKAGE_CASES)/after_top.def,$(LEAKAGE_CASES)/after_block_truncated.def)

leakage-check-test: $(LEAKAGE_LIBS_SS)
	@mkdir -p $(LEAKAGE_DIR)/test
	! $(call leakage_run,$(LEAKAGE_SMALL_SAVING),$(LEAKAGE_LIBS_SS),SS,$(LEAKAGE_LIMIT_PCT),$(LEAKAGE_DIR)/test/small_saving.txt) \
	  > /dev/null
	grep '^FAIL leakage: whole block' $(LEAKAGE_DIR)/test/small_saving.txt
	! $(call leakage_run,$(LEAKAGE_NO_LIBERTY),$(LEAKAGE_LIBS_SS),SS,$(LEAKAGE_LIMIT_PCT),$(LEAKAGE_DIR)/test/no_liberty.txt) \
	  > /dev/null
	grep 'DFFHQNV2Xx1_ASAP7_75t_R is a standard cell with no Liberty leakage' $(LEAKAGE_DIR)/test/no_liberty.txt
	! $(call leakage_run,$(LEAKAGE_MISSING),$(LEAKAGE_LIBS_SS),SS,$(LEAKAGE_LIMIT_PCT),$(LEAKAGE_DIR)/test/missing.txt) > /dev/null
	grep 'no_such.def is missing' $(LEAKAGE_DIR)/test/missing.txt
	! $(call leakage_report,$(LEAKAGE_NO_LIBERTY),$(LEAKAGE_LIBS_SS),SS,$(LEAKAGE_DIR)/test/report_no_liberty.txt) > /dev/null
	grep 'DFFHQNV2Xx1_ASAP7_75t_R is a standard cell with no Liberty leakage' $(LEAKAGE_DIR)/test/report_no_liberty.txt
	! $(call leakage_report,$(LEAKAGE_MISSING),$(LEAKAGE_LIBS_SS),SS,$(LEAKAGE_DIR)/test/report_missing.txt) > /dev/null
	grep 'no_such.def is missing' $(LEAKAGE_DIR)/test/report_missing.txt
	! $(call leakage_report,$(LEAKAGE_TRUNCATED),$(LEAKAGE_LIBS_SS),SS,$(LEAKAGE_DIR)/test/report_truncated.txt) > /dev/null
	grep 'after_block_truncated.def: COMPONENTS section does not end cleanly' $(LEAKAGE_DIR)/test/report_truncated.txt
	@echo "leakage check refuses all three bad inputs, and the report the three it can't read"
