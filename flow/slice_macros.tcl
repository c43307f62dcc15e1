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
# the first rows over each mouth free of cells through global placement.
set mouth_height [expr {12 * $::plan::row}]
for {set position 0} {$position < [llength $order]} {incr position} {
  set x [plan::macro_x $position]
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($x - $::plan::macro_gap - 1.0) * $dbu)}] [expr {round($::plan::band_bottom * $dbu)}] \
    [expr {round(($x + 1.0) * $dbu)}] [expr {round(($::plan::band_bottom + $mouth_height) * $dbu)}]]
  $blockage setSoft
}

# The read-out at the east end takes the read data of all sixteen payload macros, which reach it
# along the band's lower edge and over the macro row, where only M6 runs east. Global routing kept
# one track of overflow there with the read-out packed against the macros, so the lower 40 rows of
# the band's east half are held to half density and the read-out spreads upwards.
set readout_low [expr {[plan::macro_x 8] - $::plan::macro_gap}]
create_blockage -region [list $readout_low $::plan::band_bottom $::plan::slice_width \
  [expr {$::plan::band_bottom + 40 * $::plan::row}]] -max_density 50
