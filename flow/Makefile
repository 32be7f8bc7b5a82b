FLOW_ROOT := $(abspath $(CURDIR)/..)
export FLOW_ROOT
export FLOW_BUILD := $(FLOW_ROOT)/build/flow
LEVEL_MAKE = $(MAKE) --no-print-directory -f $(CURDIR)/level.mk -C $(CURDIR)

# The stages of a level share its build folder, so targets here run one at a time even under
# make -j.
.NOTPARALLEL:

STAGES = synth floorplan pins scan pdn place timing abstract picture routed-picture cts route finish

.PHONY: all ci clean count $(foreach s,$(STAGES),tnc_branch-$(s) plumet_tnc-$(s))

all: plumet_tnc-place

# branch
$(foreach s,$(STAGES),tnc_branch-$(s)):
	$(LEVEL_MAKE) LEVEL=tnc_branch $(@:tnc_branch-%=%)

# top, against the branch's abstract
$(foreach s,$(filter-out synth,$(STAGES)),plumet_tnc-$(s)): tnc_branch-abstract
plumet_tnc-finish: tnc_branch-finish
plumet_tnc-synth:
	$(LEVEL_MAKE) LEVEL=plumet_tnc synth
$(foreach s,$(filter-out synth,$(STAGES)),plumet_tnc-$(s)):
	$(LEVEL_MAKE) LEVEL=plumet_tnc $(@:plumet_tnc-%=%)

# cells of both levels at the RTL's TAPS and at TAPS_PROBE, and the TAPS nearest the size target
TAPS_PROBE ?= 8
TAPS := $(shell sed -n 's/^`define TNC_TAPS \([0-9]*\).*/\1/p' $(FLOW_ROOT)/rtl/tnc_defines.vh)
count: tnc_branch-synth plumet_tnc-synth
	$(LEVEL_MAKE) LEVEL=tnc_branch TAPS_PROBE=$(TAPS_PROBE) synth
	$(LEVEL_MAKE) LEVEL=plumet_tnc TAPS_PROBE=$(TAPS_PROBE) synth
	python3 count_cells.py $(FLOW_BUILD)/tnc_branch/1_synth.v $(FLOW_BUILD)/plumet_tnc/1_synth.v --taps $(TAPS) \
	    --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --probe $(TAPS_PROBE) $(FLOW_BUILD)/taps$(TAPS_PROBE)/tnc_branch/1_synth.v $(FLOW_BUILD)/taps$(TAPS_PROBE)/plumet_tnc/1_synth.v \
	    > $(FLOW_BUILD)/cell_count.txt
	cat $(FLOW_BUILD)/cell_count.txt

# The branch through global placement, held to its constraints, its floorplan and its grid.
ci:
	$(LEVEL_MAKE) LEVEL=tnc_branch place checks

clean:
	rm -rf $(FLOW_BUILD)/tnc_branch $(FLOW_BUILD)/plumet_tnc
