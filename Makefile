SIGNOFF_CONFIG = signoff/beryl_btb.toml
SIGNOFF_CORES = 8
MODEL_SEEDS = 1 2 3

include flow/flow.mk
include flow/checks.mk

.PHONY: model sim mutants early ci

# reference model against the RTL, on the same stimulus
model:
	python3 model/compare.py --build build/model --seeds $(MODEL_SEEDS)

# the bench and the configuration, as CI runs them
sim:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,goals -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

ci: sim model place check-layout-test early
