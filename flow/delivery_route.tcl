# The strip's vertical layers carry the merge chains, which the placer keeps close to the read-out
# pins on the west edge. Global routing overflowed there by one or two tracks on M3 and M5 under the
# platform's 25% reserve, with free tracks on every edge and the strip's cells at 23% of its rows,
# so little of M3 and M5 goes to pin access. The reserve of these two layers is cut to 10%.
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.10
