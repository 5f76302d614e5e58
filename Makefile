SIGNOFF_CONFIG = signoff/beryl_btb.toml
SIGNOFF_CORES = 8
MODEL_SEEDS = 1 2 3

include flow/flow.mk
include flow/checks.mk
include flow/ir.mk
include flow/handoff.mk
include flow/observe.mk
include flow/observe_groups.mk

.PHONY: model sim test early ci signoff

# reference model against the RTL, on the same stimulus
model:
	python3 model/compare.py --build build/model --seeds $(MODEL_SEEDS)

# the bench on the RTL alone
# The goals are judged in the whole run only, because the locked die-area goal needs the layout.
sim:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# the test command: bench, coverage, mutants and the planted faults
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_CORES) --out build/signoff/test

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

ci: test model drc-markers-test observe-groups observe-groups-test observe-rtl place removed-cells check-layout-test observe-synth \
	observe-test early check-power-sources check-power-sources-test

# The whole sign-off on the routed level and the project's own checks on it. Every step runs whatever the
# one before it gave, and the target fails if any of them failed.
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/full --record || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-layout-final removed-cells observe-final || status=1; \
	$(MAKE) own-ir || status=1; \
	exit $$status
