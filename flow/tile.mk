# TILE FLOW
# Synthesis of both levels, and the tile's layout from floorplan to placement and views.
# Tool commands come from tools/tools.mk.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_DIR ?= rtl
RTL_FILES ?= $(wildcard $(RTL_DIR)/*.sv)
LIB_DIR := $(BUILD)/lib
LIB_STAMP := $(LIB_DIR)/.unpacked
TILE_DIR := $(BUILD)/bf_tile
TOP_DIR := $(BUILD)/essence_bf
TILE_CORNERS := ss ff tt

export PLATFORM_DIR LIB_DIR THREADS

.PHONY: libs synth-tile synth-top floorplan-tile place-tile views-tile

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

$(TILE_DIR)/floorplan/bf_tile.odb: $(TILE_DIR)/synth/bf_tile.v flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/tile/pins.tcl flow/common/setup.tcl flow/common/design.tcl flow/common/cells.tcl flow/common/scan_swap.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	NETLIST=$< OUT=$(@D) $(PNR) -log $(@D)/floorplan.log flow/tile/floorplan.tcl > /dev/null
	cat $(@D)/outline.rpt

# PLACEMENT
place-tile: $(TILE_DIR)/place/bf_tile.def

$(TILE_DIR)/place/bf_tile.def: $(TILE_DIR)/floorplan/bf_tile.odb flow/tile/place.tcl flow/tile/layers.tcl flow/common/setup.tcl flow/common/design.tcl flow/common/reports.tcl constraints/bf_tile.flow.sdc constraints/bf_tile.common.sdc
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$< OUT=$(@D) $(PNR) -log $(@D)/place.log flow/tile/place.tcl > /dev/null
	cat $(@D)/summary.rpt

# VIEWS
# The view constraints are the functional ones without port drivers.
views-tile: $(TILE_DIR)/views/bf_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/views/bf_tile.$(corner).lib)

$(TILE_DIR)/views/bf_tile.sdc: constraints/bf_tile.func.sdc constraints/bf_tile.common.sdc
	mkdir -p $(@D)
	sed -e '/^source constraints\/bf_tile.common.sdc/{r constraints/bf_tile.common.sdc' -e 'd}' $< | grep -v '^set_driving_cell' > $@

$(TILE_DIR)/views/bf_tile.%.lib: $(TILE_DIR)/place/bf_tile.def $(TILE_DIR)/views/bf_tile.sdc flow/tile/views.tcl flow/common/setup.tcl
	CORNER=$* IN=$(TILE_DIR)/place/bf_tile.odb VIEW_SDC=$(TILE_DIR)/views/bf_tile.sdc OUT=$(@D) \
	  $(PNR) -log $(@D)/views.$*.log flow/tile/views.tcl > /dev/null

$(TILE_DIR)/views/bf_tile.lef: $(TILE_DIR)/views/bf_tile.ss.lib
