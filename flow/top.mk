# TOP FLOW
# The top's layout from floorplan to placement, its picture and the floorplan check.
# Tool commands come from tools/tools.mk; the picture is drawn by OpenROAD and reduced by ImageMagick.

TOP_DIR ?= $(BUILD)/essence_bf
TILE_DIR ?= $(BUILD)/bf_tile
TOP_NETLIST ?= $(TOP_DIR)/synth/essence_bf.v
TOP_TILE_LEF ?= $(TOP_DIR)/views/bf_tile.lef
TOP_TILE_LIB ?= $(TILE_DIR)/views/bf_tile.ss.lib
TOP_SDC := constraints/essence_bf.flow.sdc constraints/essence_bf.common.sdc
TOP_PICTURE := doc/images/essence_bf_placed.png
OPENROAD ?= openroad
export OPENROAD
PYTHON ?= python3

TOP_MACROS = TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB)
TOP_COMMON = flow/top/settings.tcl flow/top/helpers.tcl flow/common/setup.tcl tools/layout_hooks.tcl flow/common/cells.tcl flow/common/design.tcl

# TILE ABSTRACT
# The tile's abstract obstructs every layer a few nanometres past its outline, where only its
# supply straps run, and so shuts the pins on its north and south edges. The top reads a copy whose
# obstructions are clipped to the outline, with the straps' ends added from the tile's GDS.
$(TOP_TILE_LEF): $(TILE_DIR)/views/bf_tile.lef $(TILE_DIR)/final/bf_tile.gds flow/top/tile_abstract.py
	mkdir -p $(@D)
	$(or $(PYTHON_EXE),python3) flow/top/tile_abstract.py --lef $< --gds $(TILE_DIR)/final/bf_tile.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --cell bf_tile --out $@

.PHONY: floorplan-top place-top scan-top cts-top route-top eco-top final-top picture-top picture-routed-top \
  check-floorplan check-floorplan-fault

# FLOORPLAN
floorplan-top: $(TOP_DIR)/floorplan/essence_bf.odb

$(TOP_DIR)/floorplan/essence_bf.odb: $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_SDC) $(LIB_STAMP) \
    flow/top/floorplan.tcl flow/top/pdn.tcl flow/common/scan_swap.tcl $(TOP_COMMON)
	rm -rf $(@D) && mkdir -p $(@D)
	NETLIST=$(TOP_NETLIST) OUT=$(@D) $(TOP_MACROS) $(PNR) -log $(@D)/floorplan.log flow/top/floorplan.tcl > /dev/null
	cat $(@D)/floorplan.rpt

# PLACEMENT
place-top: $(TOP_DIR)/place/essence_bf.def

$(TOP_DIR)/place/essence_bf.def: $(TOP_DIR)/floorplan/essence_bf.odb flow/top/place.tcl $(TOP_SDC) $(TOP_COMMON) \
    flow/common/register_loads.tcl flow/common/clone_registers.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$< OUT=$(@D) $(TOP_MACROS) $(PNR) -log $(@D)/place.log flow/top/place.tcl > /dev/null
	cat $(@D)/summary.rpt

# SCAN
# Chains through the top's flops and both tiles of a column, stitched on the placed top.
TILE_SCAN_REPORT ?= $(TILE_DIR)/place/scan_chains.rpt
TOP_STAGE_COMMON = $(TOP_COMMON) flow/top/stages.tcl

scan-top: $(TOP_DIR)/scan/essence_bf.def

$(TOP_DIR)/scan/essence_bf.def: $(TOP_DIR)/place/essence_bf.def flow/top/scan.tcl flow/common/scan_stitch.tcl \
    $(TILE_SCAN_REPORT) $(TOP_SDC) $(TOP_STAGE_COMMON) flow/top/report.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$(TOP_DIR)/place/essence_bf.odb OUT=$(@D) TILE_SCAN_REPORT=$(TILE_SCAN_REPORT) $(TOP_MACROS) \
	  $(PNR) -log $(@D)/scan.log flow/top/scan.tcl > /dev/null
	cat $(@D)/scan_chains.rpt $(@D)/summary.rpt

# CLOCK TREE
TOP_CORNER_MACROS = $(TOP_MACROS) TILE_LIB_FF=$(TILE_DIR)/views/bf_tile.ff.lib
TOP_LATE_COMMON = $(TOP_STAGE_COMMON) flow/common/corners.tcl flow/common/extract.tcl tools/layout_hooks.tcl flow/top/report.tcl $(TILE_DIR)/views/bf_tile.ff.lib

