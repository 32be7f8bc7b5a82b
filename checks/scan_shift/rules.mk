include checks/cells/rules.mk

TNC_BRANCH_NETLIST ?= build/netlists/tnc_branch_place.v
PLUMET_TNC_NETLIST ?= build/netlists/plumet_tnc_place.v

SCAN_SHIFT_OUT = build/checks/scan_shift
SCAN_SHIFT_JOBS ?= 3
SCAN_SHIFT_TIMEOUT ?= 1200
SCAN_SHIFT_NETLISTS_tnc_branch = $(TNC_BRANCH_NETLIST)
SCAN_SHIFT_NETLISTS_plumet_tnc = $(PLUMET_TNC_NETLIST) $(TNC_BRANCH_NETLIST)

# The generated C++ is compiled without optimisation: it builds four times faster, and the
# simulation of every chain still takes under a minute.
SCAN_SHIFT_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	-DFUNCTIONAL --top-module scan_shift_tb -j $(SCAN_SHIFT_JOBS) \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: scan-shift
scan-shift: scan-shift-tnc_branch scan-shift-plumet_tnc

define scan_shift_level
.PHONY: scan-shift-$(1)
scan-shift-$(1): $$(CELLS_MODELS) $$(SRAM_MODELS) $$(SCAN_SHIFT_NETLISTS_$(1))
	rm -f $$(addprefix $$(SCAN_SHIFT_OUT)/$(1)/,chains.txt scan_chains.svh scan_harness.sv simulation.log)
	python3 checks/scan_shift/chains.py --liberty $$(CELLS_LIBERTY) --models $$(SRAM_MODELS) \
	    --out $$(SCAN_SHIFT_OUT)/$(1) $$(SCAN_SHIFT_NETLISTS_$(1))
	timeout $$(SCAN_SHIFT_TIMEOUT) $$(SCAN_SHIFT_VERILATOR) --Mdir $$(SCAN_SHIFT_OUT)/$(1)/obj -I$$(SCAN_SHIFT_OUT)/$(1) \
	    $$(SCAN_SHIFT_OUT)/$(1)/scan_harness.sv checks/scan_shift/scan_shift_tb.sv $$(CELLS_MODELS) $$(SRAM_MODELS) \
	    $$(SCAN_SHIFT_NETLISTS_$(1)) > $$(SCAN_SHIFT_OUT)/$(1)/build.log 2>&1 \
	    || { tail -n 20 $$(SCAN_SHIFT_OUT)/$(1)/build.log; echo "SCAN FAIL $(1): the simulation did not build"; exit 1; }
	timeout $$(SCAN_SHIFT_TIMEOUT) $$(SCAN_SHIFT_OUT)/$(1)/obj/Vscan_shift_tb > $$(SCAN_SHIFT_OUT)/$(1)/simulation.log 2>&1; \
	    status=$$$$?; \
	    grep '^SCAN' $$(SCAN_SHIFT_OUT)/$(1)/simulation.log || tail -n 20 $$(SCAN_SHIFT_OUT)/$(1)/simulation.log; \
	    if [ $$$$status -ne 0 ] || ! grep -q '^SCAN PASS' $$(SCAN_SHIFT_OUT)/$(1)/simulation.log; then \
	        echo "SCAN FAIL $(1): exit status $$$$status"; exit 1; \
	    fi
endef

$(eval $(call scan_shift_level,tnc_branch))
$(eval $(call scan_shift_level,plumet_tnc))
