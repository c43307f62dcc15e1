# Top routing resources: the strips' cells fill about a quarter of their rows, so little of each
# layer goes to pin access, and the platform's 25% reserve would starve the west strip, where the
# beat fans out to the four slices. The reserve is cut to 15% on M2 and 10% above, as in the
# partitions.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3-M7 0.10

# The flow's repair after global routing gives the hold cells to hold repair alone.
source [file join [file dirname [info script]] hold_cells.tcl]


# wire estimates that agree with extraction, where the tool layer gives them
if {[info exists ::env(ROUTE_ESTIMATE_TCL)]} {
  source $::env(ROUTE_ESTIMATE_TCL)
}

# The beat's wires from the split buffers run first and straight: a few microns into the near slice
# and up M7 over it into the far one. Left to the router's costs, global routing put at most four of
# them on each 0.57 um column of M7 over a slice, half its tracks, and sent the rest along the
# channels on M2 to M4 to columns up to 20 um away (run 08).
set ::net_routing_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match beat_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ::net_routing_nets [[$iterm getNet] getName]
    }
  }
}
set ::net_routing_layers M5-M7
set ::net_routing_max_length 110
if {[info exists ::env(NET_ROUTING_TCL)]} {
  source $::env(NET_ROUTING_TCL)
}
