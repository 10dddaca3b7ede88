# ============================================================================
# b0.mk : flow configuration of stepping B0
# ============================================================================

# A0's settings and hooks, with the B0 outline. The core keeps A0's margins
# and height and loses 310 sites (16.740 um) off its east edge.
MME_CORE_WIDTH = 313.254

include $(dir $(lastword $(MAKEFILE_LIST)))/../flow/config.mk

# ============================================================================
# Floorplan
# ============================================================================

# The bands stay where A0 put its macros, so the grid script and the
# floorplan check count them from A0's core width.
export MME_BAND_REFERENCE_WIDTH = 329.994

# The refit presses each row's span east of the lane band's west edge
# (0.28 of A0's core width from the core's west edge) evenly into the
# shorter row, so that the cut strip's cells spread over the lane and east
# bands (eco/b0_refit.tcl).
export MME_REFIT_SPREAD_FROM = 94.4

# ============================================================================
# Global route
# ============================================================================

# The global route's repair works to 65% of the slew limit. In run r32 one
# net of 55 loads (net13104) read 228 ps on the global route's estimate and
# 322 ps on the routed layout, against the limit of 320 ps, and the ECO
# stage can only swap flavours.
export SLEW_MARGIN = 35

# Utilization window of the placed database and target of the routed one.
# The refit keeps A0's repair and hold cells and leaves out only the tree.
export MME_UTIL_MIN       = 43
export MME_UTIL_MAX       = 55
export MME_UTIL_TARGET    = 54
export MME_UTIL_TOLERANCE = 1.0
