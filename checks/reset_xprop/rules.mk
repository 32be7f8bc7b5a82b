include checks/cells/rules.mk

TNC_BRANCH_NETLIST ?= build/netlists/tnc_branch_place.v
PLUMET_TNC_NETLIST ?= build/netlists/plumet_tnc_place.v

STDCELL_VERILOG ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESET_XPROP_OUT = build/checks/reset_xprop
RESET_XPROP_TIMEOUT ?= 600
RESET_XPROP_NETLISTS_tnc_branch = $(TNC_BRANCH_NETLIST)
RESET_XPROP_NETLISTS_plumet_tnc = $(PLUMET_TNC_NETLIST) $(TNC_BRANCH_NETLIST)
RESET_XPROP_MODELS = $(RESET_XPROP_OUT)/models/sg13g2_stdcell.v $(STDCELL_VERILOG)/sg13g2_udp.v \
	$(RESET_XPROP_OUT)/models/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(filter-out %core_behavioral_bm_bist.v,$(SRAM_MODELS))

.PHONY: reset-xprop
reset-xprop: reset-xprop-tnc_branch reset-xprop-plumet_tnc

# delayed outputs
# The kit's flops switch Q in the same time step as their clock edge, so in Icarus a flop whose clock
# passes more buffers or a clock gate already sees its neighbour's new value. Here every flop and
# latch output and the SRAM read data get 100 ps; the clock gates' latches keep none, so gated and
# free clocks stay aligned.
$(RESET_XPROP_OUT)/models/sg13g2_stdcell.v: $(STDCELL_VERILOG)/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' $< > $@.new
	grep -q 'buf #(0.1) (Q, int_fwire_IQ);' $@.new
	mv $@.new $@

$(RESET_XPROP_OUT)/models/RM_IHPSG13_1P_core_behavioral_bm_bist.v: $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
	mkdir -p $(@D)
	{ echo '`timescale 1ns/10ps'; sed -E 's/^assign A_DOUT=\s*dr_r;/assign #(0.1) A_DOUT = dr_r;/' $<; } > $@.new
	grep -q 'assign #(0.1) A_DOUT = dr_r;' $@.new
	mv $@.new $@

define reset_xprop_level
.PHONY: reset-xprop-$(1)
reset-xprop-$(1): $$(RESET_XPROP_MODELS) $$(RESET_XPROP_NETLISTS_$(1)) checks/reset_xprop/$(1)_xprop_tb.v
	mkdir -p $$(RESET_XPROP_OUT)/$(1)
	rm -f $$(RESET_XPROP_OUT)/$(1)/simulation.vvp $$(RESET_XPROP_OUT)/$(1)/simulation.log
	timeout $$(RESET_XPROP_TIMEOUT) iverilog -g2012 -DFUNCTIONAL -s $(1)_xprop_tb -o $$(RESET_XPROP_OUT)/$(1)/simulation.vvp \
	    checks/reset_xprop/$(1)_xprop_tb.v $$(RESET_XPROP_MODELS) $$(RESET_XPROP_NETLISTS_$(1)) \
	    > $$(RESET_XPROP_OUT)/$(1)/build.log 2>&1 \
	    || { grep -v 'sorry: ifnone' $$(RESET_XPROP_OUT)/$(1)/build.log | tail -n 20; echo "XPROP FAIL $(1): the simulation did not build"; exit 1; }
	timeout $$(RESET_XPROP_TIMEOUT) vvp -n $$(RESET_XPROP_OUT)/$(1)/simulation.vvp > $$(RESET_XPROP_OUT)/$(1)/simulation.log 2>&1; \
	    status=$$$$?; \
	    grep '^XPROP' $$(RESET_XPROP_OUT)/$(1)/simulation.log || tail -n 20 $$(RESET_XPROP_OUT)/$(1)/simulation.log; \
	    if [ $$$$status -ne 0 ] || ! grep -q '^XPROP PASS' $$(RESET_XPROP_OUT)/$(1)/simulation.log; then \
	        echo "XPROP FAIL $(1): exit status $$$$status"; exit 1; \
	    fi
endef

$(eval $(call reset_xprop_level,tnc_branch))
$(eval $(call reset_xprop_level,plumet_tnc))
