HANDOFF_CHECKS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF = build/handoff
HANDOFF_WORK = build/checks/handoff
HANDOFF_LEVELS = tnc_branch plumet_tnc
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 3600

HANDOFF_FLOW = build/flow
HANDOFF_BRANCH_VIEWS = $(HANDOFF_FLOW)/tnc_branch/abstract
handoff_database = $(HANDOFF_FLOW)/$(1)/$(call final_stage,$(1)).odb

.PHONY: handoff handoff-check

# one tool session; $(1) the tool and script, $(2) the log's name, $(3) the environment
define handoff_session
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF)/tnc_branch $(HANDOFF)/plumet_tnc
	@echo "handoff $(2)"
	@$(3) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_BRANCH_VIEWS=$(HANDOFF_BRANCH_VIEWS) \
	    /usr/bin/time -f "$(2): %e s, %M kB" -o $(HANDOFF_WORK)/$(2).time \
	    timeout $(HANDOFF_TIMEOUT) $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 \
	    || { status=$$?; grep -v 'STA-1212' $(HANDOFF_WORK)/$(2).log | tail -n 15; \
	         echo "FAIL handoff $(2) stopped with exit $$status (124 is the $(HANDOFF_TIMEOUT) s time-out); see $(HANDOFF_WORK)/$(2).log"; exit 1; }
endef
openroad_script = openroad -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_CHECKS)/$(1).tcl
level_environment = HANDOFF_LEVEL=$(1) HANDOFF_DATABASE=$(call handoff_database,$(1)) HANDOFF_OUT=$(HANDOFF)/$(1)

# netlist, parasitics at every corner and, for the top, its abstract
$(foreach level,$(HANDOFF_LEVELS),$(eval \
$(HANDOFF_WORK)/$(level).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef) \
    $(if $(filter plumet_tnc,$(level)),$(HANDOFF)/plumet_tnc/plumet_tnc.lef) &: \
    $(call handoff_database,$(level)) $(HANDOFF_CHECKS)/export.tcl $(HANDOFF_CHECKS)/database.tcl ; \
	$$(call handoff_session,$$(call openroad_script,export),export_$(level),$$(call level_environment,$(level)))))
$(HANDOFF)/tnc_branch/tnc_branch.v: $(HANDOFF_WORK)/tnc_branch.v
	@mkdir -p $(@D)
	cp $< $@

# the top with the partition's netlist, and with the partition as a black box
$(HANDOFF)/plumet_tnc/plumet_tnc.v $(HANDOFF)/plumet_tnc/plumet_tnc_blackbox.v &: \
    $(HANDOFF_WORK)/plumet_tnc.v $(HANDOFF)/tnc_branch/tnc_branch.v $(HANDOFF_CHECKS)/netlists.tcl
	tclsh $(HANDOFF_CHECKS)/netlists.tcl $(HANDOFF_WORK)/plumet_tnc.v $(HANDOFF)/tnc_branch/tnc_branch.v \
	    $(HANDOFF)/plumet_tnc/plumet_tnc.v $(HANDOFF)/plumet_tnc/plumet_tnc_blackbox.v

# Liberty of the top, one corner a session. The partition hands over the views that the top was built on.
$(HANDOFF)/plumet_tnc/plumet_tnc_%.lib: $(HANDOFF)/plumet_tnc/plumet_tnc_%.spef $(HANDOFF_CHECKS)/liberty.tcl \
    $(HANDOFF_CHECKS)/libraries.tcl $(HANDOFF_CHECKS)/database.tcl constraints/plumet_tnc.func.sdc
	$(call handoff_session,$(call openroad_script,liberty),liberty_plumet_tnc_$*,$(call level_environment,plumet_tnc) HANDOFF_CORNER=$*)
$(HANDOFF)/tnc_branch/tnc_branch_%.lib: $(HANDOFF_BRANCH_VIEWS)/tnc_branch_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/tnc_branch/tnc_branch.lef: $(HANDOFF_BRANCH_VIEWS)/tnc_branch.lef
	@mkdir -p $(@D)
	cp $< $@

# GDS: the top's, checked for the partitions merged into it
$(HANDOFF)/tnc_branch/tnc_branch.gds: $(HANDOFF_FLOW)/tnc_branch/$(call final_stage,tnc_branch).gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/plumet_tnc/plumet_tnc.gds: $(HANDOFF_FLOW)/plumet_tnc/$(call final_stage,plumet_tnc).gds \
    $(HANDOFF_FLOW)/tnc_branch/$(call final_stage,tnc_branch).gds $(HANDOFF_CHECKS)/gds.py
	@mkdir -p $(HANDOFF_WORK) $(@D)
	$(PYTHON_EXE) $(HANDOFF_CHECKS)/gds.py $< plumet_tnc $(word 2,$^) tnc_branch > $(HANDOFF_WORK)/gds_plumet_tnc.txt 2>&1; \
	    status=$$?; cat $(HANDOFF_WORK)/gds_plumet_tnc.txt; exit $$status
	cp $< $@

