# -----------------------------------------------------------------------------
# global_route.tcl  Routing capacity for the global route
# -----------------------------------------------------------------------------

# Metal4 and Metal5 keep more of their tracks than the lower layers. The
# north-south traffic of the metric engine crosses the middle row in the
# channel between u_work1 and u_mask, where Metal4 overflowed by one track at
# the global route with the placement's flat share of 0.3.
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
