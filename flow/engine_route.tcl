# Top routing resources: the strips' cells fill about a quarter of their rows, so little of each
# layer goes to pin access, and the platform's 25% reserve would starve the west strip, where the
# beat fans out to the four slices. The reserve is cut to 15% on M2 and 10% above, as in the
# partitions.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3-M7 0.10


# wire estimates that agree with extraction, where the tool layer gives them
if {[info exists ::env(ROUTE_ESTIMATE_TCL)]} {
  source $::env(ROUTE_ESTIMATE_TCL)
}
