# HAND-OFF
# Views of both levels for chip integration, gathered in one folder: GDS, abstract, Liberty at
# each corner, netlist, parasitics, stand-alone constraints of both modes at each corner, and the
# latency and stage-balance reports. Each view is then read back and checked, and the folder is
# listed last with the sha256 of each file. The top's timing views are written one corner a
# session, each with the tile's view of that corner, from constraints without port drivers.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CHECK_DIR = $(BUILD)/handoff_check
TOP_CORNERS := ss ff tt
TOP_VIEW_DIR = $(TOP_DIR)/views

.PHONY: views-top handoff

views-top: $(TOP_VIEW_DIR)/essence_bf.lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEW_DIR)/essence_bf.$(corner).lib)

$(TOP_VIEW_DIR)/essence_bf.sdc: constraints/essence_bf.func.sdc constraints/essence_bf.common.sdc
	mkdir -p $(@D)
	sed -e '/^source constraints\/essence_bf.common.sdc/{r constraints/essence_bf.common.sdc' -e 'd}' $< | grep -v '^set_driving_cell' > $@

$(TOP_VIEW_DIR)/essence_bf.%.lib: $(TOP_FINAL_DEF) $(TOP_VIEW_DIR)/essence_bf.sdc $(TILE_VIEWS)/bf_tile.%.lib \
    flow/top/views.tcl flow/common/setup.tcl tools/layout_hooks.tcl tools/view_hooks.tcl
	CORNER=$* IN=$(TOP_FINAL_ODB) SPEF=$(TOP_FINAL_SPEF) VIEW_SDC=$(TOP_VIEW_DIR)/essence_bf.sdc \
	  TILE_LIB=$(TILE_VIEWS)/bf_tile.$*.lib OUT=$(@D) $(PNR) -log $(@D)/views.$*.log flow/top/views.tcl > /dev/null

$(TOP_VIEW_DIR)/essence_bf.lef: $(TOP_VIEW_DIR)/essence_bf.ss.lib

# STAND-ALONE CONSTRAINTS
# Each level, mode and corner is timed once with its own constraints, which records the register
# that at_mean_arrival takes as reference and its clock arrival, and once with the stand-alone file
# written from them. Both sessions read the level as sign-off does, macros by their views.
HANDOFF_LEVELS := bf_tile essence_bf
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff tt
OPENROAD_RUN = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)

handoff_macro_lefs = $(if $(filter essence_bf,$(1)),$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(REPORT_TOP_TILE_LEF))
handoff_macro_libs = $(if $(filter essence_bf,$(1)),$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_VIEWS)/bf_tile.$(2).lib)
handoff_netlist = $(if $(filter essence_bf,$(1)),$(TOP_FINAL_NETLIST),$(TILE_FINAL_NETLIST))
handoff_spef = $(if $(filter essence_bf,$(1)),$(TOP_FINAL_SPEF),$(TILE_FINAL_SPEF))

# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rules
$(HANDOFF_CHECK_DIR)/$(1)/$(2).$(3).reference: $(call handoff_netlist,$(1)) constraints/$(1).$(2).sdc constraints/$(1).common.sdc \
    scripts/port_timing.tcl scripts/port_slacks.tcl flow/common/setup.tcl $(call handoff_macro_lefs,$(1)) \
    $(call handoff_macro_libs,$(1),$(3)) $(LIB_STAMP)
	mkdir -p $$(@D)
	CORNER=$(3) MACRO_LEFS="$(call handoff_macro_lefs,$(1))" MACRO_LIBS="$(call handoff_macro_libs,$(1),$(3))" \
	  LEVEL_TOP=$(1) LEVEL_NETLIST=$(call handoff_netlist,$(1)) LEVEL_SPEF=$(call handoff_spef,$(1)) \
	  MODE_SDC=constraints/$(1).$(2).sdc PORTS=$$(@D)/$(2).$(3).original.ports REFERENCE=$$@.part \
	  $(OPENROAD_RUN) -log $$(@D)/$(2).$(3).original.log scripts/port_timing.tcl > /dev/null
	mv $$@.part $$@

$(HANDOFF_CHECK_DIR)/$(1)/$(1).$(2).$(3).sdc: $(HANDOFF_CHECK_DIR)/$(1)/$(2).$(3).reference scripts/standalone_sdc.py
	$(PYTHON) scripts/standalone_sdc.py --sdc constraints/$(1).$(2).sdc --reference $$< --out $$@

