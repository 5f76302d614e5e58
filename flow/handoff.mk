HANDOFF_DIR ?= build/handoff
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_SPEF ?= $(FLOW_RESULTS)/6_final.spef
HANDOFF_MODES = func shift capture mbist
HANDOFF_CORNERS = slow fast typical

# Timing views read the extracted SPEF. HANDOFF_PARASITICS=estimate puts placement estimates in its place, so
# that the scripts can be tried on a placed database. The GDS and SPEF views are still copies of HANDOFF_GDS
# and HANDOFF_SPEF, which must then name the trial's own files.
HANDOFF_PARASITICS ?= spef
HANDOFF_PARASITICS_FILE = $(if $(filter estimate,$(HANDOFF_PARASITICS)),,$(HANDOFF_SPEF))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/beryl_btb,.gds .lef .v _pg.v .spef _chains.json \
	$(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))

HANDOFF_LIBRARIES = $(HANDOFF_DIR)/libraries.txt
HANDOFF_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
HANDOFF_OPENROAD = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_PARASITICS_FILE) \
	HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) HANDOFF_LIBRARIES=$(HANDOFF_LIBRARIES) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -threads 4 -no_init -no_splash -exit
HANDOFF_TIMING_INPUTS = $(HANDOFF_ODB) $(HANDOFF_PARASITICS_FILE) $(HANDOFF_LIBRARIES) \
	$(wildcard constraints/*.sdc) flow/handoff/open.tcl

HANDOFF_CHECK = HANDOFF_MODES='$(HANDOFF_MODES)' HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	openroad -no_init -no_splash -exit flow/handoff/check.tcl

.PHONY: handoff handoff-check-test

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/ports.txt
	HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_CHECK)

# The view check must fail on a copy of the views in which the abstract lacks tdo and the slow Liberty
# names its cell beryl_btb_core, and for exactly those faults.
HANDOFF_BAD_DIR = $(HANDOFF_DIR)-bad

handoff-check-test: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/ports.txt
	tclsh tests/cases/handoff_bad_views.tcl $(HANDOFF_DIR) $(HANDOFF_BAD_DIR)
	if HANDOFF_DIR=$(HANDOFF_BAD_DIR) $(HANDOFF_CHECK) > $(HANDOFF_BAD_DIR).log 2>&1; then \
		echo "view check passed a LEF without tdo and a misnamed Liberty cell"; exit 1; fi
	grep "^FAIL  beryl_btb.lef  *ports as the RTL  *missing 1 (tdo)$$" $(HANDOFF_BAD_DIR).log
	grep "^FAIL  beryl_btb_slow.lib  *cells of beryl_btb_slow  *beryl_btb_core, wanted beryl_btb$$" $(HANDOFF_BAD_DIR).log
	grep "^handoff: 3 checks failed$$" $(HANDOFF_BAD_DIR).log

# Each view is written beside its final name and moved there once it holds something.

# kit libraries by corner, as the flow resolves them
$(HANDOFF_LIBRARIES): $(FLOW_CONFIG)
	mkdir -p $(@D)
	$(ORFS) print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS > $@.part
	mv $@.part $@

# port bits of the RTL top, one "direction name" a line
$(HANDOFF_DIR)/ports.txt: $(HANDOFF_LIBRARIES) design.json $(HANDOFF_RTL)
	yosys -q -p "read_liberty -lib $$(sed -n 's/^TC_NLDM_LIB_FILES: //p; s/^ADDITIONAL_LIBS: //p' $< | tr '\n' ' '); \
		read_slang $(HANDOFF_RTL) --top beryl_btb; splitnets -ports beryl_btb; \
		tee -q -o $@.input select -list beryl_btb/i:*; tee -q -o $@.output select -list beryl_btb/o:*"
	sed 's|^beryl_btb/|input |' $@.input > $@.part
	sed 's|^beryl_btb/|output |' $@.output >> $@.part
	rm $@.input $@.output
	test -s $@.part
	mv $@.part $@

$(HANDOFF_DIR)/beryl_btb.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@.part
	test -s $@.part
	mv $@.part $@

$(HANDOFF_DIR)/beryl_btb.spef: $(HANDOFF_SPEF)
	mkdir -p $(@D)
	cp $< $@.part
	test -s $@.part
	mv $@.part $@

# scan chains traced from the scan ports of the final database
$(HANDOFF_DIR)/beryl_btb_chains.json: $(HANDOFF_ODB) scripts/chain_def.py
	mkdir -p $(@D)
	openroad -python -exit scripts/chain_def.py --odb $(HANDOFF_ODB) --out $@.part
	test -s $@.part
	mv $@.part $@

$(HANDOFF_DIR)/beryl_btb.lef: $(HANDOFF_ODB) flow/handoff/lef.tcl
	mkdir -p $(@D)
	HANDOFF_OUT=$@.part $(HANDOFF_OPENROAD) flow/handoff/lef.tcl
	test -s $@.part
	mv $@.part $@

$(HANDOFF_DIR)/beryl_btb.v $(HANDOFF_DIR)/beryl_btb_pg.v &: $(HANDOFF_ODB) flow/handoff/netlist.tcl
	mkdir -p $(@D)
	HANDOFF_OUT=$(HANDOFF_DIR)/beryl_btb.v.part HANDOFF_PG_OUT=$(HANDOFF_DIR)/beryl_btb_pg.v.part \
		$(HANDOFF_OPENROAD) flow/handoff/netlist.tcl
	test -s $(HANDOFF_DIR)/beryl_btb.v.part
	test -s $(HANDOFF_DIR)/beryl_btb_pg.v.part
	mv $(HANDOFF_DIR)/beryl_btb.v.part $(HANDOFF_DIR)/beryl_btb.v
	mv $(HANDOFF_DIR)/beryl_btb_pg.v.part $(HANDOFF_DIR)/beryl_btb_pg.v

# Liberty by corner, with the functional constraints
# Each corner has a session of its own, because write_timing_model merges the arrivals of every corner loaded.
$(HANDOFF_DIR)/beryl_btb_%.lib: $(HANDOFF_TIMING_INPUTS) flow/handoff/liberty.tcl
	HANDOFF_CORNERS=$* HANDOFF_SDC=constraints/func.sdc HANDOFF_OUT=$@.part \
		$(HANDOFF_OPENROAD) flow/handoff/liberty.tcl
	test -s $@.part
	mv $@.part $@

# constraints by mode, with the port budgets resolved at the slow and the fast corner
$(HANDOFF_DIR)/beryl_btb_%.sdc: constraints/%.sdc $(HANDOFF_TIMING_INPUTS) flow/handoff/sdc.tcl
	HANDOFF_CORNERS='slow fast' HANDOFF_SDC=$< HANDOFF_OUT=$@.part \
		$(HANDOFF_OPENROAD) flow/handoff/sdc.tcl
	test -s $@.part
	mv $@.part $@
