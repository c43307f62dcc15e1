source [file join [file dirname [info script]] plan.tcl]

# Top routing resources: the strips' cells fill about a quarter of their rows, so little of each
# layer goes to pin access, and the platform's 25% reserve would starve the west strip, where the
# beat fans out to the four slices. The reserve is cut to 15% on M2 and 10% above, as in the
# partitions.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3-M7 0.10

# The flow's repair after global routing gives the hold cells to hold repair alone.
source [file join [file dirname [info script]] hold_cells.tcl]

# The far slices' own in_valid and in_ready keep a free M7 track on either side: at one pitch the
# sign-off's extraction puts 24 fF of coupling at the far end of a 100 um wire and reads 89 ps, at
# two pitches 43 ps (Far wires in the specification). The shared beat reaches the far slices in two
# halves through slices 1 and 2 and needs no such room. Their read-out is open: given to its nets
# as a non-default spacing, the rule overflowed the first global route on 87,000 gcell edges
# and the router dropped it from more than 1,000 nets, and with every other M7 track blocked over
# the near slices' read-out, 83 wires went round through the channels, up to 160 um long and
# 172 ps at SS (run 11 trials).
set block [ord::get_db_block]
if {[$block findNonDefaultRule far_m7] eq "NULL"} {
  create_ndr -name far_m7 -spacing [list M7 $::plan::far_spacing] -width {M7 0.032}
}
set far_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set far 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "reasm_slice"} continue
    if {![regexp {^g_slice\\?\[([03])\\?\]} [$inst getName]]} continue
    if {[[$iterm getMTerm] getName] in {in_valid in_ready}} {
      set far 1
    }
  }
  if {$far} {
    assign_ndr -ndr far_m7 -net [$net getName]
    incr far_nets
  }
}
puts "top: $far_nets single beat wires to and from the far slices keep far_m7 spacing"

# wire estimates that agree with extraction, where the tool layer gives them
if {[info exists ::env(ROUTE_ESTIMATE_TCL)]} {
  source $::env(ROUTE_ESTIMATE_TCL)
}

# The beat's wires run first and straight: from the split buffers a few microns into the near slice
# (and on over it for the far slices' in_valid), and from the near slice's repeats up M7 over it
# into the far one. Left to the router's costs, global routing put at most four of them on each
# 0.57 um column of M7 over a slice, half its tracks, and sent the rest along the channels on M2 to
# M4 to columns up to 20 um away (run 08); the repeats' wires, so left, kept 3,300 shorts in the
# far slices' channels in detailed routing (run 11 trial).
set ::net_routing_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match beat_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ::net_routing_nets [[$iterm getNet] getName]
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "reasm_slice"} continue
  foreach iterm [$inst getITerms] {
    if {[string match beat_through* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend ::net_routing_nets [[$iterm getNet] getName]
    }
  }
}
set ::net_routing_layers M5-M7
set ::net_routing_max_length 110
if {[info exists ::env(NET_ROUTING_TCL)]} {
  source $::env(NET_ROUTING_TCL)
}
