# ECO SOURCES
# The released rtl/, tb/, model/ and test cases stay as they are. The ECO build copies them and
# applies the ECO's patches to the copy.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_RELEASED := $(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*')
ECO_WORKLOAD := workload_in.hex workload_out.hex workload_regs.hex

.PHONY: eco-sources eco-check-sources
eco-sources: $(ECO_SRC)/tests/cases/workload_meta.txt

# A hunk that does not apply exactly stops the build, and the half-patched copy is removed.
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_RELEASED)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	rm -rf $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
	    || { echo "eco-sources: $$patch does not apply to the released sources"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	touch $@

# The patched generator writes the workload again. Its stimulus and ring outputs must equal the
# released files byte for byte, and its status after the run must now be saturated (0x8).
$(ECO_SRC)/tests/cases/workload_meta.txt: $(ECO_SRC)/.patched
	rm -rf $(ECO_SRC)/.workload
	python3 $(ECO_SRC)/model/gen_vectors.py --out $(ECO_SRC)/.workload
	for name in $(ECO_WORKLOAD); do \
	  cmp tests/cases/$$name $(ECO_SRC)/.workload/$$name \
	    || { echo "eco-sources: the patched model changes $$name"; exit 1; }; \
	done
	grep -qx 'status_after 0x8' $(ECO_SRC)/.workload/workload_meta.txt \
	  || { echo "eco-sources: the workload's status after the run is not 0x8"; exit 1; }
	mv $(ECO_SRC)/.workload/workload_meta.txt $@
	rm -rf $(ECO_SRC)/.workload

eco-check-sources: eco-sources
	python3 $(ECO_SRC)/model/test_model.py

# METAL-ONLY ECO SOURCES
# The saturation mask's patches and then the AXI4-Lite reset's apply after release 1.5's, to a second
# copy of the released sources.
METAL_ECO_SRC := $(BUILD)/metal_eco/src
METAL_ECO_PATCHES := $(ECO_PATCHES) eco/mask_rtl.patch eco/mask_tb.patch eco/mask_model.patch eco/axi_reset_rtl.patch \
  eco/axi_reset_tb.patch
METAL_ECO_SOURCES_STAMP := $(METAL_ECO_SRC)/tests/cases/workload_meta.txt

.PHONY: metal-eco-sources metal-eco-check-sources signoff-function-metal-eco-top
metal-eco-sources: $(METAL_ECO_SOURCES_STAMP)

$(METAL_ECO_SRC)/.patched: $(METAL_ECO_PATCHES) $(ECO_RELEASED)
	rm -rf $(METAL_ECO_SRC)
	mkdir -p $(METAL_ECO_SRC)/tests
	cp -r rtl tb model $(METAL_ECO_SRC)/
	cp -r tests/cases $(METAL_ECO_SRC)/tests/
	rm -rf $(METAL_ECO_SRC)/model/__pycache__
	for patch in $(METAL_ECO_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(METAL_ECO_SRC) < $$patch \
	    || { echo "metal-eco-sources: $$patch does not apply after the patches before it"; rm -rf $(METAL_ECO_SRC); exit 1; }; \
	done
	touch $@

# The mask is 0 through the workload, so its vectors and its status after the run (0x8) stay those
# of release 1.5.
$(METAL_ECO_SOURCES_STAMP): $(METAL_ECO_SRC)/.patched
	rm -rf $(METAL_ECO_SRC)/.workload
	python3 $(METAL_ECO_SRC)/model/gen_vectors.py --out $(METAL_ECO_SRC)/.workload
	for name in $(ECO_WORKLOAD); do \
	  cmp tests/cases/$$name $(METAL_ECO_SRC)/.workload/$$name \
	    || { echo "metal-eco-sources: the patched model changes $$name"; exit 1; }; \
	done
	grep -qx 'status_after 0x8' $(METAL_ECO_SRC)/.workload/workload_meta.txt \
	  || { echo "metal-eco-sources: the workload's status after the run is not 0x8"; exit 1; }
	mv $(METAL_ECO_SRC)/.workload/workload_meta.txt $@
	rm -rf $(METAL_ECO_SRC)/.workload

metal-eco-check-sources: metal-eco-sources
	python3 $(METAL_ECO_SRC)/model/test_model.py

signoff-function-metal-eco-top: $(METAL_ECO_SOURCES_STAMP)
	signoff run signoff/essence_bf_metal_eco.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out $(BUILD)/signoff/function_essence_bf_metal_eco
