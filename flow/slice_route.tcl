# The read data of the payload macros runs east to the read-out over the macro row, where only M6
# carries it, along the band's lower edge, and out of the pin gaps on M3 and M5. Global routing
# overflowed there by one track under the platform's 25% reserve, on edges that hold no cell pins,
# and detailed routing had finished those areas without violations. The reserve is cut to 10% on
# M4 and M6, and to 15% on M2, which carries the cells' pin access.
# M3 and M5 keep 5%. At 56.6% the last tracks of overflow were on them at the tops of the macros' pin
# gaps (y 32.5 to 33.6 um), where each macro's nets leave for the band and no cell needs pin access,
# one track over on four to eight edges with 10% held back (run 08).
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0


# Over the macro row M6 carries only the straight read-data trunks and no pin access, so it keeps no
# reserve there. Run 05's last track of overflow was such a trunk beside an M6 strap at the west edge
# of the first bitmap macro (x 100 um). The band above the macros keeps one M6 track in each gcell,
# as the 10% reserve gave it, by a region cut (cuts are rounded up to whole tracks).
set die [ord::get_die_area]
set_global_routing_region_adjustment [list [lindex $die 0] 34.56 [lindex $die 2] [lindex $die 3]] \
  -layer M6 -adjustment 0.01

# wire estimates that agree with extraction, where the tool layer gives them
if {[info exists ::env(ROUTE_ESTIMATE_TCL)]} {
  source $::env(ROUTE_ESTIMATE_TCL)
}
