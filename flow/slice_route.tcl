# The read data of all sixteen payload macros runs east to the read-out along the band's lower edge
# and over the macro row, where M4 to M6 take the long routes and no cell pins take tracks. Global
# routing overflowed there by one or two tracks under the platform's 25% reserve, with free tracks on
# every edge, at the band's lower edge and where the read data climbs from the macro row into the
# read-out at the east end. The reserve of M4 to M6 is cut.
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
