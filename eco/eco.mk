# Release 1.2: the 4 KiB page rule of prefetch, as an ECO on release 1.1's final database
# Release 1.1's RTL, bench, model and flow stay as they are, so that the targets before this file build its
# database. The ECO applies the patches of this folder to copies, synthesizes the patched RTL with the
# flow's settings, finds the registers whose next state changed (eco/cones.py), copies their new cones into
# the final database with every cell held (eco/patch_db.py), routes the changed nets with every other wire
# held (eco/route_nets.py), reads the routed die with the router's checker as release 1.1's DRC stage does,
# and then runs release 1.1's timing ECO and finishing on it as flow variant eco1.
ECO1_WORK = build/eco1
ECO1_SOURCES = $(ECO1_WORK)/src
ECO1_PATCHES = eco/prefetch_page_rtl.patch eco/prefetch_page_model.patch eco/prefetch_page_bench.patch
ECO1_DESIGN = $(ECO1_WORK)/design.json
ECO1_CONFIG = signoff/beryl_btb_eco1.toml
ECO1_ORFS = $(ROUTE_ORFS) FLOW_VARIANT=eco1
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/beryl_btb/eco1
ECO1_REPORTS = $(FLOW_WORK)/reports/asap7/beryl_btb/eco1
ECO1_LOGS = $(FLOW_WORK)/logs/asap7/beryl_btb/eco1
ECO1_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
# Filler cells within this distance of a new cell's place make room for it (um).
ECO1_WINDOW_UM = 3
# rounds of routing that take the held nets of corner-spacing markers into the route (eco/route_nets.py)
ECO1_ROUTE_ROUNDS = 4

.PHONY: eco1-sources eco1-model eco1-synth eco1-cones eco1 eco1-signoff eco1-own-checks eco1-test eco1-handoff

# patched copies of the RTL, the bench, the model and its harness, and the design description that names them
eco1-sources:
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb model $(ECO1_SOURCES)/
	mkdir -p $(ECO1_SOURCES)/tests
	cp -r tests/harness $(ECO1_SOURCES)/tests/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
		d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
		d["model"] = sys.argv[1] + "/" + d["model"]; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO1_SOURCES) $(ECO1_DESIGN)

# the patched reference model against the patched RTL
eco1-model: eco1-sources
	python3 $(ECO1_SOURCES)/model/compare.py --build $(abspath $(ECO1_WORK)/model) --seeds $(MODEL_SEEDS)

# the patched RTL through the flow's synthesis
eco1-synth: eco1-sources
	$(ORFS) FLOW_VARIANT=eco1 VERILOG_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')" synth
	python3 scripts/flow_summary.py synth $(ECO1_REPORTS)/synth_stat.txt

# changed registers and their new cones, against release 1.1's synthesized netlist
eco1-cones: eco1-synth
	python3 eco/cones.py --old $(FLOW_RESULTS)/1_2_yosys.v --new $(ECO1_RESULTS)/1_2_yosys.v \
		--liberty "$(ECO1_LIBERTY)/*_SS_nldm_2*.lib*" $(foreach m,$(MACRO_MASTERS),$(ECO1_LIBERTY)/$(m).lib) \
		--prefix eco1 --out $(ECO1_RESULTS)/eco1_cones.json > $(ECO1_REPORTS)/eco1_cones.txt \
		|| { cat $(ECO1_REPORTS)/eco1_cones.txt; exit 1; }
	cat $(ECO1_REPORTS)/eco1_cones.txt

MACRO_MASTERS = fakeram_256x64 fakeregfile_128x64 fakeram7_64x28

