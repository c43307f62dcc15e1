# Top: slices 0 and 1 north of the band row, slices 2 and 3 south of it, the delivery in the band
# row east of T1

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
set deliveries {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    reasm_slice { lappend slices [list [regexp -inline {\d+} [$inst getName]] $inst] }
    reasm_delivery { lappend deliveries $inst }
  }
}
if {[llength $slices] != $::plan::slices || [llength $deliveries] != 1} {
  error "top: [llength $slices] slices and [llength $deliveries] delivery partitions"
}

foreach item [lsort -integer -index 0 $slices] {
  lassign $item s inst
  lassign [plan::slice_origin $s] x y
  $inst setOrient [plan::slice_orient $s]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

lassign [plan::delivery_origin] x y
set inst [lindex $deliveries 0]
$inst setOrient R0
$inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
$inst setPlacementStatus FIRM

# The partitions, their channels and the margins beside them hold no rows. Hard blockages keep the
# global placer off them too, so that it spreads the top's cells over the west strip, T1's rows and
# the east margin only.
set halo $::env(MACRO_ROWS_HALO_X)
lassign [plan::engine_size] die_width die_height
lassign [plan::t1_region] t1_x_low t1_y_low t1_x_high t1_y_high
set west [expr {$::plan::west_strip - $halo}]
set east [expr {$::plan::west_strip + $::plan::slice_width + $halo}]
set low [expr {$t1_y_low + $halo}]
set high [expr {$t1_y_high - $halo}]
foreach box [list \
    [list $west 0 $east $low] \
    [list $west $high $east $die_height] \
    [list [expr {$t1_x_high - $halo}] $low $east $high]] {
  lassign $box x_low y_low x_high y_high
  odb::dbBlockage_create $block [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
}