$(HANDOFF_CHECK_DIR)/$(1)/$(2).$(3).standalone.ports: $(HANDOFF_CHECK_DIR)/$(1)/$(1).$(2).$(3).sdc
	CORNER=$(3) MACRO_LEFS="$(call handoff_macro_lefs,$(1))" MACRO_LIBS="$(call handoff_macro_libs,$(1),$(3))" \
	  LEVEL_TOP=$(1) LEVEL_NETLIST=$(call handoff_netlist,$(1)) LEVEL_SPEF=$(call handoff_spef,$(1)) \
	  MODE_SDC=$$< PORTS=$$@.part $(OPENROAD_RUN) -log $$(@D)/$(2).$(3).standalone.log scripts/port_timing.tcl > /dev/null
	mv $$@.part $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

HANDOFF_SDC = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_CHECK_DIR)/$(level)/$(level).$(mode).$(corner).sdc)))
HANDOFF_STANDALONE = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(level).$(mode).$(corner)=$(HANDOFF_CHECK_DIR)/$(level)/$(mode).$(corner).original.ports,$(HANDOFF_CHECK_DIR)/$(level)/$(mode).$(corner).standalone.ports)))

# FLAT TIMING OF THE HAND-OFF
# Both levels' netlists linked flat with their parasitics, in func at SS with the stand-alone
# constraints, once without port drivers (as the views are written) and once with them. The run
# without drivers also lists the ports whose paths pass through the SRAM.
BLACK_BOX_DIR = $(HANDOFF_CHECK_DIR)/black_box
HANDOFF_TOP_SDC = $(HANDOFF_CHECK_DIR)/essence_bf/essence_bf.func.ss.sdc
STA_RUN = sta -no_splash -exit -threads $(THREADS)
TILE_INSTANCES ?= $(foreach index,0 1 2 3 4 5 6 7,u_tile_$(index))

$(BLACK_BOX_DIR)/flat.%.ports: $(HANDOFF_TOP_SDC) $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) scripts/flat_ports.tcl scripts/port_slacks.tcl
	mkdir -p $(@D)
	$(if $(filter ideal,$*),grep -v '^set_driving_cell' $< > $(@D)/flat.$*.sdc,cp $< $(@D)/flat.$*.sdc)
	CORNER=ss TOP=essence_bf TILE_INSTANCES="$(TILE_INSTANCES)" TOP_NETLIST=$(TOP_FINAL_NETLIST) \
	  TOP_SPEF=$(TOP_FINAL_SPEF) TILE_NETLIST=$(TILE_FINAL_NETLIST) TILE_SPEF=$(TILE_FINAL_SPEF) \
	  MODE_SDC=$(@D)/flat.$*.sdc PORTS=$@.part SRAM_PORTS=$(@D)/flat.$*.sram \
	  $(STA_RUN) scripts/flat_ports.tcl > $(@D)/flat.$*.log 2>&1 || { tail -5 $(@D)/flat.$*.log; exit 1; }
	mv $@.part $@

# TOP LIBERTY NOTES
# The top's Liberty says which of its figures rest on the SRAM's typical-only view.
HANDOFF_SRAM_PORTS = $(BLACK_BOX_DIR)/flat.ideal.sram

$(BLACK_BOX_DIR)/flat.ideal.sram: $(BLACK_BOX_DIR)/flat.ideal.ports

# GATHERING
# $(1) level, $(2) its GDS, netlist, parasitics and abstract
define handoff_level
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2) $(HANDOFF_DIR)/$(1)/
	cp $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/$(1)/$(1).$(mode).$(corner).sdc)) \
	  $(HANDOFF_DIR)/$(1)/
endef

.PHONY: handoff-files handoff-reports check-handoff check-handoff-faults

# The levels' layouts and the tile's views, which the flow builds where they are missing. For a
# build that the flow does not make (the ECO's) it is left empty, and that build's files are
# checked before the hand-off starts.
HANDOFF_LEVELS_BUILT ?= final-tile views-tile $(TOP_DIR)/final/essence_bf.gds $(TOP_DIR)/final/essence_bf.v

