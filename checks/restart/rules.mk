include checks/cells/rules.mk

TNC_BRANCH_NETLIST ?= build/netlists/tnc_branch_place.v
PLUMET_TNC_NETLIST ?= build/netlists/plumet_tnc_place.v
RESTART_TOP_NETLIST ?= $(PLUMET_TNC_NETLIST)
RESTART_BRANCH_NETLIST ?= $(TNC_BRANCH_NETLIST)
RESTART_SEED ?= 2
RESTART_CYCLES ?= 40000
RESTART_TIMEOUT ?= 1800
RESTART_THREADS = 3

RESTART_DIR = checks/restart
RESTART_OUT ?= build/checks/restart
RESTART_CASES = $(RESTART_OUT)/cases
RESTART_SCENARIO = $(RESTART_CASES)/random/scenario.txt
RESTART_RTL = $(wildcard rtl/common/*.v rtl/branch/*.v rtl/top/*.v)
RESTART_BENCH = tb/plumet_tnc_tb.sv

# Every flop and memory word starts from a random value (Verilator is two-state), so a state that
# no reset reaches shows as a difference from the model instead of an unknown. The model runs on one
# thread, because three threads took three times the processor time on the placed netlists for the
# same run time. Run-once code is compiled without optimisation, which cut the build from 12 to 5 minutes.
RESTART_VERILATOR = verilator --binary --timing --timescale 1ns/1ps --top-module plumet_tnc_tb \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	-DFUNCTIONAL --x-assign unique --x-initial unique -Irtl \
	--build-jobs $(RESTART_THREADS) --verilate-jobs $(RESTART_THREADS) \
	-MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1"
RESTART_PLUSARGS = +test=random +cases=$(RESTART_CASES) +traffic_cycles=$(RESTART_CYCLES) +trace \
	+verilator+seed+$(RESTART_SEED) +verilator+rand+reset+2

.PHONY: restart-sim restart-sim-rtl restart-case FORCE

restart-sim: $(RESTART_OUT)/netlist/run.log
restart-sim-rtl: $(RESTART_OUT)/rtl/run.log
restart-case: $(RESTART_SCENARIO)

# settings that change a product without touching a file, rewritten only when they change
restart_settings = @mkdir -p $(dir $@); echo "$(1)" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESTART_OUT)/case.settings: FORCE
	$(call restart_settings,$(RESTART_SEED) $(RESTART_CYCLES))

$(RESTART_OUT)/netlist.settings: FORCE
	$(call restart_settings,$(RESTART_TOP_NETLIST) $(RESTART_BRANCH_NETLIST))

# case from the reference model
$(RESTART_SCENARIO): $(RESTART_DIR)/gen_restart.py model/plumet_tnc.py model/gen_cases.py rtl/tnc_defines.vh $(RESTART_OUT)/case.settings
	rm -rf $(RESTART_CASES)
	python3 -B $< --out $(RESTART_CASES) --seed $(RESTART_SEED) --cycles $(RESTART_CYCLES) > $(RESTART_OUT)/case.log \
		|| { cat $(RESTART_OUT)/case.log; exit 1; }
	cat $(RESTART_OUT)/case.log

# builds
$(RESTART_OUT)/netlist/obj/restart: $(CELLS_MODELS) $(SRAM_MODELS) $(RESTART_BRANCH_NETLIST) $(RESTART_TOP_NETLIST) \
		$(RESTART_BENCH) $(RESTART_OUT)/netlist.settings
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	/usr/bin/time -f "restart-sim netlist build: %e s, %M kB" -o $(RESTART_OUT)/netlist/build.time \
		$(RESTART_VERILATOR) --Mdir $(dir $@) -o restart $(filter %.v %.sv,$^) > $(RESTART_OUT)/netlist/build.log 2>&1 \
		|| { tail -n 30 $(RESTART_OUT)/netlist/build.log; exit 1; }
	cat $(RESTART_OUT)/netlist/build.time

$(RESTART_OUT)/rtl/obj/restart: $(CELLS_MODELS) $(SRAM_MODELS) $(RESTART_RTL) $(RESTART_BENCH)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	/usr/bin/time -f "restart-sim RTL build: %e s, %M kB" -o $(RESTART_OUT)/rtl/build.time \
		$(RESTART_VERILATOR) --assert --Mdir $(dir $@) -o restart $(filter %.v %.sv,$^) > $(RESTART_OUT)/rtl/build.log 2>&1 \
		|| { tail -n 30 $(RESTART_OUT)/rtl/build.log; exit 1; }
	cat $(RESTART_OUT)/rtl/build.time

# runs; a run passes only with BENCH PASS as its verdict and a measured restart, so a crash, a time-out,
# a missing file or a case with no restart fails it
$(RESTART_OUT)/%/run.log: $(RESTART_OUT)/%/obj/restart $(RESTART_SCENARIO)
	rm -f $@
	/usr/bin/time -f "restart-sim $* run: %e s, %M kB" -o $(RESTART_OUT)/$*/run.time \
		timeout $(RESTART_TIMEOUT) $< $(RESTART_PLUSARGS) > $@.partial 2>&1; \
		status=$$?; \
		cat $(RESTART_OUT)/$*/run.time; \
		grep -E '^ERROR|%Error|%Fatal' $@.partial | head -n 60; \
		grep -E '^FIGURE' $@.partial; \
		grep -E '^BENCH' $@.partial; \
		if [ $$status -ne 0 ]; then echo "restart-sim $*: the simulation exited with status $$status"; exit 1; fi; \
		if ! grep -qx 'BENCH PASS' $@.partial || grep -qE 'BENCH FAIL|%Error|%Fatal' $@.partial; then \
			echo "restart-sim $*: FAIL (log $@.partial)"; exit 1; fi; \
		if ! grep -qE '^FIGURE restart_excess_samples [0-9]+$$' $@.partial; then \
			echo "restart-sim $*: FAIL, no restart measured (log $@.partial)"; exit 1; fi
	mv $@.partial $@
	@echo "restart-sim $*: PASS"
