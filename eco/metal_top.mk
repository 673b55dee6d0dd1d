# METAL-ONLY ECO OF THE TOP
# The saturation mask and the AXI4-Lite reset timing on release 1.5's routed top, in the metal and
# via layers alone: the new gates and the mask's register are spare cells of release 1.5, and only
# the nets that the change connects are routed again. The tile is release 1.5's. Tool commands come
# from tools/tools.mk.

METAL_DIR := $(BUILD)/metal_eco
METAL_TOP_DIR := $(METAL_DIR)/essence_bf
METAL_CHANGES := flow/eco/saturation_mask.tsv flow/eco/axi_reset.tsv
METAL_CHANGE := $(METAL_DIR)/change.tsv
METAL_ECO_LAYERS ?= M2-M5

.PHONY: metal-eco-start metal-eco-synth-top metal-eco-top metal-eco-final-top signoff-metal-eco-top \
  check-flow-metal-eco-top metal-eco

# START
# Release 1.5's final top as make rebuilds it. Its DEF, netlist and GDS must equal the release build's
# to the byte: eco/metal_start.sha256 holds their hashes.
METAL_START_FILES = $(ECO_TOP_DIR)/final/essence_bf.def $(ECO_TOP_DIR)/final/essence_bf.v $(ECO_TOP_DIR)/final/essence_bf.gds

metal-eco-start: $(METAL_DIR)/start.checked

$(METAL_DIR)/start.checked: eco/metal_start.sha256 $(METAL_START_FILES)
	mkdir -p $(@D)
	cd $(BUILD) && sha256sum --check --strict $(abspath eco/metal_start.sha256) > $(abspath $(@D))/start.log 2>&1 \
	  || (cat $(abspath $(@D))/start.log; echo "metal eco: the rebuilt design is not release 1.5"; exit 1)
	cat $(@D)/start.log
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The released top's synthesis on the mask's sources; it is the metal-only ECO's files.synth.
METAL_SYNTH_RTL = $(addprefix $(METAL_DIR)/src/,$(RTL_FILES))

metal-eco-synth-top: $(METAL_TOP_DIR)/synth/essence_bf.v

$(METAL_TOP_DIR)/synth/essence_bf.v: $(METAL_ECO_SOURCES_STAMP) constraints/essence_bf.func.sdc constraints/essence_bf.common.sdc \
    tools/synth.tcl flow/common/cells.tcl $(TOP_TILE_LIB) $(LIB_STAMP)
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=essence_bf SYNTH_OUT=$(@D) SYNTH_RTL="$(METAL_SYNTH_RTL)" SYNTH_SDC=constraints/essence_bf.func.sdc \
	SYNTH_BLACKBOX=bf_tile SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/counts.rpt

# The stage reads one table, the mask's rows and then the reset's.
$(METAL_CHANGE): $(METAL_CHANGES)
	mkdir -p $(@D)
	cat $^ > $@

# STAGE
# The change's nets are routed in a session of their own, in which every other wire is held as
# special wiring, and their wiring is spliced into release 1.5's DEF. The spliced DEF becomes the
# database that the released final stage reads.
metal-eco-top: $(METAL_TOP_DIR)/eco/essence_bf.odb

$(METAL_TOP_DIR)/eco/change.def: $(METAL_DIR)/start.checked $(METAL_CHANGE) flow/eco/metal_top.tcl $(ECO_TOP_TILE_LEF) \
    $(ECO_TILE_DIR)/views/bf_tile.ss.lib $(ECO_TILE_DIR)/views/bf_tile.ff.lib
	rm -rf $(@D) && mkdir -p $(@D)
	IN_DEF=$(ECO_TOP_DIR)/final/essence_bf.def OUT=$(@D) CHANGE=$(METAL_CHANGE) METAL_ECO_LAYERS=$(METAL_ECO_LAYERS) \
	  $(ECO_TOP_MACROS) $(PNR) -log $(@D)/change.log flow/eco/metal_top.tcl > /dev/null
	cat $(@D)/nets.rpt
	test ! -s $(@D)/drc_change.rpt || (echo "metal eco: the change's routes leave router violations"; head -20 $(@D)/drc_change.rpt; exit 1)

$(METAL_TOP_DIR)/eco/essence_bf.def: $(METAL_TOP_DIR)/eco/change.def flow/eco/metal_splice.py
	$(PYTHON) flow/eco/metal_splice.py --released $(ECO_TOP_DIR)/final/essence_bf.def --change $< \
	  --nets $(@D)/nets.rpt --out $@

$(METAL_TOP_DIR)/eco/essence_bf.odb: $(METAL_TOP_DIR)/eco/essence_bf.def flow/eco/metal_load.tcl
	IN_DEF=$< OUT=$(@D) $(ECO_TOP_MACROS) $(PNR) -log $(@D)/load.log flow/eco/metal_load.tcl > /dev/null

# FINAL
# The released final stage and GDS streaming. Every row is already filled, so the stage adds no cell.
metal-eco-final-top: $(METAL_TOP_DIR)/final/essence_bf.gds $(METAL_TOP_DIR)/final/essence_bf.v

