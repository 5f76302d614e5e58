FLOW_CONFIG = flow/config.mk
FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/beryl_btb/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/beryl_btb/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/beryl_btb/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. RVT and SLVT stay out of
# mapping and repair: the Vt plan places SLVT, and RVT serves only the clock gates.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL

# Variables given to the top make stay out of the flow's own make, which would take them for its own.
ORFS = env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=8 DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

.PHONY: synth floorplan place cts route eco gds flow-clean check-layout-test check-layout-final removed-cells \
	drc-markers-test

synth:
	$(ORFS) synth
	python3 scripts/flow_summary.py synth $(FLOW_REPORTS)/synth_stat.txt

FLOW_PLAN = $(FLOW_WORK)/objects/asap7/beryl_btb/base/floorplan/plan.json

floorplan: synth
	$(ORFS) floorplan
	openroad -python -exit scripts/ir_estimate.py --odb $(FLOW_RESULTS)/2_floorplan.odb --plan $(FLOW_PLAN) \
		--report $(FLOW_REPORTS)/2_ir_estimate.txt --sources $(FLOW_RESULTS)/power_sources.toml

place: floorplan
	$(ORFS) place
	openroad -python -exit scripts/check_layout.py --odb $(FLOW_RESULTS)/3_place.odb --config $(FLOW_CONFIG)

# Placement is repaired at the slow corner of synthesis alone. From the clock tree on, every stage loads the
# slow and the fast corner, so that hold is repaired where it binds. The stock metrics reports are skipped
# there, because their checks from the inputs take minutes once port delays refer to register clock pins;
# the stage hooks write the timing and clock reports instead.
ROUTE_ORFS = $(ORFS) CORNERS='slow fast' SKIP_REPORT_METRICS=1

cts: place
	$(ROUTE_ORFS) cts

# Detailed routing runs alone and takes most of the run, so routing and finishing get 14 threads.
ROUTE_CORES = 14

# The router's first pass over this block takes about an hour on 14 threads and each further pass as long
# or longer while violations are spread over the die (runs/route-3.rst). ROUTE_LAST_PASS ends the router
# after that pass, counted from 0, for a trial that must reach the GDS within hours, and leaves the
# violations of that pass in it.
ROUTE_LAST_PASS ?= 64

route: cts
	$(ROUTE_ORFS) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(ROUTE_LAST_PASS) route

# DRC scan and repair on the routed database (runs/route-17.rst)
# Detailed routing ends with its own count at 0, yet the router's checker, run on the routed die, finds
# markers on the borders of the router's work regions, and sign-off reported one of them (an M3 corner
# spacing in route-16). The stage reads the die in tiles with that checker (flow/drc_scan.tcl, in
# DRC_SCAN_PARTS sessions side by side) and writes a summary of its markers to the reports folder
# (5_3_drc_scan_0.txt; scripts/drc_markers.py). It then routes again the nets named in DRC_REPAIR_NETS,
# one marker's nets to a line, while every other signal net is held as fixed wiring (flow/drc_repair.py),
# and reads the die again (5_3_drc_scan_1.txt). The list names the nets of the markers that sign-off
# reported on the same layout, since the stages before repeat exactly: rerouted so, route-16's marker went
# and sign-off's routing check found nothing else (route-18, at commit 05144e6). A new layout starts with
# an empty list. Rerouting the nets of all 65 markers that the scan finds between two
# nets left 68 corner spacings and a short against the held wires (route-17), because the router does not
# keep corner spacing to them, so the list stays as short as sign-off allows. An empty list leaves the
# database as routed. The stage runs ahead of the ECO stage, so that timing is repaired on the wires that
# stay.
DRC_DB = $(FLOW_RESULTS)/5_3_drc_repair.odb
DRC_SCAN_WORK = $(FLOW_WORK)/drc_scan
DRC_SCAN_PARTS = 7
DRC_SCAN_THREADS = 2
DRC_SCAN_TILE = 16
DRC_SCAN_OVERLAP = 0.5
DRC_REPAIR_NETS = flow/drc_repair_nets.txt
# Hold buffers: a register pin that sign-off finds short of hold at FF, where the ECO stage has no cell
# left to slow (an input port into its register through an input buffer that is RVT already), takes a
# buffer ahead of it. The buffers are placed with every other cell held and their nets routed with every
# other wire held, by the ECO scripts of eco/ (runs/eco-1.rst), and the die is read again.
# A register in HOLD_FLOPS takes the SLVT flavour of its flop, which gains about 2 ps of hold on its data
# input and keeps every route.
HOLD_BUFFER_PINS = flow/hold_buffer_pins.txt
HOLD_FLOPS = flow/hold_flops.txt
HOLD_BUFFER_CELL = BUFx2_ASAP7_75t_R
HOLD_ROUTE_ROUNDS = 4
# The router reaches its final count within a few passes on a repair this small; 16 bounds a repair that
# cannot finish.
DRC_REPAIR_LAST_PASS = 16

