include checks/cells/rules.mk

TNC_BRANCH_NETLIST ?= build/netlists/tnc_branch_place.v
PLUMET_TNC_NETLIST ?= build/netlists/plumet_tnc_place.v
RESTART_TOP_NETLIST ?= $(PLUMET_TNC_NETLIST)
RESTART_BRANCH_NETLIST ?= $(TNC_BRANCH_NETLIST)
RESTART_SEED ?= 2
RESTART_SEEDS ?= $(shell seq 3 42)
RESTART_THREADS = 3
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

# Two-state runs in Verilator add seeds: every flop and memory word starts from a random value, so a state that
# no reset reaches shows as a difference from the model. Run-once code is compiled without optimisation,
# which cut the netlist build from 12 to 5 minutes.
RESTART_VERILATOR = verilator --binary --timing --timescale 1ps/1ps --top-module restart_tb \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	-DFUNCTIONAL --x-assign unique --x-initial unique -Irtl \
	--build-jobs $(RESTART_THREADS) --verilate-jobs $(RESTART_THREADS) \
	-MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: restart-sim restart-sim-rtl restart-case FORCE

restart-sim: $(RESTART_OUT)/netlist/run.log $(foreach seed,$(RESTART_SEEDS),$(RESTART_OUT)/netlist/seed$(seed).log)
restart-sim-rtl: $(RESTART_OUT)/rtl/run.log $(foreach seed,$(RESTART_SEEDS),$(RESTART_OUT)/rtl/seed$(seed).log)
restart-case: $(RESTART_PLAN)

# settings that change a product without touching a file, rewritten only when they change
restart_settings = @mkdir -p $(dir $@); echo "$(1)" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESTART_OUT)/case.settings: FORCE
	$(call restart_settings,$(RESTART_SEED) $(RESTART_CYCLES))

$(RESTART_OUT)/seeds.settings: FORCE
	$(call restart_settings,$(RESTART_CYCLES))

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

.PRECIOUS: $(RESTART_OUT)/seeds/%/plan.txt

$(RESTART_OUT)/seeds/%/plan.txt: $(RESTART_DIR)/gen_restart.py model/plumet_tnc.py model/gen_cases.py rtl/tnc_defines.vh $(RESTART_OUT)/seeds.settings
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	python3 -B $< --out $(dir $@) --seed $* --cycles $(RESTART_CYCLES) > $(RESTART_OUT)/seeds/$*.log \
		|| { cat $(RESTART_OUT)/seeds/$*.log; exit 1; }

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

define restart_verilator_build
$$(RESTART_OUT)/$(1)/obj/restart: $$(RESTART_BENCH) $$(RESTART_OUT)/$(1).settings $$(RESTART_MODELS_$(1))
	rm -rf $$(dir $$@)
	mkdir -p $$(dir $$@)
	/usr/bin/time -f "restart-sim $(1) Verilator build: %e s, %M kB" -o $$(RESTART_OUT)/$(1)/verilator.time \
		$$(RESTART_VERILATOR) --Mdir $$(dir $$@) -o restart $$(RESTART_BENCH) $$(RESTART_MODELS_$(1)) \
		> $$(RESTART_OUT)/$(1)/verilator.log 2>&1 \
		|| { tail -n 30 $$(RESTART_OUT)/$(1)/verilator.log; echo "restart-sim $(1): the Verilator simulation did not build"; exit 1; }
	cat $$(RESTART_OUT)/$(1)/verilator.time
endef

$(eval $(call restart_verilator_build,rtl))
$(eval $(call restart_verilator_build,netlist))

# runs; a run passes only with BENCH PASS as its verdict, no error line, a measured restart of every branch
# within the limit and no unknown output, so a crash, a time-out or a missing file fails it
define restart_check
	status=$$?; \
	cat $(2).time; \
	grep -E '^ERROR|^%Error|^%Fatal' $(1) | head -n 60; \
	grep -E '^FIGURE' $(1); \
	grep -E '^BENCH' $(1); \
	if [ $$status -ne 0 ]; then echo "restart-sim: $(1): the simulation exited with status $$status"; exit 1; fi; \
	if ! grep -qx 'BENCH PASS' $(1) || grep -qE '^ERROR|^%Error|^%Fatal|BENCH FAIL' $(1); then \
		echo "restart-sim: FAIL, log $(1)"; exit 1; fi; \
	awk -v limit=$(RESTART_EXCESS_LIMIT) ' \
		/^FIGURE restarts_b[0-3] / { restarts[$$2] = $$3 } \
		/^FIGURE restart_excess_samples [0-9]+$$/ { excess = $$3; measured = 1 } \
		/^FIGURE unknown_outputs_/ { if ($$3 != 0) unknown = 1 } \
		END { \
			for (b = 0; b < 4; b++) if (restarts["restarts_b" b] < 1) { print "no restart of branch " b; bad = 1 } \
			if (!measured) { print "no restart measured"; bad = 1 } \
			else if (excess > limit) { print "restart excess " excess " samples, limit " limit; bad = 1 } \
			if (unknown) { print "unknown outputs"; bad = 1 } \
			exit bad }' $(1) \
	|| { echo "restart-sim: FAIL, log $(1)"; exit 1; }
endef

$(RESTART_OUT)/%/run.log: $(RESTART_OUT)/%/simulation.vvp $(RESTART_PLAN)
	rm -f $@
	@/usr/bin/time -f "restart-sim $* Icarus run: %e s, %M kB" -o $@.time \
		timeout $(RESTART_TIMEOUT) vvp -n $< +case=$(RESTART_CASE) > $@.partial 2>&1; \
		$(call restart_check,$@.partial,$@)
	mv $@.partial $@
	@echo "restart-sim $*: PASS"

$(RESTART_OUT)/rtl/seed%.log: $(RESTART_OUT)/rtl/obj/restart $(RESTART_OUT)/seeds/%/plan.txt
	$(call restart_verilator_run,rtl,$*)

$(RESTART_OUT)/netlist/seed%.log: $(RESTART_OUT)/netlist/obj/restart $(RESTART_OUT)/seeds/%/plan.txt
	$(call restart_verilator_run,netlist,$*)

define restart_verilator_run
	rm -f $@
	@/usr/bin/time -f "restart-sim $(1) Verilator run, seed $(2): %e s, %M kB" -o $@.time \
		timeout $(RESTART_TIMEOUT) $< +case=$(RESTART_OUT)/seeds/$(2) +verilator+seed+$(2) +verilator+rand+reset+2 \
		> $@.partial 2>&1; \
		$(call restart_check,$@.partial,$@)
	mv $@.partial $@
	@echo "restart-sim $(1), seed $(2): PASS"
endef
