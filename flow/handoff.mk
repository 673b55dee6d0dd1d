# HAND-OFF
# Views of both levels for chip integration, gathered in one folder: GDS, abstract, Liberty at
# each corner, netlist, parasitics, and the constraints of both modes with their shared file
# written in. The top's timing views are written one corner a session, each with the tile's view
# of that corner, from constraints without port drivers.
HANDOFF_DIR = $(BUILD)/handoff
TOP_CORNERS := ss ff tt
TOP_VIEW_DIR = $(TOP_DIR)/views

.PHONY: views-top handoff

views-top: $(TOP_VIEW_DIR)/essence_bf.lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEW_DIR)/essence_bf.$(corner).lib)

$(TOP_VIEW_DIR)/essence_bf.sdc: constraints/essence_bf.func.sdc constraints/essence_bf.common.sdc
	mkdir -p $(@D)
	sed -e '/^source constraints\/essence_bf.common.sdc/{r constraints/essence_bf.common.sdc' -e 'd}' $< | grep -v '^set_driving_cell' > $@

$(TOP_VIEW_DIR)/essence_bf.%.lib: $(TOP_DIR)/final/essence_bf.def $(TOP_VIEW_DIR)/essence_bf.sdc $(TILE_DIR)/views/bf_tile.%.lib \
    flow/top/views.tcl flow/common/setup.tcl tools/layout_hooks.tcl
	CORNER=$* IN=$(TOP_DIR)/final/essence_bf.odb SPEF=$(TOP_DIR)/final/essence_bf.spef VIEW_SDC=$(TOP_VIEW_DIR)/essence_bf.sdc \
	  TILE_LIB=$(TILE_DIR)/views/bf_tile.$*.lib OUT=$(@D) $(PNR) -log $(@D)/views.$*.log flow/top/views.tcl > /dev/null

$(TOP_VIEW_DIR)/essence_bf.lef: $(TOP_VIEW_DIR)/essence_bf.ss.lib

# $(1) level, $(2) its build folder
define handoff_level
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/final/$(1).gds $(2)/final/$(1).v $(2)/final/$(1).spef $(2)/views/$(1).lef $(HANDOFF_DIR)/$(1)/
	cp $(foreach corner,ss ff tt,$(2)/views/$(1).$(corner).lib) $(HANDOFF_DIR)/$(1)/
	for mode in func shift; do \
	  sed -e "/^source constraints\/$(1).common.sdc/{r constraints/$(1).common.sdc" -e 'd}' constraints/$(1).$$mode.sdc \
	    > $(HANDOFF_DIR)/$(1)/$(1).$$mode.sdc; \
	done
endef

handoff: final-tile views-tile $(TOP_DIR)/final/essence_bf.gds $(TOP_DIR)/final/essence_bf.v views-top
	rm -rf $(HANDOFF_DIR)
	$(call handoff_level,bf_tile,$(TILE_DIR))
	$(call handoff_level,essence_bf,$(TOP_DIR))
	cd $(HANDOFF_DIR) && find . -type f | sort > contents.txt
	cat $(HANDOFF_DIR)/contents.txt
