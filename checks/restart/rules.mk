include checks/cells/rules.mk

TNC_BRANCH_NETLIST ?= build/netlists/tnc_branch_place.v
PLUMET_TNC_NETLIST ?= build/netlists/plumet_tnc_place.v
RESTART_TOP_NETLIST ?= $(PLUMET_TNC_NETLIST)
RESTART_BRANCH_NETLIST ?= $(TNC_BRANCH_NETLIST)
RESTART_SEED ?= 2
RESTART_CYCLES ?= 40000
RESTART_TIMEOUT ?= 3600
RESTART_EXCESS_LIMIT = 32

RESTART_DIR = checks/restart
RESTART_OUT ?= build/checks/restart
RESTART_CASE = $(RESTART_OUT)/case
RESTART_PLAN = $(RESTART_CASE)/plan.txt
RESTART_RTL = $(wildcard rtl/common/*.v rtl/branch/*.v rtl/top/*.v)
RESTART_BENCH = $(RESTART_DIR)/restart_tb.v

# four-state simulation in Icarus, with cell models from Liberty; the SRAM models and the flops of both
# models assign their outputs with nonblocking assignments, so registers behind a deeper clock tree do not
# see a neighbour's new value in the same time step
RESTART_ICARUS = iverilog -g2012 -DFUNCTIONAL -Irtl -s restart_tb
RESTART_MODELS_rtl = $(CELLS_COMPACT_MODELS) $(SRAM_MODELS) $(RESTART_RTL)
RESTART_MODELS_netlist = $(CELLS_COMPACT_MODELS) $(SRAM_MODELS) $(RESTART_BRANCH_NETLIST) $(RESTART_TOP_NETLIST)

.PHONY: restart-sim restart-sim-rtl restart-case FORCE

restart-sim: $(RESTART_OUT)/netlist/run.log
restart-sim-rtl: $(RESTART_OUT)/rtl/run.log
restart-case: $(RESTART_PLAN)

# settings that change a product without touching a file, rewritten only when they change
restart_settings = @mkdir -p $(dir $@); echo "$(1)" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESTART_OUT)/case.settings: FORCE
	$(call restart_settings,$(RESTART_SEED) $(RESTART_CYCLES))

$(RESTART_OUT)/netlist.settings: FORCE
	$(call restart_settings,$(RESTART_TOP_NETLIST) $(RESTART_BRANCH_NETLIST))

$(RESTART_OUT)/rtl.settings: FORCE
	$(call restart_settings,rtl)

# case from the reference model
$(RESTART_PLAN): $(RESTART_DIR)/gen_restart.py model/plumet_tnc.py model/gen_cases.py rtl/tnc_defines.vh $(RESTART_OUT)/case.settings
	rm -rf $(RESTART_CASE)
	python3 -B $< --out $(RESTART_CASE) --seed $(RESTART_SEED) --cycles $(RESTART_CYCLES) > $(RESTART_OUT)/case.log \
		|| { cat $(RESTART_OUT)/case.log; exit 1; }
	cat $(RESTART_OUT)/case.log

# builds
define restart_build
$$(RESTART_OUT)/$(1)/simulation.vvp: $$(RESTART_BENCH) $$(RESTART_OUT)/$(1).settings $$(RESTART_MODELS_$(1))
	mkdir -p $$(dir $$@)
	rm -f $$@
	$$(RESTART_ICARUS) -o $$@ $$(RESTART_BENCH) $$(RESTART_MODELS_$(1)) > $$(RESTART_OUT)/$(1)/build.log 2>&1 \
		|| { grep -v 'sorry: ifnone' $$(RESTART_OUT)/$(1)/build.log | tail -n 30; echo "restart-sim $(1): the simulation did not build"; exit 1; }
endef

$(eval $(call restart_build,rtl))
$(eval $(call restart_build,netlist))

# runs; a run passes only with BENCH PASS as its verdict, no error line, a measured restart of every branch
# within the limit and no unknown output, so a crash, a time-out or a missing file fails it
$(RESTART_OUT)/%/run.log: $(RESTART_OUT)/%/simulation.vvp $(RESTART_PLAN)
	rm -f $@
	/usr/bin/time -f "restart-sim $* run: %e s, %M kB" -o $(RESTART_OUT)/$*/run.time \
		timeout $(RESTART_TIMEOUT) vvp -n $< +case=$(RESTART_CASE) > $@.partial 2>&1; \
		status=$$?; \
		cat $(RESTART_OUT)/$*/run.time; \
		grep -E '^ERROR' $@.partial | head -n 60; \
		grep -E '^FIGURE' $@.partial; \
		grep -E '^BENCH' $@.partial; \
		if [ $$status -ne 0 ]; then echo "restart-sim $*: the simulation exited with status $$status"; exit 1; fi; \
		if ! grep -qx 'BENCH PASS' $@.partial || grep -qE '^ERROR|BENCH FAIL' $@.partial; then \
			echo "restart-sim $*: FAIL (log $@.partial)"; exit 1; fi; \
		awk -v limit=$(RESTART_EXCESS_LIMIT) ' \
			/^FIGURE restarts_b[0-3] / { restarts[$$2] = $$3 } \
			/^FIGURE restart_excess_samples [0-9]+$$/ { excess = $$3; measured = 1 } \
			/^FIGURE unknown_outputs_/ { if ($$3 != 0) unknown = 1 } \
			END { \
				for (b = 0; b < 4; b++) if (restarts["restarts_b" b] < 1) { print "no restart of branch " b; bad = 1 } \
				if (!measured) { print "no restart measured"; bad = 1 } \
				else if (excess > limit) { print "restart excess " excess " samples, limit " limit; bad = 1 } \
				if (unknown) { print "unknown outputs"; bad = 1 } \
				exit bad }' $@.partial \
		|| { echo "restart-sim $*: FAIL (log $@.partial)"; exit 1; }
	mv $@.partial $@
	@echo "restart-sim $*: PASS"
