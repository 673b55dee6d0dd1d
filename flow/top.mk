# TOP FLOW
# The top's layout from floorplan to placement, its picture and the floorplan check.
# Tool commands come from tools/tools.mk; the picture is drawn by OpenROAD and reduced by ImageMagick.

TOP_DIR ?= $(BUILD)/essence_bf
TILE_DIR ?= $(BUILD)/bf_tile
TOP_NETLIST ?= $(TOP_DIR)/synth/essence_bf.v
TOP_TILE_LEF ?= $(TILE_DIR)/views/bf_tile.lef
TOP_TILE_LIB ?= $(TILE_DIR)/views/bf_tile.ss.lib
TOP_SDC := constraints/essence_bf.flow.sdc constraints/essence_bf.common.sdc
TOP_PICTURE := doc/images/essence_bf_placed.png
OPENROAD ?= openroad
PYTHON ?= python3

TOP_MACROS = TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB)
TOP_COMMON = flow/top/settings.tcl flow/top/helpers.tcl flow/common/setup.tcl flow/common/cells.tcl flow/common/design.tcl

.PHONY: floorplan-top place-top picture-top check-floorplan check-floorplan-fault

# FLOORPLAN
floorplan-top: $(TOP_DIR)/floorplan/essence_bf.odb

$(TOP_DIR)/floorplan/essence_bf.odb: $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_SDC) $(LIB_STAMP) \
    flow/top/floorplan.tcl flow/top/pdn.tcl flow/common/scan_swap.tcl $(TOP_COMMON)
	rm -rf $(@D) && mkdir -p $(@D)
	NETLIST=$(TOP_NETLIST) OUT=$(@D) $(TOP_MACROS) $(PNR) -log $(@D)/floorplan.log flow/top/floorplan.tcl > /dev/null
	cat $(@D)/floorplan.rpt

# PLACEMENT
place-top: $(TOP_DIR)/place/essence_bf.def

$(TOP_DIR)/place/essence_bf.def: $(TOP_DIR)/floorplan/essence_bf.odb flow/top/place.tcl $(TOP_SDC) $(TOP_COMMON)
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$< OUT=$(@D) $(TOP_MACROS) $(PNR) -log $(@D)/place.log flow/top/place.tcl > /dev/null
	cat $(@D)/summary.rpt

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

# FLOORPLAN CHECK
TOP_CHECK = $(PYTHON) scripts/check_floorplan.py --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --tile-lef $(TOP_TILE_LEF) \
  --tile-def $(TILE_DIR)/final/bf_tile.def --settings flow/top/settings.tcl --tile-layers flow/tile/layers.tcl

check-floorplan: $(TOP_DIR)/place/essence_bf.def $(TILE_DIR)/final/bf_tile.def
	$(TOP_CHECK) --def $(TOP_DIR)/place/essence_bf.def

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