cts-top: $(TOP_DIR)/cts/essence_bf.def

$(TOP_DIR)/cts/essence_bf.def: $(TOP_DIR)/scan/essence_bf.def flow/top/cts.tcl $(TOP_SDC) $(TOP_LATE_COMMON)
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$(TOP_DIR)/scan/essence_bf.odb OUT=$(@D) $(TOP_CORNER_MACROS) $(PNR) -log $(@D)/cts.log flow/top/cts.tcl > /dev/null
	cat $(@D)/clock_levels.rpt $(@D)/summary.rpt

# ROUTING
route-top: $(TOP_DIR)/route/essence_bf.def

$(TOP_DIR)/route/essence_bf.def: $(TOP_DIR)/cts/essence_bf.def flow/top/route.tcl $(TOP_SDC) $(TOP_LATE_COMMON)
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$(TOP_DIR)/cts/essence_bf.odb OUT=$(@D) $(TOP_CORNER_MACROS) $(PNR) -log $(@D)/route.log flow/top/route.tcl > /dev/null
	grep -A14 'Final congestion report' $(@D)/route.log | tail -n +2
	cat $(@D)/global/summary.rpt $(@D)/summary.rpt

# ECO
# Repairs what the routed top still misses on extracted wires, and routes the change and the
# last router violations again.
eco-top: $(TOP_DIR)/eco_3/essence_bf.def

$(TOP_DIR)/eco/essence_bf.def: $(TOP_DIR)/route/essence_bf.def flow/top/eco.tcl $(TOP_SDC) $(TOP_LATE_COMMON)
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$(TOP_DIR)/route/essence_bf.odb SPEF=$(TOP_DIR)/route/essence_bf.spef OUT=$(@D) $(TOP_CORNER_MACROS) \
	  $(PNR) -log $(@D)/eco.log flow/top/eco.tcl > /dev/null
	cat $(@D)/before/summary.rpt $(@D)/summary.rpt

# A second round starts from the first one's wires and extraction, and repairs what the first
# round's rerouting took back.
$(TOP_DIR)/eco_2/essence_bf.def: $(TOP_DIR)/eco/essence_bf.def flow/top/eco.tcl $(TOP_SDC) $(TOP_LATE_COMMON)
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$(TOP_DIR)/eco/essence_bf.odb SPEF=$(TOP_DIR)/eco/essence_bf.spef OUT=$(@D) $(TOP_CORNER_MACROS) \
	  $(PNR) -log $(@D)/eco.log flow/top/eco.tcl > /dev/null
	cat $(@D)/before/summary.rpt $(@D)/summary.rpt

# A third round buffers the nets that the second round's routing detoured past the slew limit, and
# the tile outputs on long wires.
$(TOP_DIR)/eco_3/essence_bf.def: $(TOP_DIR)/eco_2/essence_bf.def flow/top/eco.tcl $(TOP_SDC) $(TOP_LATE_COMMON)
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$(TOP_DIR)/eco_2/essence_bf.odb SPEF=$(TOP_DIR)/eco_2/essence_bf.spef OUT=$(@D) FAR_TILE_OUTPUTS=1 $(TOP_CORNER_MACROS) \
	  $(PNR) -log $(@D)/eco.log flow/top/eco.tcl > /dev/null
	cat $(@D)/before/summary.rpt $(@D)/summary.rpt

# FINAL
# Fill, the final database, netlist and parasitics, and the GDS: the kit's cells, the tile's own
# GDS, and the SRAM as a black box, since the kit has no layout of it.
TOP_GDS_LEFS = $(TILE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_TILE_LEF)
TOP_GDS_CELLS = $(TILE_CELL_GDS) $(TILE_DIR)/final/bf_tile.gds

final-top: $(TOP_DIR)/final/essence_bf.gds $(TOP_DIR)/final/essence_bf.v

$(TOP_DIR)/final/essence_bf.def: $(TOP_DIR)/eco_3/essence_bf.def flow/top/final.tcl $(TOP_SDC) $(TOP_LATE_COMMON)
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$(TOP_DIR)/eco_3/essence_bf.odb OUT=$(@D) $(TOP_CORNER_MACROS) $(PNR) -log $(@D)/final.log flow/top/final.tcl > /dev/null
	cat $(@D)/clock_levels.rpt $(@D)/summary.rpt

$(TOP_DIR)/final/essence_bf.v: $(TOP_DIR)/final/essence_bf.def

