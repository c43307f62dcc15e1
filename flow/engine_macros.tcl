# Top: the four slices stacked north to south beside the west strip, the delivery strip on the east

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

# The stack and its channels take no cells: a hard blockage keeps placement off it before legalizing.
# Over the rows of the clock channel it is soft, since their taps stand there. The global placer
# leaves those rows empty, and the repeaters of the clock and of the other long nets to the delivery
# take them later.
set halo $::env(MACRO_ROWS_HALO_X)
lassign [plan::slice_origin 0] slice_x
lassign [plan::delivery_origin] delivery_x stack_low
set stack_high [expr {$stack_low + [plan::delivery_height]}]
set x_low [expr {round(($slice_x - $halo) * $dbu)}]
set x_high [expr {round(($delivery_x + $::plan::delivery_width + $halo) * $dbu)}]
lassign [lmap value [plan::clock_rows $halo $::env(MACRO_ROWS_HALO_Y)] {expr {round($value * $dbu)}}] \
  clock_x_low clock_y_low clock_x_high clock_y_high
odb::dbBlockage_create $block $x_low [expr {round(($stack_low - $halo) * $dbu)}] $x_high $clock_y_low
odb::dbBlockage_create $block $x_low $clock_y_high $x_high [expr {round(($stack_high + $halo) * $dbu)}]
odb::dbBlockage_create $block $clock_x_high $clock_y_low $x_high $clock_y_high
[odb::dbBlockage_create $block $clock_x_low $clock_y_low $clock_x_high $clock_y_high] setSoft
