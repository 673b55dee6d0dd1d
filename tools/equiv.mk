# EQUIVALENCE
# The final netlist of each level against the RTL, in functional mode: scan_en is held low and the
# scan outputs, which the RTL ties low, are left out. At the top the tile is a black box, and the
# chains into the tiles are left out too. Each proof must also fail on a netlist with one AND gate
# turned into an OR.
.PHONY: equiv-tile equiv-tile-fault equiv-top equiv-top-fault
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bf_tile.json"))["files"]))')
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/essence_bf.json"))["files"]))')

equiv-tile: $(TILE_DIR)/eqcheck/passed

$(TILE_DIR)/eqcheck/passed: $(TILE_DIR)/final/bf_tile.v $(TILE_RTL) $(EQUIV_TILE_FILES) $(LIB_STAMP)
	$(EQUIV_TILE) $(@D) $< $(TILE_DIR)/synth/stages $(TILE_RTL)
	touch $@

equiv-tile-fault: $(TILE_DIR)/final/bf_tile.v $(TILE_RTL) $(EQUIV_TILE_FILES) $(LIB_STAMP)
	mkdir -p $(TILE_DIR)/eqcheck_fault
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $< > $(TILE_DIR)/eqcheck_fault/bf_tile.v
	! cmp -s $< $(TILE_DIR)/eqcheck_fault/bf_tile.v
	status=0; $(EQUIV_TILE) $(TILE_DIR)/eqcheck_fault/run $(TILE_DIR)/eqcheck_fault/bf_tile.v $(TILE_DIR)/synth/stages $(TILE_RTL) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv-tile-fault: exit $$status, not a proven difference"; exit 1; fi

equiv-top: $(TOP_DIR)/eqcheck/passed

$(TOP_DIR)/eqcheck/passed: $(TOP_DIR)/final/essence_bf.v $(TOP_RTL) $(EQUIV_TOP_FILES) $(LIB_STAMP)
	$(EQUIV_TOP) $(@D) $< $(TOP_DIR)/synth/stages $(TOP_RTL)
	touch $@

equiv-top-fault: $(TOP_DIR)/final/essence_bf.v $(TOP_RTL) $(EQUIV_TOP_FILES) $(LIB_STAMP)
	mkdir -p $(TOP_DIR)/eqcheck_fault
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $< > $(TOP_DIR)/eqcheck_fault/essence_bf.v
	! cmp -s $< $(TOP_DIR)/eqcheck_fault/essence_bf.v
	status=0; $(EQUIV_TOP) $(TOP_DIR)/eqcheck_fault/run $(TOP_DIR)/eqcheck_fault/essence_bf.v $(TOP_DIR)/synth/stages $(TOP_RTL) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv-top-fault: exit $$status, not a proven difference"; exit 1; fi
