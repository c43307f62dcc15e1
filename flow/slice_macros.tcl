# Slice macros: one row along the south edge in lane order, the two bitmap macros in the middle

source [file join [file dirname [info script]] plan.tcl]

# SLICE_MACRO_ORDER lists one name pattern a macro, west to east.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set order $::env(SLICE_MACRO_ORDER)
if {[llength $order] != [llength $macros]} {
  error "slice macros: [llength $macros] macros for [llength $order] places"
}

# Patterns match the names as written in the netlist, without the database's escapes.
set names {}
foreach inst $macros {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}

set dbu [$block getDbUnitsPerMicron]
set position 0
foreach pattern $order {
  set matches [dict keys $names $pattern]
  if {[llength $matches] != 1} {
    error "slice macros: $pattern names [llength $matches] macros"
  }
  set inst [dict get $names [lindex $matches 0]]
  set x [plan::macro_x $position]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] 0
  $inst setPlacementStatus FIRM
  incr position
}

# Each macro's pins leave through the gap on its west side and climb to the band, so global routing
# overflowed at the gap mouths once the placer had filled the rows above them. Soft blockages keep
# the first rows over each mouth free of cells through global placement. At 56.6% 12 rows were too
# few: global routing overflowed on M3 and M5 at the tops of the gaps, first beside the bitmap macros
# and, with those kept higher, beside macros 11 and 12 (run 08). Every mouth keeps 24 rows.
for {set position 0} {$position < [llength $order]} {incr position} {
  set rows 24
  set x [plan::macro_x $position]
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($x - $::plan::macro_gap - 1.0) * $dbu)}] [expr {round($::plan::band_bottom * $dbu)}] \
    [expr {round(($x + 1.0) * $dbu)}] [expr {round(($::plan::band_bottom + $rows * $::plan::row) * $dbu)}]]
  $blockage setSoft
}

# The merge logic gathers in front of the two bitmap macros, where the bitmap words and the
# forwarding paths run east and west along the band's lower edge. At 56.6% global routing kept one
# track of horizontal overflow on eight edges there (x 99 to 124 um, y 33 to 38 um), so the band's
# first 12 um over the bitmap macros and their neighbours is held to 60% density.
set merge_low [expr {[plan::macro_x 7] - $::plan::macro_gap}]
set merge_high [expr {[plan::macro_x 11]}]
create_blockage -region [list $merge_low $::plan::band_bottom $merge_high \
  [expr {$::plan::band_bottom + 12.0}]] -max_density 60


# The beat's 618 pins stand along the north edge's west part, and global routing kept one or two
# tracks of horizontal overflow in the gcell row under them (x 44 to 64 um, run 08). The first four
# rows under them stay free of cells through global placement.
set blockage [odb::dbBlockage_create $block 0 \
  [expr {round(([plan::slice_height] - 4 * $::plan::row) * $dbu)}] \
  [expr {round($::plan::beat_width * $dbu)}] [expr {round([plan::slice_height] * $dbu)}]]
$blockage setSoft
