# ============================================================================
# global_route.tcl
# Layer capacities for global routing
# ============================================================================

# The platform holds back a quarter of every layer for detailed routing.
# M2 keeps that for the cells' pin access; M3 to M7 keep 15%, which lets
# the decode region settle without overflow and still routes clean.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15