# $(call drc_scan,database,round): the tiles of one database, and a summary of their markers
define drc_scan
	rm -rf $(DRC_SCAN_WORK)/$(2) && mkdir -p $(DRC_SCAN_WORK)/$(2)
	status=0; pids=; \
	for part in $$(seq 0 $$(($(DRC_SCAN_PARTS) - 1))); do \
		DRC_SCAN_DB=$(1) DRC_SCAN_OUT=$(DRC_SCAN_WORK)/$(2) DRC_SCAN_PART=$$part DRC_SCAN_PARTS=$(DRC_SCAN_PARTS) \
		DRC_SCAN_TILE=$(DRC_SCAN_TILE) DRC_SCAN_OVERLAP=$(DRC_SCAN_OVERLAP) \
		openroad -exit -no_init -threads $(DRC_SCAN_THREADS) flow/drc_scan.tcl \
			> $(DRC_SCAN_WORK)/$(2)/part_$$part.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then tail -5 $(DRC_SCAN_WORK)/$(2)/part_*.log; exit 1; fi
	python3 scripts/drc_markers.py $(DRC_SCAN_WORK)/$(2) --nets $(DRC_SCAN_WORK)/$(2)/nets.txt \
		--summary $(FLOW_REPORTS)/5_3_drc_scan_$(2).txt
endef