handoff-files: $(HANDOFF_LEVELS_BUILT) views-top $(HANDOFF_SDC) $(HANDOFF_SRAM_PORTS) scripts/liberty_notes.py
	rm -rf $(HANDOFF_DIR)
	$(call handoff_level,bf_tile,$(TILE_FINAL_GDS) $(TILE_FINAL_NETLIST) $(TILE_FINAL_SPEF) $(TILE_VIEWS)/bf_tile.lef)
	$(call handoff_level,essence_bf,$(TOP_FINAL_GDS) $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF) $(TOP_VIEW_DIR)/essence_bf.lef)
	cp $(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEWS)/bf_tile.$(corner).lib) $(HANDOFF_DIR)/bf_tile/
	for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) scripts/liberty_notes.py --lib $(TOP_VIEW_DIR)/essence_bf.$$corner.lib --sram-ports $(HANDOFF_SRAM_PORTS) \
	    --out $(HANDOFF_DIR)/essence_bf/essence_bf.$$corner.lib || exit 1; \
	done

# REPORTS
# Latency and stage balance of the hand-off's own netlists and parasitics, into its folder.
HANDOFF_REPORT_LEVELS = TILE_FINAL_NETLIST=$(HANDOFF_DIR)/bf_tile/bf_tile.v TILE_FINAL_SPEF=$(HANDOFF_DIR)/bf_tile/bf_tile.spef \
  TOP_FINAL_NETLIST=$(HANDOFF_DIR)/essence_bf/essence_bf.v TOP_FINAL_SPEF=$(HANDOFF_DIR)/essence_bf/essence_bf.spef

handoff-reports: $(BENCH_DIR)/workload.log
	$(MAKE) --no-print-directory latency-report $(HANDOFF_REPORT_LEVELS) REPORT_DIR=$(HANDOFF_DIR)/reports
	$(MAKE) --no-print-directory stage-balance $(HANDOFF_REPORT_LEVELS) REPORT_DIR=$(HANDOFF_DIR)/reports \
	  STAGE_DIR=$(HANDOFF_CHECK_DIR)/stage_balance

# CONTENTS
# Written last, over every file of the folder: the commit and whether its tree was clean, the build
# folder, the dates of both final layouts, and the sha256 of each file.
HANDOFF_CONTENTS = $(PYTHON) scripts/handoff_contents.py
HANDOFF_LAYOUTS = --layout bf_tile=$(TILE_FINAL_DEF) --layout essence_bf=$(TOP_FINAL_DEF)

.PHONY: handoff-contents check-handoff-contents check-handoff-contents-fault

handoff-contents:
	$(HANDOFF_CONTENTS) write --dir $(HANDOFF_DIR) --build $(BUILD) $(HANDOFF_LAYOUTS)
	cat $(HANDOFF_DIR)/contents.txt

check-handoff-contents:
	$(HANDOFF_CONTENTS) check --dir $(HANDOFF_DIR) --report $(HANDOFF_CHECK_DIR)/contents.rpt

# Every step runs; the target fails afterwards if any failed.
HANDOFF_STEPS = handoff-files handoff-reports check-handoff check-handoff-faults handoff-contents check-handoff-contents

