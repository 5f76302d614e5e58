IR_MAKEFILE := $(lastword $(MAKEFILE_LIST))

FLOW_WORK ?= build/flow
FLOW_RESULTS ?= $(FLOW_WORK)/results/asap7/beryl_btb/base
IR_ODB ?= $(FLOW_RESULTS)/6_final.odb
IR_SPEF ?= $(FLOW_RESULTS)/6_final.spef
IR_PLAN ?= $(FLOW_WORK)/objects/asap7/beryl_btb/base/floorplan/plan.json
IR_WORK ?= build/own-ir
IR_LIMIT_PCT ?= 3.0

# A database without extracted parasitics is analysed only when IR_PARASITICS=estimate is given.
IR_PARASITICS ?= spef
IR_PARASITICS_ARGS = $(if $(filter estimate,$(IR_PARASITICS)),--estimate-parasitics,--spef $(IR_SPEF))
IR_POWER = workload=$(IR_WORK)/workload/power_workload.txt mbist=$(IR_WORK)/mbist/power_mbist.txt
IR_SELFTEST = $(IR_WORK)/selftest

.PHONY: own-ir own-ir-selftest check-power-sources check-power-sources-test

# static IR at 1.25 times the heavier of the workload and MBIST runs
own-ir:
	@case "$(IR_PARASITICS)" in spef|estimate) ;; *) echo "IR_PARASITICS is spef or estimate"; exit 1;; esac
	python3 scripts/ir_activity.py --odb $(IR_ODB) $(IR_PARASITICS_ARGS) --work $(IR_WORK)
	openroad -threads 4 -python -exit scripts/ir_estimate.py --odb $(IR_ODB) --plan $(IR_PLAN) \
		$(addprefix --power ,$(IR_POWER)) --parasitics $(IR_PARASITICS) --limit-pct $(IR_LIMIT_PCT) \
		--report $(IR_WORK)/ir_report.txt

# The IR check must fail on a limit it cannot meet and on a power file that lacks one instance. The instance
# left out is the first logic cell with power, because a macro's figure from the report is not used.
own-ir-selftest:
	mkdir -p $(IR_SELFTEST)
	if openroad -threads 4 -python -exit scripts/ir_estimate.py --odb $(IR_ODB) --plan $(IR_PLAN) \
		$(addprefix --power ,$(IR_POWER)) --limit-pct 0.5 --report $(IR_SELFTEST)/low_limit.txt \
		> $(IR_SELFTEST)/low_limit.log 2>&1; then \
		echo "IR check passed a 0.5% limit"; exit 1; fi
	grep "over the 0.5% limit" $(IR_SELFTEST)/low_limit.log
	awk 'NR > 3 && !dropped && $$4 > 0 && $$5 !~ /u_macro$$/ { dropped = 1; next } { print }' \
		$(IR_WORK)/workload/power_workload.txt > $(IR_SELFTEST)/power_missing.txt
	if openroad -threads 4 -python -exit scripts/ir_estimate.py --odb $(IR_ODB) --plan $(IR_PLAN) \
		--power workload=$(IR_SELFTEST)/power_missing.txt --report $(IR_SELFTEST)/missing.txt \
		> $(IR_SELFTEST)/missing.log 2>&1; then \
		echo "IR check passed a power file without one instance"; exit 1; fi
	grep "lacks 1 of the database's instances" $(IR_SELFTEST)/missing.log

# power sources of the floorplan against the committed copy
IR_FLOORPLAN_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb
IR_SOURCES ?= signoff/power_sources.toml

check-power-sources:
	mkdir -p $(IR_WORK)/sources
	openroad -threads 4 -python -exit scripts/ir_estimate.py --odb $(IR_FLOORPLAN_ODB) --plan $(IR_PLAN) \
		--report $(IR_WORK)/sources/ir_estimate.txt --sources $(IR_WORK)/sources/power_sources.toml
	cmp $(IR_WORK)/sources/power_sources.toml $(IR_SOURCES)

# The check must fail on a copy with one feed point moved.
check-power-sources-test:
	mkdir -p $(IR_SELFTEST)
	if $(MAKE) --no-print-directory -f $(IR_MAKEFILE) check-power-sources IR_SOURCES=tests/cases/ir_sources_bad.toml \
		> $(IR_SELFTEST)/sources.log 2>&1; then \
		echo "power sources check passed a changed copy"; exit 1; fi
	grep -E "differ: (byte|char) " $(IR_SELFTEST)/sources.log
