# ============================================================================
# config.mk : Lastovo-MME ORFS design configuration
# ============================================================================

MME_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export MME_ROOT

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME     = mme
export DESIGN_NICKNAME = mme
export PLATFORM        = asap7

# The RTL file list lives in flow/flow.mk; a direct ORFS call falls back to rtl/.
RTL_FILES ?= $(sort $(wildcard $(MME_ROOT)/rtl/*.sv))
export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE      = $(MME_ROOT)/constraints/mme_func.sdc
export MME_FUNC_SDC  = $(MME_ROOT)/constraints/mme_func.sdc

# ============================================================================
# Libraries and corners
# ============================================================================

MACRO_NAMES = fakeram_256x64 fakeram7_256x32 fakeram7_128x64

export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The SRAM Liberty is typical only, so the same view serves both corners and
# the SDC derates it.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

# The SDC sets its period through a variable, which the flow's own parser
# cannot read. The stock full-adder map is left out because its FAx1 and
# HAxp5 chains are slow at this period; arithmetic goes to ABC instead.
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0
export POST_SYNTH_TCL         = $(MME_ROOT)/flow/scan_swap.tcl
# The chain count is the scan port width fixed in the RTL package.
export SCAN_CHAINS            = $(shell sed -nE 's/.*SCAN_CHAINS *= *([0-9]+).*/\1/p' $(MME_ROOT)/rtl/mme_pkg.sv)
export SCAN_CHAIN_MAX         = 800

# ============================================================================
# Floorplan
# ============================================================================

# Core outline before snapping to the site grid (0.054 um x 0.270 um rows),
# sized for 51% from the routed area of run r08 (specification, 7.1).
export MME_CORE_WIDTH  ?= 330.0
export MME_CORE_HEIGHT ?= 165.0
export MME_CORE_MARGIN ?= 2.0

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
SNAP       = $(shell awk -v value="$(1)" -v step="$(2)" 'BEGIN { if (step > 0) printf "%.3f", int(value / step + 0.5) * step }')
CORE_X     = $(call SNAP,$(MME_CORE_MARGIN),$(SITE_WIDTH))
CORE_Y     = $(call SNAP,$(MME_CORE_MARGIN),$(ROW_HEIGHT))
CORE_W     = $(call SNAP,$(MME_CORE_WIDTH),$(SITE_WIDTH))
CORE_H     = $(call SNAP,$(MME_CORE_HEIGHT),$(ROW_HEIGHT))
ADD        = $(shell awk -v first="$(1)" -v second="$(2)" 'BEGIN { printf "%.3f", first + second }')

export CORE_AREA := $(CORE_X) $(CORE_Y) $(call ADD,$(CORE_X),$(CORE_W)) $(call ADD,$(CORE_Y),$(CORE_H))
export DIE_AREA  := 0 0 $(call ADD,$(call ADD,$(CORE_X),$(CORE_W)),$(CORE_X)) $(call ADD,$(call ADD,$(CORE_Y),$(CORE_H)),$(CORE_Y))

# North and south pins are placed at fractions of A0's core width (330.0
# snapped to the site grid), which B0 keeps for its west, north and south
# pins.
export MME_PIN_REFERENCE_WIDTH ?= 329.994

# Utilization window held by the floorplan check on the placed database: the
# outline is sized for 51% after routing, which adds repair and tree cells.
export MME_UTIL_MIN = 40
export MME_UTIL_MAX = 52

export FOOTPRINT_TCL       = $(MME_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(MME_ROOT)/flow/floorplan.tcl
export PDN_TCL             = $(MME_ROOT)/flow/pdn.tcl

# Rows stop 2 um short of every macro. The 3.9 um gaps at the backs of the
# banks then hold no row at all, while the 16 um pin channels keep 12 um.
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 1.0

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(MME_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAIN_FILE       = $(RESULTS_DIR)/scan_chains.txt

# ============================================================================
# Clock tree and repair
# ============================================================================

export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0
# Routed wires read more slew than global route's estimate: on run r10's
# layout, long ctrl-to-core crossing nets reached 380.9 ps against the
# 320 ps limit at SS after repair on global-route parasitics. Design repair
# in placement and after global route aims 25% under the limit.
export SLEW_MARGIN            = 25
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(MME_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(MME_ROOT)/flow/post_cts.tcl
# The builder takes the largest buffer of the list as its root, leaf and
# characterization buffer. With BUFx12 the largest, its BUFx8 levels took
# 27 to 43 ps each at SS on run r28's routed B0; BUFx16f levels take 21
# to 26 ps (run r29).
export CTS_BUF_LIST           = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# The clock gates hang on the builder's macro tree. Its default groups of up
# to four gates within 84 um left single gates 40 to 65 um from their leaf
# buffer, and those branches set the latency that every other branch was
# padded to (tree trials of run r14). Groups of two within 20 um fix that.
# The register leaves keep the builder's default size: leaves of up to 30
# sinks within 50 um gained only 3.5 ps on the mean (r14, trials 9 and 12),
# and the global router keeps leaf nets on the signal layers, where one such
# leaf of run r17 (on M2 and M3 only, 43 um from its driver) gave three
# register clock pins 67.5 ps of slew at TT, over the 60 ps limit.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {$(CTS_BUF_LIST)} \
                                -macro_clustering_size 2 -macro_clustering_max_diameter 20

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL   = $(MME_ROOT)/flow/grt_layers.tcl
# The core_clk trunk from the north pin to the tree roots on M6 and M7.
export PRE_DETAIL_ROUTE_TCL   = $(MME_ROOT)/flow/trunk_route.tcl
export PRE_FINAL_REPORT_TCL  = $(MME_ROOT)/flow/layer_rc.tcl

# The flow's own drop analysis in the final report is not the one that the
# drop limit is judged on: sign-off's, from the bump feed points of
# signoff/mme.power.toml, gave 1.29% on VDD for r24, the flow's own 6.88%
# at the slow corner. Without it the report took 7.2 min instead of 9.8 on
# r24's database (run r27), and make signoff runs that report four times,
# so it is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# The platform's technology LEF has no antenna rules and its cells no
# antenna areas, so there is nothing to repair. The checker still walks
# every net, which held global routing for over 45 minutes (run r08).
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_PRE_GRT   = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
export POST_DETAIL_ROUTE_TCL         = $(MME_ROOT)/flow/post_route.tcl