# the ECO database: cones copied and placed, changed nets routed, timing repaired, finished to GDS
eco1: gds eco1-cones
	mkdir -p $(ECO1_LOGS)
	ECO_INPUT=$(FLOW_RESULTS)/6_final.odb ECO_OUTPUT=$(ECO1_RESULTS)/eco1_1_patch.odb \
		ECO_PATCH=$(ECO1_RESULTS)/eco1_cones.json ECO_NETS=$(ECO1_RESULTS)/eco1_nets.txt \
		ECO_REPORT=$(ECO1_REPORTS)/eco1_patch.rpt ECO_WINDOW_UM=$(ECO1_WINDOW_UM) ECO_THREADS=$(ROUTE_CORES) \
		MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
		openroad -python -exit eco/patch_db.py > $(ECO1_LOGS)/eco1_1_patch.log 2>&1 \
		|| { tail -5 $(ECO1_LOGS)/eco1_1_patch.log; exit 1; }
	grep '^ECO patch: [0-9]' $(ECO1_REPORTS)/eco1_patch.rpt
	# flow/eco.tcl loads 5_3_drc_repair.odb, so the routed ECO database takes that name in the variant
	ECO_ROUTE_INPUT=$(ECO1_RESULTS)/eco1_1_patch.odb ECO_ROUTE_OUTPUT=$(ECO1_RESULTS)/5_3_drc_repair.odb \
		ECO_ROUTE_NETS=$(ECO1_RESULTS)/eco1_nets.txt ECO_ROUTE_WORK=$(ECO1_WORK)/route \
		ECO_ROUTE_THREADS=$(ROUTE_CORES) ECO_ROUTE_LAST_PASS=$(DRC_REPAIR_LAST_PASS) ECO_ROUTE_ROUNDS=$(ECO1_ROUTE_ROUNDS) \
		ECO_ROUTE_REPORT=$(ECO1_REPORTS)/eco1_2_route.rpt \
		openroad -python -exit eco/route_nets.py > $(ECO1_LOGS)/eco1_2_route.log 2>&1 \
		|| { tail -5 $(ECO1_LOGS)/eco1_2_route.log; exit 1; }
	cat $(ECO1_REPORTS)/eco1_2_route.rpt
	$(MAKE) --no-print-directory drc-scan-round DRC_SCAN_DB=$(ECO1_RESULTS)/5_3_drc_repair.odb DRC_SCAN_ROUND=eco1 \
		FLOW_REPORTS=$(ECO1_REPORTS)
	head -1 $(FLOW_REPORTS)/5_3_drc_scan_1.txt $(ECO1_REPORTS)/5_3_drc_scan_eco1.txt
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_3_drc_repair.sdc
	rm -f $(ECO1_RESULTS)/5_4_eco_swaps.txt $(ECO1_RESULTS)/5_4_eco.odb
	$(ECO1_ORFS) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	if [ -f $(ECO1_RESULTS)/5_4_eco_swaps.txt ]; then \
		$(ECO1_ORFS) RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply run; \
	fi
	cp $(ECO1_RESULTS)/5_4_eco.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_RESULTS)/5_4_eco.odb $(ECO1_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_ORFS) NUM_CORES=$(ROUTE_CORES) do-6_report do-gds

# sign-off of the ECO database and the project's own checks on it
eco1-signoff: eco1
	status=0; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/eco1 --record || status=1; \
	$(MAKE) eco1-own-checks || status=1; \
	exit $$status

# The chains, the floorplan's plan and the feed points are release 1.1's, since the ECO keeps every
# register, the outline and the grid. The capture patterns are checked against the patched netlist.
eco1-own-checks:
	status=0; \
	$(MAKE) own-checks OWN_CHECKS_ODB=$(ECO1_RESULTS)/6_final.odb OWN_CHECKS_REFERENCE=$(ECO1_RESULTS)/1_2_yosys.v \
		OWN_CHECKS_CHAINS=$(FLOW_RESULTS)/scan_chains.txt OWN_CHECKS_WORK=$(ECO1_WORK)/own-checks || status=1; \
	openroad -python -exit scripts/check_layout.py --odb $(ECO1_RESULTS)/6_final.odb --config $(FLOW_CONFIG) \
		--netlist $(ECO1_RESULTS)/1_2_yosys.v || status=1; \
	$(MAKE) observe-final OBSERVE_ODB=$(ECO1_RESULTS)/6_final.odb OBSERVE_WORK=$(ECO1_WORK)/observe || status=1; \
	$(MAKE) own-ir IR_ODB=$(ECO1_RESULTS)/6_final.odb IR_SPEF=$(ECO1_RESULTS)/6_final.spef \
		IR_WORK=$(ECO1_WORK)/own-ir || status=1; \
	exit $$status

# what CI runs: the patches apply, and the patched bench passes on the patched RTL
eco1-test: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco1-test

# integration views and chain definition of the ECO database
eco1-handoff:
	$(MAKE) handoff handoff-check-test FLOW_RESULTS=$(ECO1_RESULTS) HANDOFF_DIR=$(ECO1_WORK)/handoff
