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
# at the end if any did. The branch's sign-off runs while the top is routed, and the checks that
# read only the layout run beside the top's sign-off. SIGNOFF_FLAGS = --release makes the two
# level runs the release runs.
SIGNOFF_LAYOUT_CHECKS = utilization scan-shift reset-xprop restart-sim handoff
SIGNOFF_RUN_CHECKS = flat-timing clock-skew ir-drop
SIGNOFF_CHECKS = $(SIGNOFF_LAYOUT_CHECKS) $(SIGNOFF_RUN_CHECKS)
SIGNOFF_FLAGS ?=
SIGNOFF_FAILURES = build/signoff_failures.txt

.PHONY: layout-tnc_branch layout-plumet_tnc signoff-tnc_branch signoff-plumet_tnc signoff-steps check-models \
    $(addprefix check-,$(SIGNOFF_CHECKS))

layout: layout-plumet_tnc

layout-tnc_branch:
	$(MAKE) -C flow tnc_branch-finish tnc_branch-abstract

layout-plumet_tnc: layout-tnc_branch
	$(MAKE) -C flow plumet_tnc-finish

signoff-tnc_branch: layout-tnc_branch
	$(SIGNOFF) signoff/tnc_branch.toml -j 4 $(SIGNOFF_FLAGS) || echo "sign-off of tnc_branch failed" >> $(SIGNOFF_FAILURES)

# The top's LVS takes the partition as clean only once the partition's own sign-off has passed.
signoff-plumet_tnc: layout-plumet_tnc signoff-tnc_branch
	$(SIGNOFF) signoff/plumet_tnc.toml -j 8 $(SIGNOFF_FLAGS) || echo "sign-off of plumet_tnc failed" >> $(SIGNOFF_FAILURES)

# The netlist checks share the cells' models, which are built once ahead of them.
check-models:
	$(MAKE) $(CELLS_MODELS) $(CELLS_COMPACT_MODELS)

$(addprefix check-,$(SIGNOFF_LAYOUT_CHECKS)): layout-plumet_tnc check-models
$(addprefix check-,$(SIGNOFF_RUN_CHECKS)): signoff-tnc_branch signoff-plumet_tnc
# The skew check reads the flat timing sessions, so it follows them.
check-clock-skew: check-flat-timing
$(addprefix check-,$(SIGNOFF_CHECKS)):
	$(MAKE) $(@:check-%=%) || echo "$(@:check-%=%) failed" >> $(SIGNOFF_FAILURES)

signoff-steps: signoff-tnc_branch signoff-plumet_tnc $(addprefix check-,$(SIGNOFF_CHECKS))

signoff:
	mkdir -p build
	rm -f $(SIGNOFF_FAILURES)
	status=0; \
	$(MAKE) -k -j 3 signoff-steps || status=1; \
	if [ -s $(SIGNOFF_FAILURES) ]; then cat $(SIGNOFF_FAILURES); status=1; fi; \
	exit $$status

# the project's own checks, on the final netlists
# Each level's final stage is the one its flow configuration names.
final_stage = $(or $(shell sed -n 's/^export FINAL_STAGE = //p' flow/$(1)/config.mk),10_eco)
TNC_BRANCH_NETLIST = build/flow/tnc_branch/$(call final_stage,tnc_branch).v
PLUMET_TNC_NETLIST = build/flow/plumet_tnc/$(call final_stage,plumet_tnc).v
POWER_BRANCH_DATABASE = build/flow/tnc_branch/$(call final_stage,tnc_branch).odb
POWER_TOP_DATABASE = build/flow/plumet_tnc/$(call final_stage,plumet_tnc).odb
include checks/cells/rules.mk checks/scan_shift/rules.mk checks/reset_xprop/rules.mk checks/restart/rules.mk
include checks/timing/rules.mk checks/power/rules.mk checks/handoff/rules.mk

clean:
	rm -rf build/*