# SDC: each mode's committed constraints, resolved for a receiver
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
$(HANDOFF_WORK)/reference_$(level)_$(mode)_$(corner).txt: $(HANDOFF)/$(level)/$(level)_$(corner).spef \
    $(HANDOFF_CHECKS)/reference.tcl $(HANDOFF_CHECKS)/libraries.tcl $(HANDOFF_CHECKS)/database.tcl $(wildcard constraints/*.sdc) ; \
	$$(call handoff_session,$$(call openroad_script,reference),reference_$(level)_$(mode)_$(corner),$$(call level_environment,$(level)) \
	    HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_RESULT=$$@)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval \
$(HANDOFF)/$(level)/$(level).$(mode).sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/reference_$(level)_$(mode)_$(corner).txt) \
    $(HANDOFF_CHECKS)/sdc.tcl $(wildcard constraints/*.sdc) ; \
	tclsh $(HANDOFF_CHECKS)/sdc.tcl constraints/$(level).$(mode).sdc $$@ \
	    $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/reference_$(level)_$(mode)_$(corner).txt))))

# pin map of the top: every port shape with its edge and layer
$(HANDOFF)/plumet_tnc/plumet_tnc_pins.txt: $(call handoff_database,plumet_tnc) $(HANDOFF_CHECKS)/pins.tcl $(HANDOFF_CHECKS)/database.tcl
	$(call handoff_session,$(call openroad_script,pins),pins_plumet_tnc,$(call level_environment,plumet_tnc) HANDOFF_RESULT=$@)

# clock arrival at the top's registers and at every port group's registers, one corner a session
$(HANDOFF_WORK)/latency_%.txt: $(HANDOFF)/plumet_tnc/plumet_tnc.v $(HANDOFF)/plumet_tnc/plumet_tnc_%.spef \
    $(HANDOFF)/tnc_branch/tnc_branch_%.spef $(HANDOFF_CHECKS)/latency.tcl $(HANDOFF_CHECKS)/libraries.tcl
	$(call handoff_session,sta -no_init -no_splash -threads 1 -exit $(HANDOFF_CHECKS)/latency.tcl,latency_$*,\
	    HANDOFF_NETLIST=$< HANDOFF_TOP_SPEF=$(word 2,$^) HANDOFF_BRANCH_SPEF=$(word 3,$^) HANDOFF_CORNER=$* HANDOFF_RESULT=$@)
$(HANDOFF)/plumet_tnc/plumet_tnc_clock_latency.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/reference_plumet_tnc_func_$(corner).txt) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/latency_$(corner).txt) $(HANDOFF_CHECKS)/latency_report.tcl
	tclsh $(HANDOFF_CHECKS)/latency_report.tcl $@ $(filter %.txt,$^)

HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),\
    .gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))) \
    $(HANDOFF)/plumet_tnc/plumet_tnc_blackbox.v $(HANDOFF)/plumet_tnc/plumet_tnc_clock_latency.txt \
    $(HANDOFF)/plumet_tnc/plumet_tnc_pins.txt

# checks of the top's own views
$(HANDOFF_WORK)/check_lef.txt: $(HANDOFF)/plumet_tnc/plumet_tnc.lef $(call handoff_database,plumet_tnc) $(HANDOFF_CHECKS)/check_lef.tcl
	$(call handoff_session,$(call openroad_script,check_lef),check_lef,$(call level_environment,plumet_tnc) \
	    HANDOFF_LEF=$< HANDOFF_RESULT=$@)
	@cat $@
# $* is MODE_CORNER
$(HANDOFF_WORK)/check_sdc_%.txt: $(HANDOFF)/plumet_tnc/plumet_tnc.v $(HANDOFF_CHECKS)/check_sdc.tcl $(HANDOFF_CHECKS)/libraries.tcl \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/plumet_tnc/plumet_tnc.$(mode).sdc) \
    $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef))
	$(call handoff_session,sta -no_init -no_splash -threads 1 -exit $(HANDOFF_CHECKS)/check_sdc.tcl,check_sdc_$*,\
	    HANDOFF_SDC=$(HANDOFF)/plumet_tnc/plumet_tnc.$(word 1,$(subst _, ,$*)).sdc HANDOFF_NETLIST=$(HANDOFF)/plumet_tnc/plumet_tnc.v \
	    HANDOFF_TOP_SPEF=$(HANDOFF)/plumet_tnc/plumet_tnc_$(word 2,$(subst _, ,$*)).spef \
	    HANDOFF_BRANCH_SPEF=$(HANDOFF)/tnc_branch/tnc_branch_$(word 2,$(subst _, ,$*)).spef \
	    HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_RESULT=$@)
	@cat $@

HANDOFF_RESULTS = $(HANDOFF_WORK)/check_lef.txt \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/check_sdc_$(mode)_$(corner).txt))

handoff-check: $(HANDOFF_RESULTS)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_RESULTS) $(HANDOFF_CHECKS)/manifest.tcl
	tclsh $(HANDOFF_CHECKS)/manifest.tcl $(HANDOFF) $(HANDOFF_WORK)/gds_plumet_tnc.txt $(HANDOFF_RESULTS) > $(HANDOFF_WORK)/manifest.log 2>&1; \
	    status=$$?; cat $(HANDOFF_WORK)/manifest.log; exit $$status
