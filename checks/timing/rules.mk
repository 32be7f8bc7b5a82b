TIMING_CHECKS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TIMING_BUILD = build/checks/timing

# layout netlists and parasitics of both levels, as the sign-off run writes them
TIMING_TOP_NETLIST ?= build/signoff/plumet_tnc/layout/final.v
TIMING_BRANCH_NETLIST ?= build/signoff/tnc_branch/layout/final.v
TIMING_TOP_PARASITICS ?= build/signoff/plumet_tnc/parasitics
TIMING_BRANCH_PARASITICS ?= build/signoff/tnc_branch/parasitics

# For development alone, 1 times the netlists without parasitics, and the report says so.
TIMING_WITHOUT_PARASITICS ?= 0

TIMING_KNOWN_MISSES ?= $(TIMING_CHECKS)/known_misses.txt
TIMING_TIMEOUT ?= 3600
TIMING_MODES = func shift
TIMING_CORNERS = slow fast

# skew and insertion targets in ns: CLOCK:SKEW:INSERTION, then each level's share of clk_dsp and
# of the functional rst_n bound as the specification splits them: split:SHARE:LIMIT
CLOCK_TARGETS ?= clk_dsp:0.7:5.1 clk_aux?:0.5:4.6
LEVEL_SHARES ?= split:partition_skew:0.25 split:top_window:0.45 split:partition_insertion:2.0 split:top_entry:3.1 \
    split:reset_partition:2.2 split:reset_top:6.0

.PHONY: flat-timing clock-skew timing-rerun
timing-rerun:

# One session for each mode and corner, because with several corners loaded the latencies mix.
$(TIMING_BUILD)/%.txt: timing-rerun
	@mkdir -p $(TIMING_BUILD)
	@rm -f $@
	@echo "flat timing session $*"
	@TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) TIMING_RESULT=$@ \
	    TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_BRANCH_NETLIST=$(TIMING_BRANCH_NETLIST) \
	    TIMING_TOP_PARASITICS=$(TIMING_TOP_PARASITICS) TIMING_BRANCH_PARASITICS=$(TIMING_BRANCH_PARASITICS) \
	    TIMING_WITHOUT_PARASITICS=$(TIMING_WITHOUT_PARASITICS) \
	    /usr/bin/time -f "$*: %e s, %M kB" -o $(TIMING_BUILD)/$*.time \
	    timeout $(TIMING_TIMEOUT) sta -no_init -no_splash -threads 1 -exit $(TIMING_CHECKS)/flat_timing.tcl \
	    > $(TIMING_BUILD)/$*.log 2>&1 \
	    || { status=$$?; grep -v '^Warning' $(TIMING_BUILD)/$*.log | tail -n 15; \
	         echo "FAIL flat timing session $* stopped with exit $$status (124 is the $(TIMING_TIMEOUT) s time-out); see $(TIMING_BUILD)/$*.log"; exit 1; }
	@cat $(TIMING_BUILD)/$*.time

flat-timing: $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_BUILD)/$(mode)_$(corner).txt))
	@tclsh $(TIMING_CHECKS)/report.tcl slack $(TIMING_KNOWN_MISSES) "" $^ > $(TIMING_BUILD)/flat_timing.txt; \
	    status=$$?; cat $(TIMING_BUILD)/flat_timing.txt; exit $$status

clock-skew: $(foreach corner,$(TIMING_CORNERS),$(TIMING_BUILD)/func_$(corner).txt)
	@tclsh $(TIMING_CHECKS)/report.tcl clocks $(TIMING_KNOWN_MISSES) "$(CLOCK_TARGETS) $(LEVEL_SHARES)" $^ > $(TIMING_BUILD)/clock_skew.txt; \
	    status=$$?; cat $(TIMING_BUILD)/clock_skew.txt; exit $$status