handoff:
	@failed=""; \
	for step in $(HANDOFF_STEPS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "handoff failed:$$failed"; exit 1; fi

# CHECKS OF THE HAND-OFF
# The top by its abstract and its SS view in a wrapper, against flat timing of both levels'
# netlists and parasitics; each stand-alone SDC against the constraints it came from; each
# abstract against its GDS; and the integration notes against the views.
HANDOFF_TOP = $(HANDOFF_DIR)/essence_bf
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
VIEW_RUN = BLOCK=essence_bf BLOCK_LEF=$(HANDOFF_TOP)/essence_bf.lef WRAPPER=$(BLACK_BOX_DIR)/wrapper.v \
  WRAPPER_TOP=essence_bf_boundary CORNER=ss $(OPENROAD_RUN)
HANDOFF_STANDALONE_PORTS = $(foreach entry,$(HANDOFF_STANDALONE),$(subst $(comma), ,$(lastword $(subst =, ,$(entry)))))
comma := ,

# $(1) ideal or driven, $(2) Liberty of the top
define view_session
	$(PYTHON) scripts/black_box_setup.py --netlist $(HANDOFF_TOP)/essence_bf.v --top essence_bf \
	  --sdc $(HANDOFF_TOP)/essence_bf.func.ss.sdc $(if $(filter ideal,$(1)),--no-drivers) \
	  --out-netlist $(BLACK_BOX_DIR)/wrapper.v --out-sdc $(BLACK_BOX_DIR)/view.$(1).sdc
	-BLOCK_LIB=$(2) BOUNDARY_SDC=$(BLACK_BOX_DIR)/view.$(1).sdc PORTS=$(BLACK_BOX_DIR)/view.$(1).ports \
	  PINS=$(BLACK_BOX_DIR)/view.$(1).pins $(VIEW_RUN) -log $(BLACK_BOX_DIR)/view.$(1).log scripts/black_box_ports.tcl > /dev/null
endef

.PHONY: check-handoff-timing check-handoff-abstract check-integration-doc \
  check-handoff-timing-fault check-handoff-sdc-fault check-handoff-abstract-fault check-integration-doc-fault

check-handoff-timing: $(BLACK_BOX_DIR)/flat.ideal.ports $(BLACK_BOX_DIR)/flat.driven.ports $(HANDOFF_STANDALONE_PORTS)
	rm -f $(BLACK_BOX_DIR)/view.*
	$(call view_session,ideal,$(HANDOFF_TOP)/essence_bf.ss.lib)
	$(call view_session,driven,$(HANDOFF_TOP)/essence_bf.ss.lib)
	$(PYTHON) scripts/check_handoff_timing.py $(addprefix --standalone ,$(HANDOFF_STANDALONE)) \
	  --black-box ideal=$(BLACK_BOX_DIR)/flat.ideal.ports,$(BLACK_BOX_DIR)/view.ideal.ports \
	  --black-box driven=$(BLACK_BOX_DIR)/flat.driven.ports,$(BLACK_BOX_DIR)/view.driven.ports \
	  --sram-ports $(BLACK_BOX_DIR)/flat.ideal.sram --pins $(BLACK_BOX_DIR)/view.ideal.pins \
	  --netlist $(HANDOFF_TOP)/essence_bf.v \
	  --source "flat: $(patsubst %/,%,$(dir $(TOP_FINAL_NETLIST))) and $(patsubst %/,%,$(dir $(TILE_FINAL_NETLIST))), func at SS" \
	  --source "view: $(HANDOFF_TOP)/essence_bf.lef, essence_bf.ss.lib, constraints $(HANDOFF_TOP)/essence_bf.func.ss.sdc" \
	  --report $(HANDOFF_DIR)/reports/handoff_timing.rpt

HANDOFF_ABSTRACT_FILES = $(TOP_VIEW_DIR)/essence_bf.lef $(TOP_FINAL_GDS) $(TILE_VIEWS)/bf_tile.lef $(TILE_FINAL_GDS)

check-handoff-abstract: $(HANDOFF_ABSTRACT_FILES)
	$(GDS_PYTHON) scripts/check_abstract.py --lef $(TOP_VIEW_DIR)/essence_bf.lef --gds $(TOP_FINAL_GDS) \
	  --cell essence_bf --tech $(GDS_TECH) --report $(HANDOFF_CHECK_DIR)/abstract_essence_bf.rpt
	$(GDS_PYTHON) scripts/check_abstract.py --lef $(TILE_VIEWS)/bf_tile.lef --gds $(TILE_FINAL_GDS) \
	  --cell bf_tile --tech $(GDS_TECH) --report $(HANDOFF_CHECK_DIR)/abstract_bf_tile.rpt

# Every check runs, also after one has failed, and the target fails afterwards.
HANDOFF_CHECKS = check-handoff-timing check-handoff-abstract check-integration-doc

check-handoff:
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	mkdir -p $(HANDOFF_DIR)/reports; \
	cp $(HANDOFF_CHECK_DIR)/abstract_essence_bf.rpt $(HANDOFF_CHECK_DIR)/abstract_bf_tile.rpt $(HANDOFF_DIR)/reports/ || failed="$$failed reports"; \
	if [ -n "$$failed" ]; then echo "check-handoff failed:$$failed"; exit 1; fi

check-handoff-faults: check-handoff-timing-fault check-handoff-sdc-fault check-handoff-abstract-fault check-integration-doc-fault \
  check-handoff-contents-fault

# FAULT CASES
HANDOFF_FAULT_DIR = $(HANDOFF_CHECK_DIR)/fault

# A view whose ring_out_valid leaves 30 ps later than the layout drives it.
check-handoff-timing-fault: $(BLACK_BOX_DIR)/flat.ideal.ports
	rm -rf $(HANDOFF_FAULT_DIR)/timing && mkdir -p $(HANDOFF_FAULT_DIR)/timing
	$(PYTHON) tests/shift_liberty_pin.py --lib $(HANDOFF_TOP)/essence_bf.ss.lib --pin ring_out_valid --ps 30 \
	  --out $(HANDOFF_FAULT_DIR)/timing/essence_bf.ss.lib
	$(call view_session,ideal,$(HANDOFF_FAULT_DIR)/timing/essence_bf.ss.lib)
	if $(PYTHON) scripts/check_handoff_timing.py \
	  --black-box ideal=$(BLACK_BOX_DIR)/flat.ideal.ports,$(BLACK_BOX_DIR)/view.ideal.ports \
	  --report $(HANDOFF_FAULT_DIR)/timing/handoff_timing.rpt > $(HANDOFF_FAULT_DIR)/timing/judge.log; then \
	  cat $(HANDOFF_FAULT_DIR)/timing/judge.log; echo "check-handoff-timing-fault: the check passed a bad view"; exit 1; fi
	grep '^FAIL view.ideal .*ring_out_valid setup' $(HANDOFF_FAULT_DIR)/timing/judge.log
	rm -f $(BLACK_BOX_DIR)/view.*

# A stand-alone tile SDC whose lane inputs arrive 10 ps later than the budget allows.
HANDOFF_SDC_FAULT = $(HANDOFF_FAULT_DIR)/sdc/bf_tile.func.ss.sdc

check-handoff-sdc-fault: $(HANDOFF_CHECK_DIR)/bf_tile/func.ss.original.ports $(HANDOFF_CHECK_DIR)/bf_tile/bf_tile.func.ss.sdc
	rm -rf $(HANDOFF_FAULT_DIR)/sdc && mkdir -p $(HANDOFF_FAULT_DIR)/sdc
	awk '/^set_input_delay .* -max .*\$$lane_inputs/ { $$5 += 10 } { print }' $(HANDOFF_CHECK_DIR)/bf_tile/bf_tile.func.ss.sdc > $(HANDOFF_SDC_FAULT)
	! cmp -s $(HANDOFF_CHECK_DIR)/bf_tile/bf_tile.func.ss.sdc $(HANDOFF_SDC_FAULT)
	-CORNER=ss MACRO_LEFS= MACRO_LIBS= LEVEL_TOP=bf_tile LEVEL_NETLIST=$(TILE_FINAL_NETLIST) \
	  LEVEL_SPEF=$(TILE_FINAL_SPEF) MODE_SDC=$(HANDOFF_SDC_FAULT) PORTS=$(HANDOFF_FAULT_DIR)/sdc/standalone.ports \
	  $(OPENROAD_RUN) -log $(HANDOFF_FAULT_DIR)/sdc/standalone.log scripts/port_timing.tcl > /dev/null
	if $(PYTHON) scripts/check_handoff_timing.py \
	  --standalone bf_tile.func.ss=$(HANDOFF_CHECK_DIR)/bf_tile/func.ss.original.ports,$(HANDOFF_FAULT_DIR)/sdc/standalone.ports \
	  --report $(HANDOFF_FAULT_DIR)/sdc/handoff_timing.rpt > $(HANDOFF_FAULT_DIR)/sdc/judge.log; then \
	  cat $(HANDOFF_FAULT_DIR)/sdc/judge.log; echo "check-handoff-sdc-fault: the check passed a bad SDC"; exit 1; fi
	grep '^FAIL sdc.bf_tile.func.ss ' $(HANDOFF_FAULT_DIR)/sdc/judge.log

# A top abstract with smp_i[0] moved 1 um north and no obstruction on M7.
HANDOFF_LEF_FAULT = $(HANDOFF_FAULT_DIR)/abstract/essence_bf.lef

check-handoff-abstract-fault: $(HANDOFF_ABSTRACT_FILES)
	rm -rf $(HANDOFF_FAULT_DIR)/abstract && mkdir -p $(HANDOFF_FAULT_DIR)/abstract
	awk '/^  PIN smp_i\[0\]$$/ { pin = 1 } pin && /^ *RECT / { $$3 += 1; $$5 += 1; pin = 0 } \
	  /^  OBS$$/ { obs = 1 } obs && /LAYER M7 ;/ { skip = 2 } skip { skip--; next } { print }' \
	  $(TOP_VIEW_DIR)/essence_bf.lef > $(HANDOFF_LEF_FAULT)
	! cmp -s $(TOP_VIEW_DIR)/essence_bf.lef $(HANDOFF_LEF_FAULT)
	if $(GDS_PYTHON) scripts/check_abstract.py --lef $(HANDOFF_LEF_FAULT) --gds $(TOP_FINAL_GDS) \
	  --cell essence_bf --tech $(GDS_TECH) --report $(HANDOFF_FAULT_DIR)/abstract/abstract.rpt \
	  > $(HANDOFF_FAULT_DIR)/abstract/judge.log; then \
	  cat $(HANDOFF_FAULT_DIR)/abstract/judge.log; echo "check-handoff-abstract-fault: the check passed a bad abstract"; exit 1; fi
	test $$(grep -cE '^FAIL abstract\.essence_bf\.(pins|obstructions) ' $(HANDOFF_FAULT_DIR)/abstract/judge.log) -eq 2
	grep '^FAIL' $(HANDOFF_FAULT_DIR)/abstract/judge.log

# INTEGRATION NOTES
DOC_CHECK = $(PYTHON) scripts/check_integration_doc.py --lef $(HANDOFF_TOP)/essence_bf.lef \
  $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF_TOP)/essence_bf.$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--sdc $(mode).$(corner)=$(HANDOFF_TOP)/essence_bf.$(mode).$(corner).sdc))

