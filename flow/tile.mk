# TILE FLOW
# Synthesis of both levels, and the tile's layout from floorplan to GDS, with its views, its
# pictures, its equivalence proof and its sign-off.
# Tool commands come from tools/tools.mk; the pictures are drawn by OpenROAD and reduced by ImageMagick.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_DIR ?= rtl
RTL_FILES ?= $(wildcard $(RTL_DIR)/*.sv)
LIB_DIR := $(BUILD)/lib
LIB_STAMP := $(LIB_DIR)/.unpacked
TILE_DIR := $(BUILD)/bf_tile
TOP_DIR := $(BUILD)/essence_bf
TILE_CORNERS := ss ff tt

export PLATFORM_DIR LIB_DIR THREADS

.PHONY: libs synth-tile synth-top floorplan-tile place-tile cts-tile route-tile eco-tile final-tile views-tile signoff-tile \
  picture-tile picture-routed-tile

# LIBRARIES
# The kit's Liberty files are unpacked into the build folder at run time.
libs: $(LIB_STAMP)

$(LIB_STAMP):
	mkdir -p $(LIB_DIR)
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) gunzip -c $$file > $(LIB_DIR)/$$name ;; *) cp $$file $(LIB_DIR)/$$name ;; esac; \
	done
	touch $@

# SYNTHESIS
synth-tile: $(TILE_DIR)/synth/bf_tile.v

$(TILE_DIR)/synth/bf_tile.v: $(RTL_FILES) constraints/bf_tile.func.sdc constraints/bf_tile.common.sdc tools/synth.tcl flow/common/cells.tcl $(LIB_STAMP)
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=bf_tile SYNTH_OUT=$(@D) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=constraints/bf_tile.func.sdc \
	SYNTH_BLACKBOX= SYNTH_MACRO_LIBS= SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/counts.rpt

# The top is synthesized with every tile as a black box, timed by the tile's slow view.
TOP_TILE_LIB ?= $(TILE_DIR)/views/bf_tile.ss.lib
TOP_MACRO_LIBS = $(TOP_TILE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

synth-top: $(TOP_DIR)/synth/essence_bf.v

$(TOP_DIR)/synth/essence_bf.v: $(RTL_FILES) constraints/essence_bf.func.sdc constraints/essence_bf.common.sdc tools/synth.tcl flow/common/cells.tcl $(TOP_TILE_LIB) $(LIB_STAMP)
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=essence_bf SYNTH_OUT=$(@D) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=constraints/essence_bf.func.sdc \
	SYNTH_BLACKBOX=bf_tile SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/counts.rpt

# FLOORPLAN
floorplan-tile: $(TILE_DIR)/floorplan/bf_tile.odb

$(TILE_DIR)/floorplan/bf_tile.odb: $(TILE_DIR)/synth/bf_tile.v flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/tile/pins.tcl flow/common/setup.tcl tools/layout_hooks.tcl flow/common/design.tcl flow/common/cells.tcl flow/common/scan_swap.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	NETLIST=$< OUT=$(@D) $(PNR) -log $(@D)/floorplan.log flow/tile/floorplan.tcl > /dev/null
	cat $(@D)/outline.rpt

# PLACEMENT
place-tile: $(TILE_DIR)/place/bf_tile.def

$(TILE_DIR)/place/bf_tile.def: $(TILE_DIR)/floorplan/bf_tile.odb flow/tile/place.tcl flow/tile/layers.tcl flow/common/setup.tcl tools/layout_hooks.tcl flow/common/design.tcl flow/common/reports.tcl constraints/bf_tile.flow.sdc constraints/bf_tile.common.sdc flow/common/scan_stitch.tcl \
    flow/common/register_loads.tcl flow/common/clone_registers.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$< OUT=$(@D) $(PNR) -log $(@D)/place.log flow/tile/place.tcl > /dev/null
	cat $(@D)/summary.rpt

# CLOCK TREE
cts-tile: $(TILE_DIR)/cts/bf_tile.def

$(TILE_DIR)/cts/bf_tile.def: $(TILE_DIR)/place/bf_tile.def flow/tile/cts.tcl flow/tile/layers.tcl flow/tile/report.tcl flow/common/corners.tcl tools/layout_hooks.tcl flow/common/design.tcl constraints/bf_tile.flow.sdc constraints/bf_tile.common.sdc
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$(TILE_DIR)/place/bf_tile.odb OUT=$(@D) $(PNR) -log $(@D)/cts.log flow/tile/cts.tcl > /dev/null
	cat $(@D)/summary.rpt

# ROUTING
route-tile: $(TILE_DIR)/route/bf_tile.def

$(TILE_DIR)/route/bf_tile.def: $(TILE_DIR)/cts/bf_tile.def flow/tile/route.tcl flow/tile/layers.tcl flow/tile/report.tcl flow/common/corners.tcl flow/common/extract.tcl tools/layout_hooks.tcl flow/common/design.tcl constraints/bf_tile.flow.sdc constraints/bf_tile.common.sdc
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$(TILE_DIR)/cts/bf_tile.odb OUT=$(@D) $(PNR) -log $(@D)/route.log flow/tile/route.tcl > /dev/null
	grep -A12 'Final congestion report' $(@D)/route.log | tail -n +2
	cat $(@D)/global/summary.rpt $(@D)/summary.rpt

# ECO
# Repairs what the routed tile still misses on extracted wires, and routes the change.
eco-tile: $(TILE_DIR)/eco/bf_tile.def

$(TILE_DIR)/eco/bf_tile.def: $(TILE_DIR)/route/bf_tile.def flow/tile/eco.tcl flow/tile/layers.tcl flow/tile/report.tcl flow/common/corners.tcl flow/common/extract.tcl tools/layout_hooks.tcl flow/common/design.tcl constraints/bf_tile.flow.sdc constraints/bf_tile.common.sdc
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$(TILE_DIR)/route/bf_tile.odb SPEF=$(TILE_DIR)/route/bf_tile.spef OUT=$(@D) \
	  $(PNR) -log $(@D)/eco.log flow/tile/eco.tcl > /dev/null
	cat $(@D)/before/summary.rpt $(@D)/summary.rpt

# FINAL
# Fill, the final database, netlist and parasitics, and the GDS with the kit's cell layouts.
TILE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

final-tile: $(TILE_DIR)/final/bf_tile.gds $(TILE_DIR)/final/bf_tile.v

$(TILE_DIR)/final/bf_tile.def: $(TILE_DIR)/eco/bf_tile.def flow/tile/final.tcl flow/tile/layers.tcl flow/tile/report.tcl flow/common/corners.tcl flow/common/extract.tcl tools/layout_hooks.tcl flow/common/design.tcl constraints/bf_tile.flow.sdc constraints/bf_tile.common.sdc \
    flow/common/register_loads.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$(TILE_DIR)/eco/bf_tile.odb OUT=$(@D) $(PNR) -log $(@D)/final.log flow/tile/final.tcl > /dev/null
	cat $(@D)/summary.rpt

$(TILE_DIR)/final/bf_tile.v: $(TILE_DIR)/final/bf_tile.def

$(TILE_DIR)/final/bf_tile.gds: $(TILE_DIR)/final/bf_tile.def flow/common/stream_gds.py
	$(GDS_PYTHON) flow/common/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TILE_LEFS)) $(addprefix --gds ,$(TILE_CELL_GDS)) --out $@ > $(@D)/gds.log 2>&1 \
	  || (cat $(@D)/gds.log; rm -f $@; exit 1)
	tail -1 $(@D)/gds.log

# PICTURES
# Drawn from the placed and the final DEF, as OpenROAD can't read the router's database, at 0.1 um a
# pixel and then reduced.
TILE_PICTURE := doc/images/bf_tile_placed.png
TILE_ROUTED_PICTURE := doc/images/bf_tile_routed.png
TILE_PICTURE_WIDTH ?= 480

picture-tile: $(TILE_PICTURE)

$(TILE_PICTURE): $(TILE_DIR)/place/bf_tile.def flow/tile/image.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE=$(TILE_DIR)/place/bf_tile_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/tile/image.tcl > $(TILE_DIR)/place/image.log 2>&1
	$(IMAGEMAGICK) $(TILE_DIR)/place/bf_tile_full.png -resize $(TILE_PICTURE_WIDTH)x -strip -colors 32 $@

picture-routed-tile: $(TILE_ROUTED_PICTURE)

$(TILE_ROUTED_PICTURE): $(TILE_DIR)/final/bf_tile.def flow/tile/image_routed.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE=$(TILE_DIR)/final/bf_tile_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/tile/image_routed.tcl > $(TILE_DIR)/final/image.log 2>&1
	$(IMAGEMAGICK) $(TILE_DIR)/final/bf_tile_full.png -resize $(TILE_PICTURE_WIDTH)x -strip -colors 128 $@

# VIEWS
# Abstract and timing views of the routed tile, one corner a session. The view constraints are
# the functional ones without port drivers.
views-tile: $(TILE_DIR)/views/bf_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/views/bf_tile.$(corner).lib)

$(TILE_DIR)/views/bf_tile.sdc: constraints/bf_tile.func.sdc constraints/bf_tile.common.sdc
	mkdir -p $(@D)
	sed -e '/^source constraints\/bf_tile.common.sdc/{r constraints/bf_tile.common.sdc' -e 'd}' $< | grep -v '^set_driving_cell' > $@

$(TILE_DIR)/views/bf_tile.%.lib: $(TILE_DIR)/final/bf_tile.def $(TILE_DIR)/views/bf_tile.sdc flow/tile/views.tcl flow/common/setup.tcl tools/layout_hooks.tcl
	CORNER=$* IN=$(TILE_DIR)/final/bf_tile.odb SPEF=$(TILE_DIR)/final/bf_tile.spef VIEW_SDC=$(TILE_DIR)/views/bf_tile.sdc OUT=$(@D) \
	  $(PNR) -log $(@D)/views.$*.log flow/tile/views.tcl > /dev/null

$(TILE_DIR)/views/bf_tile.lef: $(TILE_DIR)/views/bf_tile.ss.lib

# SIGN-OFF
# A whole run on the final layout takes about ten minutes.
signoff-tile: $(TILE_DIR)/final/bf_tile.gds $(TILE_DIR)/final/bf_tile.v
	signoff run signoff/bf_tile.toml --out $(BUILD)/signoff/bf_tile -j $(THREADS)