$(METAL_TOP_DIR)/final/essence_bf.def: $(METAL_TOP_DIR)/eco/essence_bf.odb flow/top/final.tcl $(TOP_SDC) $(TOP_LATE_COMMON)
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$< OUT=$(@D) $(ECO_TOP_MACROS) $(PNR) -log $(@D)/final.log flow/top/final.tcl > /dev/null
	cat $(@D)/clock_levels.rpt $(@D)/summary.rpt

$(METAL_TOP_DIR)/final/essence_bf.v: $(METAL_TOP_DIR)/final/essence_bf.def

$(METAL_TOP_DIR)/final/essence_bf.gds: $(METAL_TOP_DIR)/final/essence_bf.def $(ECO_TILE_DIR)/final/bf_tile.gds flow/common/stream_gds.py flow/top/black_box_gds.py
	$(GDS_PYTHON) flow/common/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TILE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(ECO_TOP_TILE_LEF)) \
	  $(addprefix --gds ,$(TILE_CELL_GDS) $(ECO_TILE_DIR)/final/bf_tile.gds) --black-box fakeram_256x128 --out $(@D)/streamed.gds > $(@D)/gds.log 2>&1 \
	  || (cat $(@D)/gds.log; exit 1)
	$(GDS_PYTHON) flow/top/black_box_gds.py --gds $(@D)/streamed.gds --cell fakeram_256x128 --out $@ >> $(@D)/gds.log 2>&1 \
	  || (cat $(@D)/gds.log; rm -f $@; exit 1)
	rm -f $(@D)/streamed.gds
	tail -2 $(@D)/gds.log

metal-eco: metal-eco-final-top

# SIGN-OFF
signoff-metal-eco-top: $(METAL_TOP_DIR)/final/essence_bf.gds $(METAL_TOP_DIR)/final/essence_bf.v $(METAL_TOP_DIR)/synth/essence_bf.v \
    $(foreach corner,ss ff tt,$(ECO_TILE_DIR)/views/bf_tile.$(corner).lib) $(METAL_ECO_SOURCES_STAMP)
	signoff run signoff/essence_bf_metal_eco.toml --out $(BUILD)/signoff/essence_bf_metal_eco -j $(THREADS)

# FLOW RESULTS
# The global route is the change's own, over the held wiring.
check-flow-metal-eco-top: $(METAL_TOP_DIR)/final/essence_bf.def
	python3 scripts/check_flow.py --level essence_bf_metal_eco --summary $(METAL_TOP_DIR)/final/summary.rpt \
	  --drc $(METAL_TOP_DIR)/final/drc.rpt --congestion $(METAL_TOP_DIR)/eco/congestion_change.rpt

# PICTURES
# The west column around each change, with the used spare cells and the change's wires drawn on it:
# the mask by spare group 01, the AXI4-Lite reset by group 00 and the slave in the south-west corner.
METAL_PICTURE := doc/images/essence_bf_metal_eco.png
METAL_PICTURE_AREA := 0 42 6 72
METAL_AXI_PICTURE := doc/images/essence_bf_metal_eco_axi.png
METAL_AXI_PICTURE_AREA := 0 0 6 18
METAL_PICTURE_RESOLUTION := 0.01

.PHONY: picture-metal-eco-top
picture-metal-eco-top: $(METAL_PICTURE) $(METAL_AXI_PICTURE)

# $(1) picture, $(2) area in um
define metal_picture
	mkdir -p $(dir $(1))
	IMAGE_DEF=$< IMAGE=$(METAL_TOP_DIR)/final/$(basename $(notdir $(1)))_full.png IMAGE_AREA="$(2)" \
	IMAGE_RESOLUTION=$(METAL_PICTURE_RESOLUTION) TILE_LEF=$(ECO_TOP_TILE_LEF) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/eco/metal_image.tcl > $(METAL_TOP_DIR)/final/image.log 2>&1
	$(PYTHON) flow/eco/metal_picture_marks.py --def $< --nets $(METAL_TOP_DIR)/eco/nets.rpt --change $(METAL_CHANGE) \
	  $(addprefix --lef ,$(TILE_LEFS)) --image $(METAL_TOP_DIR)/final/$(basename $(notdir $(1)))_full.png \
	  --area "$(2)" --um-per-pixel $(METAL_PICTURE_RESOLUTION) --width 360 --convert $(IMAGEMAGICK) --out $(1)
endef

$(METAL_PICTURE): $(METAL_TOP_DIR)/final/essence_bf.def flow/eco/metal_image.tcl flow/eco/metal_picture_marks.py
	$(call metal_picture,$@,$(METAL_PICTURE_AREA))

$(METAL_AXI_PICTURE): $(METAL_TOP_DIR)/final/essence_bf.def flow/eco/metal_image.tcl flow/eco/metal_picture_marks.py
	$(call metal_picture,$@,$(METAL_AXI_PICTURE_AREA))