$(DRC_DB): $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc flow/drc_scan.tcl flow/drc_repair.py \
		scripts/drc_markers.py $(DRC_REPAIR_NETS) $(HOLD_BUFFER_PINS) flow/hold_patch.py eco/patch_db.py eco/route_nets.py \
		$(HOLD_FLOPS) flow/hold_flops.py
	rm -f $(DRC_DB) $(FLOW_REPORTS)/5_3_drc_scan_*.txt
	cp $(FLOW_RESULTS)/5_route.odb $(DRC_DB).part
	$(call drc_scan,$(DRC_DB).part,0)
	if grep -qv '^[[:space:]]*\(#.*\)\?$$' $(DRC_REPAIR_NETS); then \
		DRC_REPAIR_INPUT=$(DRC_DB).part DRC_REPAIR_OUTPUT=$(DRC_DB).part DRC_REPAIR_NETS=$(DRC_REPAIR_NETS) \
		DRC_REPAIR_WORK=$(DRC_SCAN_WORK)/repair DRC_REPAIR_THREADS=$(ROUTE_CORES) \
		DRC_REPAIR_LAST_PASS=$(DRC_REPAIR_LAST_PASS) DRC_REPAIR_REPORT=$(FLOW_REPORTS)/5_3_drc_repair.rpt \
		openroad -python -exit flow/drc_repair.py > $(FLOW_LOGS)/5_3_drc_repair.log 2>&1 \
			|| { tail -5 $(FLOW_LOGS)/5_3_drc_repair.log; exit 1; }; \
		grep '^DRC repair' $(FLOW_LOGS)/5_3_drc_repair.log; \
		$(MAKE) --no-print-directory drc-scan-round DRC_SCAN_DB=$(DRC_DB).part DRC_SCAN_ROUND=1 || exit 1; \
	fi
	if grep -qv '^[[:space:]]*\(#.*\)\?$$' $(HOLD_BUFFER_PINS); then \
		python3 flow/hold_patch.py --pins $(HOLD_BUFFER_PINS) --cell $(HOLD_BUFFER_CELL) \
			--out $(DRC_SCAN_WORK)/hold_patch.json || exit 1; \
		ECO_INPUT=$(DRC_DB).part ECO_OUTPUT=$(DRC_DB).hold ECO_PATCH=$(DRC_SCAN_WORK)/hold_patch.json \
		ECO_NETS=$(DRC_SCAN_WORK)/hold_nets.txt ECO_REPORT=$(FLOW_REPORTS)/5_3_hold_buffers.rpt ECO_WINDOW_UM=3 \
		ECO_THREADS=$(ROUTE_CORES) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
		openroad -python -exit eco/patch_db.py > $(FLOW_LOGS)/5_3_hold_buffers.log 2>&1 \
			|| { tail -5 $(FLOW_LOGS)/5_3_hold_buffers.log; exit 1; }; \
		grep '^ECO patch: [0-9]' $(FLOW_REPORTS)/5_3_hold_buffers.rpt; \
		ECO_ROUTE_INPUT=$(DRC_DB).hold ECO_ROUTE_OUTPUT=$(DRC_DB).part ECO_ROUTE_NETS=$(DRC_SCAN_WORK)/hold_nets.txt \
		ECO_ROUTE_WORK=$(DRC_SCAN_WORK)/hold_route ECO_ROUTE_THREADS=$(ROUTE_CORES) \
		ECO_ROUTE_LAST_PASS=$(DRC_REPAIR_LAST_PASS) ECO_ROUTE_ROUNDS=$(HOLD_ROUTE_ROUNDS) \
		ECO_ROUTE_REPORT=$(FLOW_REPORTS)/5_3_hold_route.rpt \
		openroad -python -exit eco/route_nets.py > $(FLOW_LOGS)/5_3_hold_route.log 2>&1 \
			|| { tail -5 $(FLOW_LOGS)/5_3_hold_route.log; exit 1; }; \
		cat $(FLOW_REPORTS)/5_3_hold_route.rpt; \
		rm -f $(DRC_DB).hold; \
		$(MAKE) --no-print-directory drc-scan-round DRC_SCAN_DB=$(DRC_DB).part DRC_SCAN_ROUND=hold || exit 1; \
	fi
	if grep -qv '^[[:space:]]*\(#.*\)\?$$' $(HOLD_FLOPS); then \
		HOLD_FLOPS_INPUT=$(DRC_DB).part HOLD_FLOPS_OUTPUT=$(DRC_DB).part HOLD_FLOPS=$(HOLD_FLOPS) \
		openroad -python -exit flow/hold_flops.py > $(FLOW_LOGS)/5_3_hold_flops.log 2>&1 \
			|| { tail -5 $(FLOW_LOGS)/5_3_hold_flops.log; exit 1; }; \
		grep 'registers moved' $(FLOW_LOGS)/5_3_hold_flops.log; \
	fi
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_3_drc_repair.sdc
	mv $(DRC_DB).part $(DRC_DB)

.PHONY: drc-scan-round
drc-scan-round:
	$(call drc_scan,$(DRC_SCAN_DB),$(DRC_SCAN_ROUND))

# timing repair on the routed database
# The ECO stage times the routed block after the DRC repair on its own extraction and repairs what misses by
# threshold-voltage swaps, which keep every route, and a second session applies them to that database, whose patch
# wires the extraction would drop. ECO_REROUTE=1 adds repair with new cells and routes the changed nets
# again. The stage hands its database to the finishing stage in place of the stock fill step, which this
# block does not use.
ECO_DB = $(FLOW_RESULTS)/5_4_eco.odb

# ECO=0 leaves the DRC scan and repair and the ECO stage out, and the finishing stage then reads the routed
# database as it is.
ECO ?= 1

eco: route
ifneq ($(ECO),0)
	$(MAKE) --no-print-directory $(ECO_DB)
endif

