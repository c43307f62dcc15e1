# Routing layers and a length bound for the nets that a layout hook names, with the layout tool's own
# command; a tool without it leaves the nets to the router's choice and says so.
#   ::net_routing_nets        names of the nets
#   ::net_routing_layers      lowest and highest layer, as LOW-HIGH
#   ::net_routing_max_length  greatest length in um; such nets are routed first
if {[llength [info commands set_net_routing]]} {
  set_net_routing -layers $::net_routing_layers -max_length $::net_routing_max_length \
    [get_nets $::net_routing_nets]
  puts "net routing: [llength $::net_routing_nets] nets on $::net_routing_layers, at most $::net_routing_max_length um"
} else {
  puts "net routing: the router takes no per-net layers here; [llength $::net_routing_nets] nets left to its choice"
}
