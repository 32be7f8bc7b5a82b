export DESIGN_NAME = plumet_tnc
export DESIGN_NICKNAME = plumet_tnc
export PLATFORM = ihp-sg13g2
# Runs repeat exactly only at a fixed thread count.
export NUM_CORES = 11

export BRANCH_VIEWS = $(FLOW_BUILD)/tnc_branch/abstract

# sources
# The branch is a hardened partition here: its RTL is read for its ports and kept as a black box.
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/top/*.v) $(wildcard $(FLOW_ROOT)/rtl/branch/*.v) \
                       $(wildcard $(FLOW_ROOT)/rtl/common/*.v))
export VERILOG_INCLUDE_DIRS = $(TAPS_INCLUDE) $(FLOW_ROOT)/rtl
export SYNTH_BLACKBOXES = tnc_branch
export SDC_FILE = $(FLOW_ROOT)/constraints/plumet_tnc.func.sdc

# macros: the placed branch's early abstract
export ADDITIONAL_LEFS = $(BRANCH_VIEWS)/tnc_branch.lef
export ADDITIONAL_SLOW_LIBS = $(BRANCH_VIEWS)/tnc_branch_slow.lib
export ADDITIONAL_FAST_LIBS = $(BRANCH_VIEWS)/tnc_branch_fast.lib
export ADDITIONAL_TYP_LIBS = $(BRANCH_VIEWS)/tnc_branch_typ.lib
GDS_BLOCKS = $(FLOW_BUILD)/tnc_branch/10_eco.gds

# synthesis
# ABC maps against the slow standard cells; the SRAMs' Liberty only lets the black box's RTL
# elaborate, so the top synthesizes before the branch has views.
SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach m,$(SRAMS),$(SRAM_KIT)/lib/$(m)_slow_1p08V_125C.lib)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# ABC's speed script: with the area script the solver's 56-bit residual adders and magnitudes
# came out as ripple chains of about 50 gates, and global routing on fitted parasitics left them at
# -0.346 ns after repair; the speed script read +0.047 ns there for 0.8% more cell area.
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 8680
export REMOVE_ABC_BUFFERS = 1

# floorplan
export CORE_UTILIZATION = 0.56
export STRIP_UTILIZATION = 0.58
export CORE_MARGIN = 4.8
export DIE_ASPECT = 2.5
export BRANCH_CHANNEL = 18
export BRANCH_CHANNEL_MAX = 50
export MACRO_HALO = 6
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# pins
export WEST_PORTS = clk_dsp clk_ring rst_n ring_* test_mode scan_*
export NORTH_PORTS = clk_aux* aux*
export SOUTH_PORTS = rx* cor*
export STRIP_PIN_SPAN = 120

# scan
export SCAN_CHAINS = clk_dsp:8 clk_ring:9 clk_aux0:10 clk_aux1:11 clk_aux2:12 clk_aux3:13

# power grid
export PDN_TOP_LAYER = TopMetal2

# placement
export PLACE_DENSITY = 0.62
# The tap store's committed registers and their 32-to-1 read mux sit in about 600 x 223 um of the
# strip, where some 930 nets cross a line that has 1,062 tracks on Metal3 and Metal5. Global
# routing at full capacity saw no overflow, and the detailed router left its markers there. The
# placer's congestion estimate takes the detailed router's room instead and spreads that area.
export PLACE_ROUTE_ADJUSTMENTS = 0.65 0.5 0.15
export PLACE_MAX_DENSITY = 0.75
# timing-driven placement crashes here (GPL runTimingDriven, signal 11) after its virtual repair
export GPL_TIMING_DRIVEN = 0
export PICTURE_SIZE = 1000 400
export PICTURE_LEFS = $(FLOW_BUILD)/tnc_branch/abstract/tnc_branch.lef

# clock tree
# With its own choice the tree builder put sg13g2_buf_16 at every node, leaves included (1,326 at
# the top, 120 of them among the tap store's registers).
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUFFER = sg13g2_buf_16
# Sink clustering fills each leaf to 8 sinks wherever they stand, and leaves up to 578 um wide
# ended the tree's latest paths at the head's placement. Leaves are bounded to 150 um.
export CTS_CLUSTER_DIAMETER = 150

# routing
# The top routes only in its strip, since the partitions take Metal1 to TopMetal1 and the channels
# and side margins are closed to signals (route_before.tcl). With 0.1 on Metal3 the 223 um strip
# overflowed in a column over branch 1 and the router's extra passes sent 27 nets down the
# channels; with Metal3 and the layers above at their full capacity global routing ends without
# overflow after two extra passes.
export ROUTE_ADJUSTMENTS = 0.3 0.0 0.0
# A few gcells over by a track are left to the detailed router, which the full run's 50
# iterations brought down to one.
export ROUTE_OVERFLOW_LIMIT = 20
# The legalizer keeps its default range, since no top net leaves the strip.
export DPL_MAX_DISPLACEMENT =

# finish and ECO
# The finish stage's router stops after four passes, in the first route and in each antenna
# round, and the ECO's router takes the markers left. With ten passes, the antenna round after
# 47 diodes went in stopped moving at 52 markers in its fifth pass, one worker busy for 47
# minutes (build at 73c8068). The ECO stage then repairs setup and hold on the extracted wires,
# since the finish stage repairs no hold after routing, and its database is the one the GDS and
# sign-off take. Slew, capacitance and the test inputs were repaired before global routing, so
# the ECO leaves the other nets and their wires alone.
export DROUTE_END_ITER = 3
export ECO_DROUTE_END_ITER = 20
export ECO_REPAIRS = drivers sizing hold
