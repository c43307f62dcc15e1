# Timing ECO on the routed database: repair what extraction still shows, route the touched nets again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
# Loading sets no cell list, which each of the flow's stages sets for itself. Without it the first
# ECOs of run 06 sized some buffers into RVT.
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# before
proc eco_figures {label} {
  set out [open $::env(REPORTS_DIR)/eco_figures.rpt a]
  puts $out [format "%s setup_wns_ps %.1f" $label [worst_slack -max -corner slow]]
  puts $out [format "%s hold_wns_fast_ps %.1f" $label [worst_slack -min -corner fast]]
  puts $out [format "%s hold_wns_slow_ps %.1f" $label [worst_slack -min -corner slow]]
  close $out
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_${label}_electrical.rpt
}
file delete $reports/eco_figures.rpt
eco_figures before

# Every instance's master and place, to find what the repairs touch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Fillers give way to the repairs and come back after them.
remove_fillers
global_route -start_incremental
# Sign-off extracts afresh and read 86 ps against the 80 ps limit on a net that this stage had
# rerouted (delivery, run 06), so slew and load keep a 10% margin here.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -skip_pin_swap
source [file join [file dirname [info script]] hold_cells.tcl]
with_hold_cells { repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap }
# Hold buffers come after the slew repair and can drive long wires of their own: at the top one
# net from a repair buffer to a hold buffer read 78 ps in extraction and 83 ps in the sign-off's, so
# slew and load are repaired once more.
repair_design -slew_margin 10 -cap_margin 10

# worst slew at the slow corner over a net's loads, in ps
proc worst_load_slew {net} {
  set worst 0.0
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net]} {
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Clock nets over the clock transition limit (the constraints' 50 ps on clock paths, here with a
# 5% margin) at the slow corner: each such net's driver goes one size up in its family, a clock gate
# from ICGx1 to ICGx2 and a buffer to the next drive. The tree builder loaded one of the slice's
# write gates, an ICGx1, with a BUFx24, and its net reached 50.8 ps (run 08). Repair leaves clock
# nets alone.
set clock_slew_limit 47.5
set clock_buffers {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set worst [worst_load_slew $net]
  if {$driver eq "" || $worst <= $clock_slew_limit} continue
  set master [[$driver getMaster] getName]
  set bigger ""
  if {[regexp {^ICGx(\d+)_(ASAP7_75t_\w+)$} $master -> drive flavour] && $drive < 5} {
    set bigger ICGx[expr {$drive + 1}]_$flavour
  } elseif {[regexp {^(BUFx\w+)_(ASAP7_75t_\w+)$} $master -> size flavour]} {
    set next [expr {[lsearch $clock_buffers $size] + 1}]
    if {$next > 0 && $next < [llength $clock_buffers]} {
      set bigger [lindex $clock_buffers $next]_$flavour
    }
  }
  if {$bigger eq ""} {
    puts "eco: clock net [$net getName] at [format %.1f $worst] ps, driver $master has no larger size"
    continue
  }
  puts "eco: clock net [$net getName] at [format %.1f $worst] ps: [$driver getName] $master to $bigger"
  replace_cell [get_cells [$driver getName]] $bigger
  incr upsized
}
puts "eco: $upsized clock drivers upsized"

# Only new and resized cells move while they are legalized.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![[$inst getMaster] isFiller]} {
    lappend touched $inst
  }
}
puts "eco: [llength $touched] instances added or resized"
if {[llength $touched] == 0} {
  puts "eco: nothing to repair, the routed database stands"
  exit 0
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The nets of the touched cells, and of any that legalization moved, are routed again.
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]}]
  if {$inst ni $touched && !$moved} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental
set_thread_count $::env(NUM_CORES)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The final report extracts the patched layout again and gives the figures after.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
