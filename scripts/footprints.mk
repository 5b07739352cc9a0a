# FOOTPRINT CHECK
# A threshold-voltage swap on a routed database may change a cell's master only to one of the same footprint.
# The caller names the levels in FOOTPRINT_LEVELS and, for each level, its DEF before and after the swap in
# FOOTPRINT_START_<level> and FOOTPRINT_FINAL_<level>. The DEFs are read as they stand and never rebuilt from here.
FOOTPRINT_LEVELS ?=
FOOTPRINT_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
FOOTPRINT_PYTHON ?= python3
FOOTPRINT_CASES := tests/cases/footprint_bad
FOOTPRINT_TEST_DIR := $(BUILD_DIR)/footprints_test

.PHONY: footprint-check footprint-check-test

# $(call footprint_run,START,FINAL,LEFS,REPORT)
footprint_run = mkdir -p $(dir $(4)); \
	$(FOOTPRINT_PYTHON) scripts/check_footprints.py --start $(1) --final $(2) $(foreach lef,$(3),--lef $(lef)) --report $(4)

# $(call footprint_level,LEVEL)
footprint_level = echo "footprints of $(1):"; \
	if [ -z "$(FOOTPRINT_START_$(1))" ] || [ -z "$(FOOTPRINT_FINAL_$(1))" ]; then \
	  echo "FAIL footprints: FOOTPRINT_START_$(1) and FOOTPRINT_FINAL_$(1) must both be set"; exit 1; fi; \
	$(call footprint_run,$(FOOTPRINT_START_$(1)),$(FOOTPRINT_FINAL_$(1)),$(FOOTPRINT_LEFS),$(BUILD_DIR)/$(1)/reports/footprints.txt) \
	  || { grep -E '^FAIL instances|  FAIL ' $(BUILD_DIR)/$(1)/reports/footprints.txt | head -10; exit 1; }

# Every level runs, and the target fails afterwards if any of them failed.
footprint-check: scripts/check_footprints.py
	@test -n "$(strip $(FOOTPRINT_LEVELS))" || { echo "FAIL footprints: FOOTPRINT_LEVELS names no level"; exit 1; }
	@failed=0; \
	$(foreach level,$(FOOTPRINT_LEVELS),( $(call footprint_level,$(level)) ) || failed=$$((failed + 1));) \
	test $$failed -eq 0 || { echo "FOOTPRINT CHECK FAIL: $$failed of $(words $(FOOTPRINT_LEVELS)) levels"; exit 1; }

# The check must refuse a swap to a flavour whose output pin has moved, a final DEF that lost an instance and a
# DEF that is not there.
footprint-check-test: scripts/check_footprints.py
	@rm -rf $(FOOTPRINT_TEST_DIR)
	! ( $(call footprint_run,$(FOOTPRINT_CASES)/start.def,$(FOOTPRINT_CASES)/final.def,$(FOOTPRINT_CASES)/cells.lef,\
	  $(FOOTPRINT_TEST_DIR)/moved_pin.txt) )
	grep -q '^TESTBUF_ASAP7_75t_L -> TESTBUF_ASAP7_75t_R .* FAIL pin OUT shape' $(FOOTPRINT_TEST_DIR)/moved_pin.txt
	grep -q '^FAIL footprints' $(FOOTPRINT_TEST_DIR)/moved_pin.txt
	! ( $(call footprint_run,$(FOOTPRINT_CASES)/start.def,$(FOOTPRINT_CASES)/final_missing.def,$(FOOTPRINT_CASES)/cells.lef,\
	  $(FOOTPRINT_TEST_DIR)/missing.txt) )
	grep -q '^FAIL instances of the start DEF missing from the final DEF: 1 (u_buf_1)' $(FOOTPRINT_TEST_DIR)/missing.txt
	grep -q '^FAIL footprints' $(FOOTPRINT_TEST_DIR)/missing.txt
	! ( $(call footprint_run,$(FOOTPRINT_CASES)/start.def,$(FOOTPRINT_TEST_DIR)/no_such.def,$(FOOTPRINT_CASES)/cells.lef,\
	  $(FOOTPRINT_TEST_DIR)/no_file.txt) )
	grep -q '^FAIL footprints: .*no_such.def does not exist' $(FOOTPRINT_TEST_DIR)/no_file.txt
	@echo "footprint check refuses all three bad inputs"
