include $(LEVEL)/config.mk

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STDCELL_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STDCELL_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export STDCELL_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export LEVEL
export OUT := $(FLOW_BUILD)/$(LEVEL)

# A synthesis at another TAPS reads a defines file of its own ahead of the RTL's, for the cell count alone.
ifneq ($(TAPS_PROBE),)
OUT := $(FLOW_BUILD)/taps$(TAPS_PROBE)/$(LEVEL)
export TAPS_INCLUDE = $(OUT)/include
endif
SCRIPTS = $(CURDIR)/scripts
ORFS_RESULTS = $(OUT)/orfs/results/ihp-sg13g2/$(DESIGN_NICKNAME)/base

# A stage runs again only when the content of its inputs changes: each stage keeps a hash of its
# inputs, rewritten only when it differs, and the stage's database depends on that file.
define inputs_hash
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@{ echo "$(TAPS_PROBE) $(2)"; cat $(1) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL): inputs of $(notdir $(@:.inputs=)) changed"; fi
endef

openroad = cd $(FLOW_ROOT) && /usr/bin/time -f "$(LEVEL) $(1): %e s, %M kB" -a -o $(OUT)/logs/times.txt \
	openroad -no_init -threads $(NUM_CORES) -exit $(SCRIPTS)/$(1).tcl > $(OUT)/logs/$(1).log 2>&1 \
	|| { tail -n 30 $(OUT)/logs/$(1).log; exit 1; }

.PHONY: FORCE synth floorplan pins scan pdn place timing abstract checks picture routed-picture
FORCE:

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pins: $(OUT)/3_pins.odb
scan: $(OUT)/4_scan.odb
pdn: $(OUT)/5_pdn.odb
place: $(OUT)/6_place.odb
timing: $(OUT)/reports/timing.txt
abstract: $(OUT)/abstract/$(DESIGN_NAME).lef

# synthesis (ORFS)
$(OUT)/synth.inputs: FORCE
	$(call inputs_hash,$(VERILOG_FILES) $(FLOW_ROOT)/rtl/tnc_defines.vh $(SDC_FILE),$(VERILOG_FILES) $(LIB_FILES) $(SYNTH_BLACKBOXES) $(SYNTH_HIERARCHICAL) $(SYNTH_MINIMUM_KEEP_SIZE) $(ABC_AREA) $(ABC_CLOCK_PERIOD_IN_PS))
