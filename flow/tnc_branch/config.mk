export DESIGN_NAME = tnc_branch
export DESIGN_NICKNAME = tnc_branch
export PLATFORM = ihp-sg13g2
# Runs repeat exactly only at a fixed thread count.
export NUM_CORES = 8

SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# sources
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/branch/*.v) $(wildcard $(FLOW_ROOT)/rtl/common/*.v))
export VERILOG_INCLUDE_DIRS = $(TAPS_INCLUDE) $(FLOW_ROOT)/rtl
export SDC_FILE = $(FLOW_ROOT)/constraints/tnc_branch.func.sdc

# macros
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_KIT)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_KIT)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_KIT)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_KIT)/lib/$(m)_typ_1p20V_25C.lib)

# synthesis
# The slow corner sets the clock, so ABC maps against it.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export REMOVE_ABC_BUFFERS = 1

# floorplan
export CORE_UTILIZATION = 0.56
export CORE_MARGIN = 4.8
# the top strip: its synthesized cells after scan at 56% over the die width, plus the halo
export STRIP_HEIGHT = 242
export BRANCH_CHANNEL = 18
export DIE_ASPECT = 2.5
export WEST_GAP = 110
export EAST_GAP = 0
export MACRO_HALO = 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# pins
export SOUTH_PORTS = rx_* cor_*
export DEFAULT_PORT_SIDE = north

# scan
export SCAN_CHAINS = clk_dsp:0 clk_aux:1

# power grid
export PDN_TOP_LAYER = TopMetal1

# placement
export PLACE_DENSITY = 0.62
export PLACE_ROUTE_ADJUSTMENTS =
export PLACE_MAX_DENSITY =
export GPL_TIMING_DRIVEN = 1
export PICTURE_SIZE = 560 770

# clock tree
# The branch keeps the tree builder's own buffer, with which it was signed off.
export CTS_BUFFERS =
export CTS_ROOT_BUFFER =
export CTS_CLUSTER_DIAMETER =

# routing
export ROUTE_ADJUSTMENTS = 0.65 0.5 0.15
export ROUTE_OVERFLOW_LIMIT = 0
export DPL_MAX_DISPLACEMENT =
export DROUTE_END_ITER =
export ECO_DROUTE_END_ITER =
export ECO_REPAIRS = wire_buffers sram_buffers design setup hold
