# ============================================================================
# route_layers.tcl  Routing capacity for the global router
# ============================================================================

# Placement keeps the floorplan's derating. With 0.15 on Metal4 and Metal5
# the global route left two gcell edges one track over at the east end of
# the lane 1 channel, where the capture nets pass the SRAM corner. The
# router gets more of the two upper layers, where the detailed router has
# room to spare.
set_global_routing_layer_adjustment Metal4-Metal5 0.05