$(TOP_DIR)/final/essence_bf.gds: $(TOP_DIR)/final/essence_bf.def $(TILE_DIR)/final/bf_tile.gds flow/common/stream_gds.py flow/top/black_box_gds.py
	$(GDS_PYTHON) flow/common/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(TOP_GDS_CELLS)) --black-box fakeram_256x128 --out $(@D)/streamed.gds > $(@D)/gds.log 2>&1 \
	  || (cat $(@D)/gds.log; exit 1)
	$(GDS_PYTHON) flow/top/black_box_gds.py --gds $(@D)/streamed.gds --cell fakeram_256x128 --out $@ >> $(@D)/gds.log 2>&1 \
	  || (cat $(@D)/gds.log; rm -f $@; exit 1)
	rm -f $(@D)/streamed.gds
	tail -2 $(@D)/gds.log

# PICTURE
# Drawn from the placed DEF, as OpenROAD can't read the router's database. Standard cells show only at about
# 0.1 um a pixel, so the picture is drawn at that scale and then reduced.
TOP_PICTURE_WIDTH ?= 1000
IMAGEMAGICK ?= convert

picture-top: $(TOP_PICTURE)

$(TOP_PICTURE): $(TOP_DIR)/place/essence_bf.def flow/top/image.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE=$(TOP_DIR)/place/essence_bf_full.png $(TOP_MACROS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/top/image.tcl > $(TOP_DIR)/place/image.log 2>&1
	$(IMAGEMAGICK) $(TOP_DIR)/place/essence_bf_full.png -resize $(TOP_PICTURE_WIDTH)x -strip $@

# ROUTED PICTURE
# The same view of the final top, with its wires.
TOP_ROUTED_PICTURE := doc/images/essence_bf_routed.png

picture-routed-top: $(TOP_ROUTED_PICTURE)

$(TOP_ROUTED_PICTURE): $(TOP_DIR)/final/essence_bf.def flow/top/image_routed.tcl flow/top/image.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE=$(TOP_DIR)/final/essence_bf_full.png $(TOP_MACROS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/top/image_routed.tcl > $(TOP_DIR)/final/image.log 2>&1
	$(IMAGEMAGICK) $(TOP_DIR)/final/essence_bf_full.png -resize $(TOP_PICTURE_WIDTH)x -strip -colors 128 $@

# FLOORPLAN CHECK
TOP_CHECK = $(PYTHON) scripts/check_floorplan.py --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --tile-lef $(TOP_TILE_LEF) \
  --tile-def $(TILE_DIR)/final/bf_tile.def --settings flow/top/settings.tcl --tile-layers flow/tile/layers.tcl

check-floorplan: $(TOP_DIR)/place/essence_bf.def $(TOP_DIR)/final/essence_bf.def $(TILE_DIR)/final/bf_tile.def
	$(TOP_CHECK) --def $(TOP_DIR)/place/essence_bf.def --final-def $(TOP_DIR)/final/essence_bf.def

# The check must fail on a placed top whose north tile of column 0 is turned to R0, and on one whose tile of
# column 1 stands a site east of its place, off the M5 tracks.
check-floorplan-fault: $(TOP_DIR)/place/essence_bf.def
	mkdir -p $(TOP_DIR)/check
	sed -E '/^ *- u_tile_4 /s/\) FS( |;)/) N\1/' $< > $(TOP_DIR)/check/tile_flipped.def
	! grep -q '^ *- u_tile_4 .*) FS' $(TOP_DIR)/check/tile_flipped.def
	if $(TOP_CHECK) --def $(TOP_DIR)/check/tile_flipped.def > $(TOP_DIR)/check/tile_flipped.log; then \
	  cat $(TOP_DIR)/check/tile_flipped.log; echo "check-floorplan-fault: the check passed a flipped tile"; exit 1; fi
	grep '^FAIL  orientation u_tile_4 ' $(TOP_DIR)/check/tile_flipped.log
	awk '$$2 == "u_tile_1" && $$3 == "bf_tile" { $$7 += 54 } { print }' $< > $(TOP_DIR)/check/tile_shifted.def
	! cmp -s $< $(TOP_DIR)/check/tile_shifted.def
	if $(TOP_CHECK) --def $(TOP_DIR)/check/tile_shifted.def > $(TOP_DIR)/check/tile_shifted.log; then \
	  cat $(TOP_DIR)/check/tile_shifted.log; echo "check-floorplan-fault: the check passed a tile off the tracks"; exit 1; fi
	grep '^FAIL  tile pins on tracks ' $(TOP_DIR)/check/tile_shifted.log
