SIGNOFF_JOBS ?= 8
SIGNOFF = signoff run
LEVELS = tnc_branch plumet_tnc

.PHONY: ci model cases-check bench mutants coverage flow-ci early check-floorplan synth place count clean

# continuous integration, the README's test command
ci: model cases-check bench mutants flow-ci early

# reference model
model:
	python3 -m pytest -q model

cases-check:
	rm -rf build/cases
	python3 model/gen_cases.py --out build/cases > build/cases.log
	diff -r build/cases tests/cases

# bench, coverage and mutants at both levels
bench:
	$(foreach level,$(LEVELS),$(SIGNOFF) signoff/$(level).toml --only lock,design,bench --out build/signoff/$(level).bench -j $(SIGNOFF_JOBS) &&) true

mutants:
	$(foreach level,$(LEVELS),$(SIGNOFF) signoff/$(level).toml --only coverage,mutants --out build/signoff/$(level).mutants -j $(SIGNOFF_JOBS) &&) true

coverage:
	$(foreach level,$(LEVELS),$(SIGNOFF) signoff/$(level).toml --only coverage --out build/signoff/$(level).coverage -j $(SIGNOFF_JOBS) &&) true

# flow of the branch through global placement, held to its constraints
flow-ci:
	$(MAKE) -C flow ci

synth:
	$(MAKE) -C flow tnc_branch-synth plumet_tnc-synth

place:
	$(MAKE) -C flow plumet_tnc-place

count:
	$(MAKE) -C flow count

# constraints of each level against the locked limits
early: flow-ci
	$(MAKE) -C flow tnc_branch-abstract plumet_tnc-synth
	$(SIGNOFF) signoff/tnc_branch.toml --early build/flow/tnc_branch/6_place.odb --out build/signoff/tnc_branch.early
	$(SIGNOFF) signoff/plumet_tnc.toml --early build/flow/plumet_tnc/1_synth.v --out build/signoff/plumet_tnc.early

check-floorplan: flow-ci
	python3 flow/check_floorplan.py tnc_branch

clean:
	rm -rf build/*
