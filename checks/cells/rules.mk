ifndef CELLS_RULES
CELLS_RULES = included

CELLS_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELLS_MODELS = build/checks/cells/sg13g2_cells.v
CELLS_COMPACT_MODELS = build/checks/cells/sg13g2_cells_compact.v

SRAM_VERILOG ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS ?= $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_512x32_c2_bm_bist.v

.PHONY: cells
cells: $(CELLS_MODELS)

# functional models of the standard cells, for netlist simulation in Verilator
$(CELLS_MODELS): $(CELLS_LIBERTY) checks/cells/cells.tcl checks/cells/clock_gates.v
	yosys -q -c checks/cells/cells.tcl -- $(CELLS_LIBERTY) checks/cells/clock_gates.v $@

$(CELLS_COMPACT_MODELS): $(CELLS_LIBERTY) checks/cells/cells.tcl checks/cells/clock_gates.v
	yosys -q -c checks/cells/cells.tcl -- $(CELLS_LIBERTY) checks/cells/clock_gates.v $@ compact

endif
