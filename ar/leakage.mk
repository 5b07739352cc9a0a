# LEAKAGE BESIDE RELEASE 1.3
# Area and power recovery may not raise the whole block's standard-cell leakage above release 1.3's, at SS or at
# TT. The kit's libraries are named by kit_libs, since LEAKAGE_LIBS_SS and _TT may be set after this file is read.
AR_BUILD ?= $(CURDIR)/build/ar
AR_LEAKAGE_DIR ?= $(AR_BUILD)/leakage
AR_LEAKAGE_MAX_INCREASE_PCT := 0
AR_LEAKAGE_LIBS_SS := $(call kit_libs,SS,R L SL)
AR_LEAKAGE_LIBS_TT := $(call kit_libs,TT,R L SL)
AR_LEAKAGE_DEFS = $(call leakage_defs,$(GRADE_BUILD)/clu_top/final.def,$(GRADE_BUILD)/clu_channel/final.def,\
  $(AR_BUILD)/clu_top/final.def,$(AR_BUILD)/clu_channel/final.def)

.PHONY: ar-leakage ar-leakage-test

ar-leakage: $(AR_LEAKAGE_LIBS_SS) $(AR_LEAKAGE_LIBS_TT)
	@mkdir -p $(AR_LEAKAGE_DIR)
	@status=0; \
	  $(call leakage_bound,$(AR_LEAKAGE_DEFS),$(AR_LEAKAGE_LIBS_TT),TT,$(AR_LEAKAGE_MAX_INCREASE_PCT),$(AR_LEAKAGE_DIR)/leakage_tt.txt) \
	    || status=1; \
	  $(call leakage_bound,$(AR_LEAKAGE_DEFS),$(AR_LEAKAGE_LIBS_SS),SS,$(AR_LEAKAGE_MAX_INCREASE_PCT),$(AR_LEAKAGE_DIR)/leakage_ss.txt) \
	    || status=1; \
	  exit $$status

# TESTS
# One SLVT inverter in place of an LVT one raises the leakage, and a recovered DEF that is not there can't be
# read. The unchanged layout passes, so the bound lets the figure stay level.
AR_LEAKAGE_CASES := tests/cases/leakage_bad
AR_LEAKAGE_RISE := $(call leakage_defs,$(AR_LEAKAGE_CASES)/before_top.def,$(AR_LEAKAGE_CASES)/before_block.def,\
  $(AR_LEAKAGE_CASES)/before_top.def,$(AR_LEAKAGE_CASES)/after_block_rise.def)
AR_LEAKAGE_MISSING := $(call leakage_defs,$(AR_LEAKAGE_CASES)/before_top.def,$(AR_LEAKAGE_CASES)/before_block.def,\
  $(AR_LEAKAGE_DIR)/no_such.def,$(AR_LEAKAGE_CASES)/before_block.def)
AR_LEAKAGE_LEVEL := $(call leakage_defs,$(AR_LEAKAGE_CASES)/before_top.def,$(AR_LEAKAGE_CASES)/before_block.def,\
  $(AR_LEAKAGE_CASES)/before_top.def,$(AR_LEAKAGE_CASES)/before_block.def)

ar-leakage-test: $(AR_LEAKAGE_LIBS_SS)
	@mkdir -p $(AR_LEAKAGE_DIR)/test
	! $(call leakage_bound,$(AR_LEAKAGE_RISE),$(AR_LEAKAGE_LIBS_SS),SS,$(AR_LEAKAGE_MAX_INCREASE_PCT),$(AR_LEAKAGE_DIR)/test/rise.txt) \
	  > /dev/null
	grep '^FAIL leakage: whole block .* at SS (limit +0%)' $(AR_LEAKAGE_DIR)/test/rise.txt
	! $(call leakage_bound,$(AR_LEAKAGE_MISSING),$(AR_LEAKAGE_LIBS_SS),SS,$(AR_LEAKAGE_MAX_INCREASE_PCT),$(AR_LEAKAGE_DIR)/test/missing.txt) \
	  > /dev/null
	grep 'no_such.def is missing' $(AR_LEAKAGE_DIR)/test/missing.txt
	$(call leakage_bound,$(AR_LEAKAGE_LEVEL),$(AR_LEAKAGE_LIBS_SS),SS,$(AR_LEAKAGE_MAX_INCREASE_PCT),$(AR_LEAKAGE_DIR)/test/level.txt) \
	  > /dev/null
	grep '^PASS leakage: whole block .* +0.0% at SS (limit +0%)' $(AR_LEAKAGE_DIR)/test/level.txt
	@echo "recovery leakage bound refuses a rise and a missing DEF"
