# TILE ECO
# Spare-cell groups in release 1.4's routed tile, then the released final stage, GDS and views on
# the result. The start is release 1.4's final database and its extraction, read as they stand once
# the start's check has passed.

ECO_START_STAMP := $(BUILD)/eco/start.checked
ECO_TILE_DIR := $(BUILD)/eco/bf_tile
ECO_TILE_VIEWS := $(ECO_TILE_DIR)/views/bf_tile.lef $(foreach corner,$(TILE_CORNERS),$(ECO_TILE_DIR)/views/bf_tile.$(corner).lib)

.PHONY: eco-tile-stage eco-final-tile eco-views-tile

# SPARE GROUPS
eco-tile-stage: $(ECO_TILE_DIR)/eco/bf_tile.def

$(ECO_TILE_DIR)/eco/bf_tile.def: $(ECO_START_STAMP) $(TILE_DIR)/final/bf_tile.odb $(TILE_DIR)/final/bf_tile.spef \
    flow/eco/tile.tcl flow/eco/spares.tcl flow/tile/layers.tcl flow/common/corners.tcl flow/common/cells.tcl \
    tools/layout_hooks.tcl flow/common/design.tcl constraints/bf_tile.flow.sdc constraints/bf_tile.common.sdc
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$(TILE_DIR)/final/bf_tile.odb SPEF=$(TILE_DIR)/final/bf_tile.spef OUT=$(@D) \
	  $(PNR) -log $(@D)/eco.log flow/eco/tile.tcl > /dev/null
	tail -n 3 $(@D)/spares.rpt

# FINAL
# The released final stage: fill, checks, netlist, extraction and reports.
eco-final-tile: $(ECO_TILE_DIR)/final/bf_tile.gds $(ECO_TILE_DIR)/final/bf_tile.v

$(ECO_TILE_DIR)/final/bf_tile.def: $(ECO_TILE_DIR)/eco/bf_tile.def flow/tile/final.tcl flow/tile/layers.tcl flow/tile/report.tcl \
    flow/common/corners.tcl flow/common/extract.tcl tools/layout_hooks.tcl flow/common/design.tcl constraints/bf_tile.flow.sdc \
    constraints/bf_tile.common.sdc flow/common/register_loads.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	IN=$(ECO_TILE_DIR)/eco/bf_tile.odb OUT=$(@D) $(PNR) -log $(@D)/final.log flow/tile/final.tcl > /dev/null
	cat $(@D)/summary.rpt

$(ECO_TILE_DIR)/final/bf_tile.v $(ECO_TILE_DIR)/final/bf_tile.spef: $(ECO_TILE_DIR)/final/bf_tile.def

$(ECO_TILE_DIR)/final/bf_tile.gds: $(ECO_TILE_DIR)/final/bf_tile.def flow/common/stream_gds.py
	$(GDS_PYTHON) flow/common/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TILE_LEFS)) $(addprefix --gds ,$(TILE_CELL_GDS)) --out $@ > $(@D)/gds.log 2>&1 \
	  || (cat $(@D)/gds.log; rm -f $@; exit 1)
	tail -1 $(@D)/gds.log

# VIEWS
# One corner a session, from the functional constraints without port drivers, as for the release.
eco-views-tile: $(ECO_TILE_VIEWS)

$(ECO_TILE_DIR)/views/bf_tile.sdc: constraints/bf_tile.func.sdc constraints/bf_tile.common.sdc
	mkdir -p $(@D)
	sed -e '/^source constraints\/bf_tile.common.sdc/{r constraints/bf_tile.common.sdc' -e 'd}' $< | grep -v '^set_driving_cell' > $@

$(ECO_TILE_DIR)/views/bf_tile.%.lib: $(ECO_TILE_DIR)/final/bf_tile.def $(ECO_TILE_DIR)/views/bf_tile.sdc flow/tile/views.tcl \
    flow/common/setup.tcl tools/layout_hooks.tcl
	CORNER=$* IN=$(ECO_TILE_DIR)/final/bf_tile.odb SPEF=$(ECO_TILE_DIR)/final/bf_tile.spef \
	  VIEW_SDC=$(ECO_TILE_DIR)/views/bf_tile.sdc OUT=$(@D) $(PNR) -log $(@D)/views.$*.log flow/tile/views.tcl > /dev/null

$(ECO_TILE_DIR)/views/bf_tile.lef: $(ECO_TILE_DIR)/views/bf_tile.ss.lib
