# THRESHOLD FLAVOUR PICTURES
# Each level's standard cells coloured by flavour, drawn from its routed DEF and the kit's cell LEFs. The top's
# picture places the partition's cells at each of its instances. The DEFs are read as they stand and never rebuilt
# from here.
VT_PICTURE_CHANNEL_DEF ?= build/lp/clu_channel/final.def
VT_PICTURE_TOP_DEF ?= build/lp/clu_top/final.def
VT_PICTURE_DIR ?= doc/images
VT_PICTURE_NOTE ?=
VT_PICTURE_PYTHON = $(or $(PYTHON_EXE),python3)
VT_PICTURE_LEF_DIR ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)/lef
VT_PICTURE_CELL_LEFS := $(foreach flavour,R L SL,$(VT_PICTURE_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
VT_PICTURE_SRAM_LEFS := $(VT_PICTURE_LEF_DIR)/fakeram_256x128.lef $(VT_PICTURE_LEF_DIR)/fakeram7_256x32.lef

# $(call vt_picture,DEF,PARTITION_DEF,LEFS,WIDTH,PNG)
vt_picture = @mkdir -p $(dir $(5)); \
	$(VT_PICTURE_PYTHON) flow/image_flavours.py --def $(1) $(if $(2),--partition-def $(2)) \
	  $(foreach lef,$(3),--lef $(lef)) --width $(4) $(if $(VT_PICTURE_NOTE),--note '$(VT_PICTURE_NOTE)') --out $(5)

.PHONY: vt-pictures
vt-pictures: $(VT_PICTURE_DIR)/clu_channel_vt.png $(VT_PICTURE_DIR)/clu_top_vt.png

$(VT_PICTURE_DIR)/clu_channel_vt.png: $(VT_PICTURE_CHANNEL_DEF) flow/image_flavours.py
	$(call vt_picture,$<,,$(VT_PICTURE_CELL_LEFS),1200,$@)

$(VT_PICTURE_DIR)/clu_top_vt.png: $(VT_PICTURE_TOP_DEF) $(VT_PICTURE_CHANNEL_DEF) flow/image_flavours.py
	$(call vt_picture,$<,$(word 2,$^),$(VT_PICTURE_CELL_LEFS) $(VT_PICTURE_SRAM_LEFS),2000,$@)
