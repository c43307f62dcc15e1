# In the band row the stream runs east along the delivery to its pins on the east edge, so the
# horizontal layers are the busy ones. Global routing overflowed by one track on 16 edges of M2, M4
# and M6 near the east end under the platform's 25% reserve, with M3 and M5 a third used. M4 and M6,
# which hold little pin access, keep 10%, as in the slice, and M2 keeps 15%.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# wire estimates that agree with extraction, where the tool layer gives them
if {[info exists ::env(ROUTE_ESTIMATE_TCL)]} {
  source $::env(ROUTE_ESTIMATE_TCL)
}
