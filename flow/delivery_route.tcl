# The strip's vertical layers carry the merge chains, which the placer keeps close to the read-out
# pins on the west edge. Global routing overflowed there by one or two tracks on M3 and M5 under the
# platform's 25% reserve, with free tracks on every edge and the strip's cells at 23% of its rows,
# so little of M3 and M5 goes to pin access. The reserve of these two layers is cut to 10%.
# Cuts are rounded up to whole tracks in each 0.57 um gcell, so 10% takes two of M3's 15 tracks. On
# the outline of run 06 one M3 edge beside the read-out pins (x 6 um) still overflowed by one track,
# so M3 keeps one track in each gcell (5%).
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M5 0.10
