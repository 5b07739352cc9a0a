# RELEASE 1.4 PICTURES
# Both recovered levels by flavour, and each level's removed and resized cells from its recovery report. The
# DEFs and reports are read as they stand and never rebuilt from here, so that drawing can't start a layout run.
.PHONY: ar-pictures ar-vt-pictures ar-change-pictures

AR_BUILD ?= $(CURDIR)/build/ar
AR_PICTURE_DIR := doc/images/ar
AR_PICTURE_NOTE := release 1.4
AR_PICTURE_PYTHON = $(or $(PYTHON_EXE),python3)

ar-pictures: ar-vt-pictures ar-change-pictures

ar-vt-pictures:
	$(MAKE) --no-print-directory vt-pictures VT_PICTURE_CHANNEL_DEF=$(AR_BUILD)/clu_channel/final.def \
	  VT_PICTURE_TOP_DEF=$(AR_BUILD)/clu_top/final.def VT_PICTURE_DIR=$(AR_PICTURE_DIR) \
	  VT_PICTURE_NOTE='$(AR_PICTURE_NOTE)'

ar-change-pictures: $(AR_PICTURE_DIR)/clu_channel_changes.png $(AR_PICTURE_DIR)/clu_top_changes.png

# $(call ar_change_picture,LEVEL,PARTITION_DEF,LEFS,WIDTH,PNG)
ar_change_picture = @mkdir -p $(dir $(5)); \
	$(AR_PICTURE_PYTHON) flow/image_changes.py --def $(AR_BUILD)/$(1)/final.def \
	  --changes $(AR_BUILD)/$(1)/reports/recover_cells.tsv $(if $(2),--partition-def $(2)) \
	  $(foreach lef,$(3),--lef $(lef)) --width $(4) --note '$(AR_PICTURE_NOTE)' --out $(5)

AR_PICTURE_SCRIPTS := flow/image_changes.py flow/image_flavours.py

$(AR_PICTURE_DIR)/clu_channel_changes.png: $(AR_BUILD)/clu_channel/final.def \
  $(AR_BUILD)/clu_channel/reports/recover_cells.tsv $(AR_PICTURE_SCRIPTS)
	$(call ar_change_picture,clu_channel,,$(VT_PICTURE_CELL_LEFS),1200,$@)

$(AR_PICTURE_DIR)/clu_top_changes.png: $(AR_BUILD)/clu_top/final.def $(AR_BUILD)/clu_top/reports/recover_cells.tsv \
  $(AR_BUILD)/clu_channel/final.def $(AR_PICTURE_SCRIPTS)
	$(call ar_change_picture,clu_top,$(AR_BUILD)/clu_channel/final.def,$(VT_PICTURE_CELL_LEFS) $(VT_PICTURE_SRAM_LEFS),2000,$@)
