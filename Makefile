SIGNOFF_JOBS ?= 8
SIGNOFF = signoff run
LEVELS = tnc_branch plumet_tnc

.PHONY: ci model cases-check bench mutants coverage flow-ci early check-floorplan synth place count clean signoff layout

# continuous integration, the README's test command
ci: model cases-check bench mutants flow-ci early

# reference model
model:
	python3 -m pytest -q model

cases-check:
	rm -rf build/cases
	python3 model/gen_cases.py --out build/cases > build/cases.log
	diff -r -x netlist_faults build/cases tests/cases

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
	$(MAKE) -C flow tnc_branch-abstract plumet_tnc-synth ABSTRACT_STAGE=6_place
	$(SIGNOFF) signoff/tnc_branch.toml --early build/flow/tnc_branch/6_place.odb --out build/signoff/tnc_branch.early
	$(SIGNOFF) signoff/plumet_tnc.toml --early build/flow/plumet_tnc/1_synth.v --out build/signoff/plumet_tnc.early

check-floorplan: flow-ci
	python3 flow/check_floorplan.py tnc_branch

# both levels to GDS, the full sign-off of each and the project's own checks, outside CI
# Every step runs even when an earlier one fails, so that one run lists every miss; the target fails
# at the end if any did.
SIGNOFF_CHECKS = flat-timing clock-skew utilization ir-drop scan-shift reset-xprop restart-sim handoff

layout:
	$(MAKE) -C flow tnc_branch-finish tnc_branch-abstract plumet_tnc-finish

signoff: layout
	status=0; \
	for level in $(LEVELS); do \
	    $(SIGNOFF) signoff/$$level.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

# the project's own checks, on the final netlists
TNC_BRANCH_NETLIST = build/flow/tnc_branch/10_eco.v
PLUMET_TNC_NETLIST = build/flow/plumet_tnc/9_final.v
POWER_BRANCH_DATABASE = build/flow/tnc_branch/10_eco.odb
POWER_TOP_DATABASE = build/flow/plumet_tnc/9_final.odb
include checks/cells/rules.mk checks/scan_shift/rules.mk checks/reset_xprop/rules.mk checks/restart/rules.mk
include checks/timing/rules.mk checks/power/rules.mk checks/handoff/rules.mk

clean:
	rm -rf build/*
