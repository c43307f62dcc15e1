# Top rows: strips and margins only, so the channels between partitions stay plain

source [file join [file dirname [info script]] plan.tcl]

set halo $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
cut_rows -halo_width_x $halo -halo_width_y $halo_y

# Rows beside the slice stack, and within the keep-out above and below it, keep only their part in
# the west strip. The rows of the clock channel stay whole, for the core clock's repeaters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [plan::slice_origin 0] slice_x
lassign [plan::delivery_origin] delivery_x stack_low
set stack_high [expr {$stack_low + [plan::delivery_height]}]
set clip_low [expr {round(($slice_x - $halo) * $dbu)}]
set clip_high [expr {round(($delivery_x + $halo) * $dbu)}]
lassign [plan::clock_rows $halo $halo_y] clock_x_low clock_y_low clock_x_high clock_y_high
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round(($stack_low - $halo_y) * $dbu) || [$box yMin] >= round(($stack_high + $halo_y) * $dbu)} continue
  if {[$box xMax] <= $clip_low || [$box xMin] >= $clip_high} continue
  if {[$box yMin] >= round($clock_y_low * $dbu) && [$box yMax] <= round($clock_y_high * $dbu)} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set x_low [$box xMin]
  odb::dbRow_destroy $row
  set sites [expr {($clip_low - $x_low) / $site_width}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x_low [lindex $origin 1] $orient HORIZONTAL $sites $site_width
  }
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo_y
