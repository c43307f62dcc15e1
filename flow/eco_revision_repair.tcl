# ECO revision, first step: hold and transition repair under the revision's constraints on the base's
# routed database, then a global route of the nets that changed

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
set_dont_use $::env(DONT_USE_CELLS)

# The revision's constraints against the frozen tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)
}

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
source [file join [file dirname [info script]] eco_revision_figures.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]
file delete $reports/eco_figures.rpt
eco_figures before

# frozen clock tree
# Its nets, its buffers and gates, and the registers that it clocks are kept from every repair, so the
# tree keeps its cells and no clock wire is routed again.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

# Every instance's master, place and orientation, to find what the repairs touch
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repairs
# Fillers give way to the new cells and come back in the fill step. Data transition keeps a margin
# under 65 ps, since sign-off extracts the rerouted nets afresh.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
# Hold repair runs only where an end misses the margin at either corner. Called on a layout that met
# it, repair still padded every end that met hold narrowly: in delivery 178 buffers and 138 resized
# cells, which left the worst hold slack where it was and took 9 ps of setup (run-06 database).
if {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < $::env(ECO_HOLD_MARGIN)} {
  with_hold_cells {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_last_gasp \
      -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)
  }
}
# Hold buffers can drive long wires of their own, so slew and load are repaired once more.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
# Hold buffers can take setup slack; setup is repaired only where it now fails.
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_last_gasp -skip_gate_cloning \
    -skip_buffer_removal
}

# Cells that the repairs left as they were go back to their places and are locked, so only new and
# resized cells move while they are legalized.
set touched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$master getName]} {
    lassign [dict get $before $name] old_master location orient
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus LOCKED
  } else {
    lappend touched $inst
  }
}
puts "eco: [llength $touched] instances added or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The nets of new, resized and moved cells lose their wires and are routed again.
set nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master location orient
    if {$old_master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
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
set out [open $reports/eco_rerouted_nets.txt w]
puts $out [join [lsort [dict keys $nets]] \n]
close $out
global_route -end_incremental
eco_figures repaired

# The global routes stay in the database for the detailed router of the next step.
write_db $results/eco_1_repair.odb
write_sdc -no_timestamp $results/eco_1_repair.sdc
