# ============================================================================
# grt_layers.tcl : global-route layer adjustments (PRE_GLOBAL_ROUTE_TCL)
# ============================================================================

# The floorplan sets 0.25 on M2 to M7, which placement's routability also
# reads. At global route M2 and M3 keep more room: on A0, M2 held 34 k of
# the 53 k violations after the detailed router's first pass (run r24).
# With 0.5 on M2 and 0.3 on M3, M2's demand fell by a fifth, overflow stayed
# 0, the wire grew 0.6%, and the first pass left a fifth fewer violations
# at 30% and 60% of its work (run r26).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
