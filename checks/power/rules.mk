POWER_CHECKS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
POWER_BUILD = build/checks/power

# routed databases of both levels
POWER_TOP_DATABASE ?= build/flow/plumet_tnc/10_eco.odb
POWER_BRANCH_DATABASE ?= build/flow/tnc_branch/10_eco.odb

# starting utilization in percent, and how far below it a level may stand
UTILIZATION_TARGET ?= 56
UTILIZATION_TOLERANCE ?= 3

# switching activity of the bench's workload and typical-corner parasitics, from each level's sign-off run
IR_SIGNOFF ?= build/signoff
IR_ACTIVITY_FILE = $(IR_SIGNOFF)/$(1)/activity/activity.tcl
IR_PARASITICS = $(IR_SIGNOFF)/$(1)/parasitics/typ_1p20V_25C.spef
# strap_ends: the chip's grid joins the top's TopMetal2 straps at their ends; pins: over their whole length
IR_TOP_FEED ?= strap_ends
IR_LIMITS = signoff/tnc_branch.limits.toml signoff/plumet_tnc.limits.toml
POWER_TIMEOUT ?= 3600
POWER_THREADS ?= 3

.PHONY: utilization ir-drop power-rerun
power-rerun:

database_of = $(if $(filter plumet_tnc,$(1)),$(POWER_TOP_DATABASE),$(POWER_BRANCH_DATABASE))

# one openroad session a level; $(1) is the script, $(2) the level, $(3) more environment
define power_session
	@mkdir -p $(POWER_BUILD)
	@rm -f $@
	@echo "$(1) of $(2)"
	@POWER_LEVEL=$(2) POWER_DATABASE=$(call database_of,$(2)) POWER_TOP_DATABASE=$(POWER_TOP_DATABASE) POWER_RESULT=$@ $(3) \
	    /usr/bin/time -f "$(1) $(2): %e s, %M kB" -o $(@:.txt=.time) \
	    timeout $(POWER_TIMEOUT) openroad -no_init -threads $(POWER_THREADS) -exit $(POWER_CHECKS)/$(1).tcl > $(@:.txt=.log) 2>&1 \
	    || { status=$$?; grep -v 'STA-1212' $(@:.txt=.log) | tail -n 15; \
	         echo "FAIL $(1) of $(2) stopped with exit $$status (124 is the $(POWER_TIMEOUT) s time-out); see $(@:.txt=.log)"; exit 1; }
	@cat $(@:.txt=.time)
endef

$(POWER_BUILD)/utilization_%.txt: power-rerun
	$(call power_session,utilization,$*)

utilization: $(POWER_BUILD)/utilization_tnc_branch.txt $(POWER_BUILD)/utilization_plumet_tnc.txt
	@tclsh $(POWER_CHECKS)/report.tcl utilization $(UTILIZATION_TARGET) $(UTILIZATION_TOLERANCE) $^ > $(POWER_BUILD)/utilization.txt; \
	    status=$$?; cat $(POWER_BUILD)/utilization.txt; exit $$status

ir_inputs = IR_ACTIVITY_FILE=$(call IR_ACTIVITY_FILE,$(1)) IR_PARASITICS=$(call IR_PARASITICS,$(1)) IR_TOP_FEED=$(IR_TOP_FEED)

# The top draws the partitions' power as the branch's own session estimated it, so the branch goes first.
$(POWER_BUILD)/ir_tnc_branch.txt: power-rerun
	$(call power_session,ir_drop,tnc_branch,$(call ir_inputs,tnc_branch))

$(POWER_BUILD)/ir_plumet_tnc.txt: $(POWER_BUILD)/ir_tnc_branch.txt
	$(call power_session,ir_drop,plumet_tnc,$(call ir_inputs,plumet_tnc) IR_BRANCH_RESULT=$<)

ir-drop: $(POWER_BUILD)/ir_tnc_branch.txt $(POWER_BUILD)/ir_plumet_tnc.txt
	@tclsh $(POWER_CHECKS)/report.tcl ir $(IR_LIMITS) -- $^ > $(POWER_BUILD)/ir_drop.txt; \
	    status=$$?; cat $(POWER_BUILD)/ir_drop.txt; exit $$status