$(OUT)/1_synth.v: $(OUT)/synth.inputs
	rm -rf $(ORFS_RESULTS)
	$(if $(TAPS_PROBE),mkdir -p $(TAPS_INCLUDE) && sed 's/define TNC_TAPS .*/define TNC_TAPS $(TAPS_PROBE)/' $(FLOW_ROOT)/rtl/tnc_defines.vh > $(TAPS_INCLUDE)/tnc_defines.vh)
	cd $(OUT) && /usr/bin/time -f "$(LEVEL) synth: %e s, %M kB" -a -o $(OUT)/logs/times.txt \
	env -i PATH="$(PATH)" HOME="$(HOME)" TMPDIR=/tmp PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
	    PYTHON_EXE="$(PYTHON_EXE)" FLOW_ROOT="$(FLOW_ROOT)" FLOW_BUILD="$(FLOW_BUILD)" TAPS_INCLUDE="$(TAPS_INCLUDE)" \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(LEVEL)/config.mk \
	    WORK_HOME=$(OUT)/orfs NUM_CORES=$(NUM_CORES) ABC_AREA=$(ABC_AREA) do-yosys-canonicalize do-yosys > $(OUT)/logs/synth.log 2>&1 \
	    || { tail -n 30 $(OUT)/logs/synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(OUT)/orfs/reports/ihp-sg13g2/$(DESIGN_NICKNAME)/base/synth_stat.txt $(OUT)/reports/synth_stat.txt

# floorplan, pins, scan, power grid, global placement (own stages)
$(OUT)/floorplan.inputs: FORCE
	$(call inputs_hash,$(SCRIPTS)/load.tcl $(LEVEL)/layer_rc.tcl $(SCRIPTS)/floorplan.tcl $(LEVEL)/floorplan.tcl $(LEVEL)/macros.tcl $(FLOW_ROOT)/constraints/$(LEVEL).func.sdc $(FLOW_ROOT)/constraints/environment.sdc $(FLOW_ROOT)/constraints/$(LEVEL).ports.sdc $(ADDITIONAL_LEFS) $(ADDITIONAL_SLOW_LIBS) $(ADDITIONAL_FAST_LIBS),$(REMOVE_ABC_BUFFERS) $(CORE_UTILIZATION) $(STRIP_UTILIZATION) $(CORE_MARGIN) $(DIE_ASPECT) $(STRIP_HEIGHT) $(BRANCH_CHANNEL) $(WEST_GAP) $(EAST_GAP) $(MACRO_HALO))
$(OUT)/2_floorplan.odb: $(OUT)/floorplan.inputs $(OUT)/1_synth.v
	$(call openroad,floorplan)

$(OUT)/pins.inputs: FORCE
	$(call inputs_hash,$(SCRIPTS)/pins.tcl $(LEVEL)/pins.tcl,$(STRIP_PIN_SPAN))
$(OUT)/3_pins.odb: $(OUT)/pins.inputs $(OUT)/2_floorplan.odb
	$(call openroad,pins)

$(OUT)/scan.inputs: FORCE
	$(call inputs_hash,$(SCRIPTS)/scan.tcl)
$(OUT)/4_scan.odb: $(OUT)/scan.inputs $(OUT)/3_pins.odb
	$(call openroad,scan)

$(OUT)/pdn.inputs: FORCE
	$(call inputs_hash,$(SCRIPTS)/pdn.tcl $(LEVEL)/pdn.tcl)
$(OUT)/5_pdn.odb: $(OUT)/pdn.inputs $(OUT)/4_scan.odb
	$(call openroad,pdn)

$(OUT)/place.inputs: FORCE
	$(call inputs_hash,$(SCRIPTS)/place.tcl $(SCRIPTS)/reset_tree.tcl $(wildcard $(LEVEL)/place_*.tcl $(LEVEL)/reset_tree.tcl),$(PLACE_DENSITY) $(PLACE_ROUTE_ADJUSTMENTS) $(PLACE_MAX_DENSITY) $(GPL_TIMING_DRIVEN) $(SCAN_CHAINS))
$(OUT)/6_place.odb: $(OUT)/place.inputs $(OUT)/5_pdn.odb
	$(call openroad,place)

$(OUT)/reports/timing.txt: $(OUT)/6_place.odb $(SCRIPTS)/timing.tcl
	$(call openroad,timing)

# abstract of the block, one session for each corner
# ABSTRACT_STAGE names the database: 10_eco for the views the top is built on, 6_place for an early
# start of the top.
ABSTRACT_STAGE ?= 10_eco
export ABSTRACT_STAGE
$(OUT)/abstract.inputs: FORCE
	$(call inputs_hash,$(SCRIPTS)/abstract.tcl,$(ABSTRACT_STAGE))
$(OUT)/abstract/$(DESIGN_NAME).lef: $(OUT)/abstract.inputs $(OUT)/$(ABSTRACT_STAGE).odb
	mkdir -p $(OUT)/abstract
	for corner in slow fast typ; do \
	    cd $(FLOW_ROOT) && VIEW_CORNER=$$corner openroad -no_init -threads $(NUM_CORES) -exit $(SCRIPTS)/abstract.tcl \
	        > $(OUT)/logs/abstract_$$corner.log 2>&1 || { tail -n 30 $(OUT)/logs/abstract_$$corner.log; exit 1; }; \
	done

# checks held in CI
checks: $(OUT)/6_place.odb
	$(call openroad,checks)
	cd $(FLOW_ROOT) && openroad -python -exit flow/check_floorplan.py $(LEVEL) $(OUT)/6_place.odb

# layout picture of the placed block
picture: $(OUT)/pictures/$(DESIGN_NAME).png
$(OUT)/pictures/$(DESIGN_NAME).png: $(OUT)/6_place.odb $(SCRIPTS)/picture.tcl $(SCRIPTS)/picture.py
	mkdir -p $(OUT)/pictures
	$(call openroad,picture)
	$(PYTHON_EXE) $(SCRIPTS)/picture.py $(OUT)/pictures/$(DESIGN_NAME).def $@ $(PICTURE_SIZE) $(PICTURE_LEFS)

# clock tree, global route, detailed route and GDS (own stages)
.PHONY: cts route finish eco
cts: $(OUT)/7_cts.odb
route: $(OUT)/8_global_route.odb
eco: $(OUT)/10_eco.odb
# FINAL_STAGE names the database that the GDS, the netlist and sign-off take.
FINAL_STAGE ?= 10_eco
finish: $(OUT)/$(FINAL_STAGE).gds

# layout picture of the routed block, from the final stage's DEF
routed-picture: $(OUT)/pictures/$(DESIGN_NAME)_routed.png
$(OUT)/pictures/$(DESIGN_NAME)_routed.png: $(OUT)/$(FINAL_STAGE).odb $(SCRIPTS)/picture.py
	mkdir -p $(OUT)/pictures
	$(PYTHON_EXE) $(SCRIPTS)/picture.py $(OUT)/$(FINAL_STAGE).def $@ $(PICTURE_SIZE) $(PICTURE_LEFS)

$(OUT)/cts.inputs: FORCE
	$(call inputs_hash,$(SCRIPTS)/cts.tcl $(wildcard $(LEVEL)/clock_*.tcl),$(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_CLUSTER_DIAMETER))
$(OUT)/7_cts.odb: $(OUT)/cts.inputs $(OUT)/6_place.odb
	$(call openroad,cts)

$(OUT)/route.inputs: FORCE
	$(call inputs_hash,$(SCRIPTS)/route.tcl $(wildcard $(LEVEL)/route_*.tcl),$(ROUTE_ADJUSTMENTS) $(ROUTE_OVERFLOW_LIMIT) $(DPL_MAX_DISPLACEMENT))
$(OUT)/8_global_route.odb: $(OUT)/route.inputs $(OUT)/7_cts.odb
	$(call openroad,route)

$(OUT)/finish.inputs: FORCE
	$(call inputs_hash,$(SCRIPTS)/finish.tcl,$(DROUTE_END_ITER))
$(OUT)/9_final.odb: $(OUT)/finish.inputs $(OUT)/8_global_route.odb
	$(call openroad,finish)

# The last violations are repaired on the routed database, which is the one sign-off reads.
$(OUT)/eco.inputs: FORCE
	$(call inputs_hash,$(SCRIPTS)/eco.tcl $(wildcard $(LEVEL)/eco_*.tcl $(LEVEL)/clock_*.tcl),$(ROUTE_ADJUSTMENTS) $(DPL_MAX_DISPLACEMENT) $(ECO_DROUTE_END_ITER) $(ECO_REPAIRS))
$(OUT)/10_eco.odb: $(OUT)/eco.inputs $(OUT)/9_final.odb
	$(call openroad,eco)

# The GDS is streamed as the flow streams it, with a technology file written for this run whose LEF
# paths count from the DEF's real folder, so the DEF is named by its real path.
GDS_ALLOW_EMPTY := $(shell sed -n 's/^export GDS_ALLOW_EMPTY = //p' $(PLATFORM_DIR)/config.mk)
$(OUT)/$(FINAL_STAGE).gds: $(OUT)/$(FINAL_STAGE).odb $(GDS_BLOCKS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(OUT)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --reference-dir $(OUT) --map-files $(PLATFORM_DIR)/sg13g2.map
	cd $(OUT) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' /usr/bin/time -f "$(LEVEL) gds: %e s, %M kB" -a -o $(OUT)/logs/times.txt \
	    klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(realpath $(OUT))/$(FINAL_STAGE).def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(SRAM_KIT)/gds/$(m).gds) $(GDS_BLOCKS)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/logs/gds.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(OUT)/logs/gds.log; exit 1; }

# a script of one's own in a stage's environment, for inspection
.PHONY: script
script:
	cd $(FLOW_ROOT) && openroad -no_init -threads $(NUM_CORES) -exit $(SCRIPT)
