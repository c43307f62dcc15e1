# Congestion map of a level after global routing, drawn from a global route of the same placement
# with the flow's layers and reserves, since the picture is drawn by another program than the flow's

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -allow_congestion -congestion_iterations $::env(PICTURE_CONGESTION_ITERATIONS)

gui::set_heatmap Routing ShowLegend 1
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution -display_option {Nets/* false} -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(PICTURE_PNG)