check-integration-doc:
	$(DOC_CHECK) --doc doc/integration.rst --report $(HANDOFF_DIR)/reports/integration_doc.rpt

# Notes that give the ring output on M5 and M7, and 10 ps more insertion at SS.
check-integration-doc-fault:
	rm -rf $(HANDOFF_FAULT_DIR)/doc && mkdir -p $(HANDOFF_FAULT_DIR)/doc
	awk '/^   \* - ``ring_out_i``/ { ring = 1 } ring && /^     - M4, M6$$/ { $$0 = "     - M5, M7"; ring = 0 } \
	  /^   \* - SS$$/ { ss = 1 } ss && ++row == 3 { $$0 = "     - " $$2 + 10; ss = 0 } { print }' \
	  doc/integration.rst > $(HANDOFF_FAULT_DIR)/doc/integration.rst
	! cmp -s doc/integration.rst $(HANDOFF_FAULT_DIR)/doc/integration.rst
	if $(DOC_CHECK) --doc $(HANDOFF_FAULT_DIR)/doc/integration.rst --report $(HANDOFF_FAULT_DIR)/doc/integration_doc.rpt \
	  > $(HANDOFF_FAULT_DIR)/doc/judge.log; then \
	  cat $(HANDOFF_FAULT_DIR)/doc/judge.log; echo "check-integration-doc-fault: the check passed wrong notes"; exit 1; fi
	test $$(grep -cE '^FAIL doc\.(pins|clocks) ' $(HANDOFF_FAULT_DIR)/doc/judge.log) -eq 2
	grep '^FAIL' $(HANDOFF_FAULT_DIR)/doc/judge.log

