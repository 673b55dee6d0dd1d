# ECO OF THE TOP
# The saturation status change on release 1.4's routed top: the patched RTL's synthesis, the
# patch netlist on the released nets, the ECO stage, the final stage and GDS of the released flow,
# and the sign-off of both ECO levels. Tool commands come from tools/tools.mk.

ECO_DIR := $(BUILD)/eco
ECO_TILE_DIR := $(ECO_DIR)/bf_tile
ECO_TOP_DIR := $(ECO_DIR)/essence_bf
ECO_TOP_TILE_LEF := $(ECO_TOP_DIR)/views/bf_tile.lef
ECO_SOURCES_STAMP := $(ECO_DIR)/src/tests/cases/workload_meta.txt
ECO_TOP_MACROS = TILE_LEF=$(ECO_TOP_TILE_LEF) TILE_LIB=$(ECO_TILE_DIR)/views/bf_tile.ss.lib \
  TILE_LIB_FF=$(ECO_TILE_DIR)/views/bf_tile.ff.lib

.PHONY: eco-start eco-synth-top eco-patch-top eco-top eco-final-top signoff-eco-tile signoff-eco-top eco \
  signoff-function-eco-tile signoff-function-eco-top check-flow-eco-tile check-flow-eco-top picture-eco-top

# START
# The ECO starts from the released design as make builds it. Its final databases must be release
# 1.4's to the byte: the hashes in eco/start.sha256 were taken from the release build.
ECO_START_FILES = $(TILE_DIR)/final/bf_tile.def $(TILE_DIR)/final/bf_tile.v $(TILE_DIR)/final/bf_tile.gds \
  $(TOP_DIR)/final/essence_bf.def $(TOP_DIR)/final/essence_bf.v $(TOP_DIR)/final/essence_bf.gds

eco-start: $(ECO_DIR)/start.checked

$(ECO_DIR)/start.checked: eco/start.sha256 $(ECO_START_FILES)
	mkdir -p $(@D)
	cd $(BUILD) && sha256sum --check --strict $(abspath eco/start.sha256) > $(abspath $(@D))/start.log 2>&1 \
	  || (cat $(abspath $(@D))/start.log; echo "eco: the rebuilt design is not release 1.4"; exit 1)
	cat $(@D)/start.log
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The same synthesis as the released top's, on the patched sources; it is the ECO's files.synth.
ECO_SYNTH_RTL = $(addprefix $(ECO_DIR)/src/,$(RTL_FILES))

eco-synth-top: $(ECO_TOP_DIR)/synth/essence_bf.v

$(ECO_TOP_DIR)/synth/essence_bf.v: $(ECO_SOURCES_STAMP) constraints/essence_bf.func.sdc constraints/essence_bf.common.sdc \
    tools/synth.tcl flow/common/cells.tcl $(TOP_TILE_LIB) $(LIB_STAMP)
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=essence_bf SYNTH_OUT=$(@D) SYNTH_RTL="$(ECO_SYNTH_RTL)" SYNTH_SDC=constraints/essence_bf.func.sdc \
	SYNTH_BLACKBOX=bf_tile SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/counts.rpt

# PATCH NETLIST
# The new registers' logic, on the released nets that carry the clamp decisions, synthesized as the
# flow synthesizes, and turned into a list of cells and connections for the layout.
ECO_PATCH_DIR := $(ECO_TOP_DIR)/patch

eco-patch-top: $(ECO_PATCH_DIR)/cells.tsv

$(ECO_PATCH_DIR)/saturation_patch.sv: $(ECO_DIR)/start.checked flow/eco/saturation_patch.py $(LIB_STAMP)
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON) flow/eco/saturation_patch.py patch --netlist $(TOP_DIR)/final/essence_bf.v --lib-dir $(LIB_DIR) \
	  --lef-dir $(PLATFORM_DIR)/lef --out $@ --map $(@D)/ports.json > $(@D)/taps.rpt || (cat $(@D)/taps.rpt; rm -f $@; exit 1)
	cat $(@D)/taps.rpt

$(ECO_PATCH_DIR)/synth/saturation_patch.v: $(ECO_PATCH_DIR)/saturation_patch.sv flow/eco/saturation_patch.sdc tools/synth.tcl \
    flow/common/cells.tcl $(LIB_STAMP)
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=saturation_patch SYNTH_OUT=$(@D) SYNTH_RTL=$< SYNTH_SDC=flow/eco/saturation_patch.sdc \
	SYNTH_BLACKBOX= SYNTH_MACRO_LIBS= SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/counts.rpt

$(ECO_PATCH_DIR)/cells.tsv: $(ECO_PATCH_DIR)/synth/saturation_patch.v $(ECO_TOP_DIR)/synth/essence_bf.v flow/eco/saturation_patch.py
	$(PYTHON) flow/eco/saturation_patch.py cells --patch $< --map $(ECO_PATCH_DIR)/ports.json \
	  --synth $(ECO_TOP_DIR)/synth/essence_bf.v --out $@

# TILE ABSTRACT
# The top reads the ECO tile through the same clipped copy of its abstract as the released top. The
# spare cells change nothing at the tile's edge, so the abstract must equal the released one.
$(ECO_TOP_TILE_LEF): $(ECO_TILE_DIR)/views/bf_tile.lef $(ECO_TILE_DIR)/final/bf_tile.gds flow/top/tile_abstract.py $(TOP_TILE_LEF)
	mkdir -p $(@D)
	$(or $(PYTHON_EXE),python3) flow/top/tile_abstract.py --lef $< --gds $(ECO_TILE_DIR)/final/bf_tile.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --cell bf_tile --out $@
	cmp $@ $(TOP_TILE_LEF) || (echo "eco: the ECO tile's abstract differs from the released one"; rm -f $@; exit 1)

