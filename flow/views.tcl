# Abstract and timing view of a partition for the top, one corner a session

read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# Port budgets count from the built tree's mean arrival, as in the flow after the tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  # The obstructions take the bounding box of every shape, and the M1 and M2 rails on the north and
  # south rows reach 0.023 um past the die. On M3 to M6, where nothing of the partition reaches out,
  # that covered the outer end of the pins on those edges, and the top's router found no access
  # point on 7,472 of them (DRT-0073, run 08). Those layers' obstructions are clipped to the die.
  set die [ord::get_die_area]
  set file [open $::env(VIEW_LEF)]
  set lines [split [read $file] "\n"]
  close $file
  set clipped {}
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      lappend clipped $line
      continue
    }
    if {$layer in {M3 M4 M5 M6} && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> head x0 y0 x1 y1 tail]} {
      lassign $die die_x0 die_y0 die_x1 die_y1
      set line [format "%s%.3f %.3f %.3f %.3f%s" $head [expr {max($x0, $die_x0)}] [expr {max($y0, $die_y0)}] \
        [expr {min($x1, $die_x1)}] [expr {min($y1, $die_y1)}] $tail]
    }
    if {[regexp {^\s*END} $line]} {
      set layer ""
    }
    lappend clipped $line
  }
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file [join $clipped "\n"]
  close $file
}
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