$(ECO_DB): $(DRC_DB) flow/eco.tcl flow/eco_apply.tcl
	rm -f $(FLOW_RESULTS)/5_4_eco_swaps.txt $(ECO_DB)
	$(ROUTE_ORFS) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(ROUTE_LAST_PASS) \
		RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	if [ -f $(FLOW_RESULTS)/5_4_eco_swaps.txt ]; then \
		$(ROUTE_ORFS) RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply run; \
	fi
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/6_1_fill.odb

gds: eco
	$(ROUTE_ORFS) NUM_CORES=$(ROUTE_CORES) finish

flow-clean:
	rm -rf $(FLOW_WORK)

# The layout check must fail on a broken copy of the placed database and on a configuration that routes
# signals above M7. The broken copy also lacks an observation flop, which both the layout check and the
# list of removed cells must report.
FLOW_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
CHECK_LAYOUT_WORK = $(FLOW_WORK)
CHECK_LAYOUT_BAD = $(CHECK_LAYOUT_WORK)/check_layout_bad.odb

check-layout-test: place
	mkdir -p $(CHECK_LAYOUT_WORK)
	openroad -python -exit tests/cases/check_layout_bad.py --odb $(FLOW_RESULTS)/3_place.odb \
		--out $(CHECK_LAYOUT_BAD)
	! openroad -python -exit scripts/check_layout.py --odb $(CHECK_LAYOUT_BAD) --config $(FLOW_CONFIG) \
		--netlist $(FLOW_NETLIST) > $(CHECK_LAYOUT_WORK)/check_layout_bad.txt
	cat $(CHECK_LAYOUT_WORK)/check_layout_bad.txt
	grep -q '^FAIL  observation flops: .*; missing ' $(CHECK_LAYOUT_WORK)/check_layout_bad.txt
	! openroad -python -exit scripts/check_layout.py --odb $(FLOW_RESULTS)/3_place.odb \
		--config tests/cases/check_layout_bad_config.mk
	! openroad -python -exit scripts/removed_cells.py --odb $(CHECK_LAYOUT_BAD) --netlist $(FLOW_NETLIST) \
		> $(CHECK_LAYOUT_WORK)/removed_cells_bad.txt
	cat $(CHECK_LAYOUT_WORK)/removed_cells_bad.txt
	grep -q '^FAIL  observation cells: .*(flop)' $(CHECK_LAYOUT_WORK)/removed_cells_bad.txt

check-layout-final:
	openroad -python -exit scripts/check_layout.py --odb $(FLOW_RESULTS)/6_final.odb --config $(FLOW_CONFIG) \
		--netlist $(FLOW_NETLIST)

# what the floorplan's removal of dead logic, buffer removal and tie repair took from the netlist
removed-cells:
	openroad -python -exit scripts/removed_cells.py --odb $(FLOW_RESULTS)/2_1_floorplan.odb \
		--netlist $(FLOW_NETLIST)

# The markers' merge must choose the nets of the markers between two nets, once per marker seen in two
# tiles, and must fail on a report line that it cannot parse and on a tile that has not reported.
DRC_MARKERS_WORK = $(FLOW_WORK)/drc_markers_test

drc-markers-test:
	mkdir -p $(DRC_MARKERS_WORK)
	python3 scripts/drc_markers.py tests/cases/drc_scan_good --nets $(DRC_MARKERS_WORK)/nets.txt
	diff $(DRC_MARKERS_WORK)/nets.txt tests/cases/drc_scan_good/expected_nets.txt
	! python3 scripts/drc_markers.py tests/cases/drc_scan_bad > $(DRC_MARKERS_WORK)/bad.txt
	cat $(DRC_MARKERS_WORK)/bad.txt
	grep -q "^drc_markers: FAIL .*cannot parse 'violation type: Short'" $(DRC_MARKERS_WORK)/bad.txt
	! python3 scripts/drc_markers.py tests/cases/drc_scan_missing > $(DRC_MARKERS_WORK)/missing.txt
	cat $(DRC_MARKERS_WORK)/missing.txt
	grep -q '^drc_markers: FAIL tile .*tile_1.box was not checked' $(DRC_MARKERS_WORK)/missing.txt