# ECO STAGE
eco-top: $(ECO_TOP_DIR)/eco/essence_bf.def

$(ECO_TOP_DIR)/eco/essence_bf.def: $(ECO_PATCH_DIR)/cells.tsv flow/eco/top.tcl flow/eco/spares.tcl $(ECO_TOP_TILE_LEF) \
    $(ECO_TILE_DIR)/views/bf_tile.ss.lib $(ECO_TILE_DIR)/views/bf_tile.ff.lib $(TOP_SDC) $(TOP_LATE_COMMON)
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$(TOP_DIR)/final/essence_bf.odb OUT=$(@D) PATCH_CELLS=$< $(ECO_TOP_MACROS) \
	  $(PNR) -log $(@D)/eco.log flow/eco/top.tcl > /dev/null
	cat $(@D)/before/summary.rpt $(@D)/summary.rpt

# FINAL
# The released final stage and GDS streaming, on the ECO's database.
eco-final-top: $(ECO_TOP_DIR)/final/essence_bf.gds $(ECO_TOP_DIR)/final/essence_bf.v

$(ECO_TOP_DIR)/final/essence_bf.def: $(ECO_TOP_DIR)/eco/essence_bf.def flow/top/final.tcl $(TOP_SDC) $(TOP_LATE_COMMON)
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$(ECO_TOP_DIR)/eco/essence_bf.odb OUT=$(@D) $(ECO_TOP_MACROS) $(PNR) -log $(@D)/final.log flow/top/final.tcl > /dev/null
	cat $(@D)/clock_levels.rpt $(@D)/summary.rpt

$(ECO_TOP_DIR)/final/essence_bf.v: $(ECO_TOP_DIR)/final/essence_bf.def

$(ECO_TOP_DIR)/final/essence_bf.gds: $(ECO_TOP_DIR)/final/essence_bf.def $(ECO_TILE_DIR)/final/bf_tile.gds flow/common/stream_gds.py flow/top/black_box_gds.py
	$(GDS_PYTHON) flow/common/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TILE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(ECO_TOP_TILE_LEF)) \
	  $(addprefix --gds ,$(TILE_CELL_GDS) $(ECO_TILE_DIR)/final/bf_tile.gds) --black-box fakeram_256x128 --out $(@D)/streamed.gds > $(@D)/gds.log 2>&1 \
	  || (cat $(@D)/gds.log; exit 1)
	$(GDS_PYTHON) flow/top/black_box_gds.py --gds $(@D)/streamed.gds --cell fakeram_256x128 --out $@ >> $(@D)/gds.log 2>&1 \
	  || (cat $(@D)/gds.log; rm -f $@; exit 1)
	rm -f $(@D)/streamed.gds
	tail -2 $(@D)/gds.log

# SIGN-OFF OF THE ECO LEVELS
signoff-eco-tile: $(ECO_TILE_DIR)/final/bf_tile.gds $(ECO_TILE_DIR)/final/bf_tile.v $(ECO_SOURCES_STAMP)
	signoff run signoff/bf_tile_eco.toml --out $(BUILD)/signoff/bf_tile_eco -j $(THREADS)

signoff-eco-top: $(ECO_TOP_DIR)/final/essence_bf.gds $(ECO_TOP_DIR)/final/essence_bf.v $(ECO_TOP_DIR)/synth/essence_bf.v \
    $(foreach corner,ss ff tt,$(ECO_TILE_DIR)/views/bf_tile.$(corner).lib) $(ECO_SOURCES_STAMP)
	signoff run signoff/essence_bf_eco.toml --out $(BUILD)/signoff/essence_bf_eco -j $(THREADS)

eco: eco-final-top

# SIGN-OFF OF FUNCTION OF THE ECO LEVELS
signoff-function-eco-tile: $(ECO_SOURCES_STAMP)
	signoff run signoff/bf_tile_eco.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out $(BUILD)/signoff/function_bf_tile_eco

signoff-function-eco-top: $(ECO_SOURCES_STAMP)
	signoff run signoff/essence_bf_eco.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out $(BUILD)/signoff/function_essence_bf_eco

# FLOW RESULTS OF THE ECO LEVELS
# As for the released levels; the top's global route is the ECO stage's last incremental one.
check-flow-eco-tile: $(ECO_TILE_DIR)/final/bf_tile.def
	python3 scripts/check_flow.py --level bf_tile_eco --summary $(ECO_TILE_DIR)/final/summary.rpt \
	  --drc $(ECO_TILE_DIR)/final/drc.rpt

check-flow-eco-top: $(ECO_TOP_DIR)/final/essence_bf.def
	python3 scripts/check_flow.py --level essence_bf_eco --summary $(ECO_TOP_DIR)/final/summary.rpt \
	  --drc $(ECO_TOP_DIR)/final/drc.rpt --congestion $(ECO_TOP_DIR)/eco/congestion_repair.rpt

# PICTURE
# The ECO top's cells, with the change's cells and the spare groups highlighted, drawn from the
# final DEF as the released pictures are.
ECO_PICTURE := doc/images/essence_bf_eco.png

picture-eco-top: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_TOP_DIR)/final/essence_bf.def flow/eco/image.tcl flow/eco/picture_marks.py
	mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE=$(ECO_TOP_DIR)/final/essence_bf_eco_full.png TILE_LEF=$(ECO_TOP_TILE_LEF) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/eco/image.tcl > $(ECO_TOP_DIR)/final/image.log 2>&1
	$(PYTHON) flow/eco/picture_marks.py --def $< --image $(ECO_TOP_DIR)/final/essence_bf_eco_full.png \
	  --width $(TOP_PICTURE_WIDTH) --convert $(IMAGEMAGICK) --out $@