# HAND-OFF CONTENTS
# A small hand-off of two project files must pass as written, and fail once one file has changed
# after the list was written and another has been added beside it.
CONTENTS_FAULT_DIR = $(HANDOFF_FAULT_DIR)/contents

check-handoff-contents-fault:
	rm -rf $(CONTENTS_FAULT_DIR) && mkdir -p $(CONTENTS_FAULT_DIR)/handoff/essence_bf
	cp constraints/essence_bf.func.sdc constraints/essence_bf.common.sdc $(CONTENTS_FAULT_DIR)/handoff/essence_bf/
	$(HANDOFF_CONTENTS) write --dir $(CONTENTS_FAULT_DIR)/handoff --build $(BUILD) \
	  --layout essence_bf=constraints/essence_bf.func.sdc > /dev/null
	$(HANDOFF_CONTENTS) check --dir $(CONTENTS_FAULT_DIR)/handoff --report $(CONTENTS_FAULT_DIR)/good.rpt > /dev/null
	echo '# changed' >> $(CONTENTS_FAULT_DIR)/handoff/essence_bf/essence_bf.func.sdc
	touch $(CONTENTS_FAULT_DIR)/handoff/essence_bf/extra.sdc
	if $(HANDOFF_CONTENTS) check --dir $(CONTENTS_FAULT_DIR)/handoff --report $(CONTENTS_FAULT_DIR)/contents.rpt \
	  > $(CONTENTS_FAULT_DIR)/judge.log; then \
	  cat $(CONTENTS_FAULT_DIR)/judge.log; echo "check-handoff-contents-fault: the check passed a changed hand-off"; exit 1; fi
	test $$(grep -cE '^FAIL contents\.(files|checksums) ' $(CONTENTS_FAULT_DIR)/judge.log) -eq 2
	grep '^FAIL' $(CONTENTS_FAULT_DIR)/judge.log
