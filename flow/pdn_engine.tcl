# Top grid: M1 and M2 rails in the strips, M7 straps over everything, an M8 and M9 mesh for the bumps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Via pitches: V6 and V7 cuts need 0.045 um of space (0.078 um pitch), V8 cuts 0.114 um of pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The drop analysis draws a partition's current at the two ends and the middle of each M6 pin shape.
# With the first VSS strap 0.32 um and the first VDD strap 1.408 um east of a slice's west edge, every
# pin shape of the 217.728 um slice has a via of its own rail within 1.4 um of each of those points.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "reasm_slice"} {
    set slice_x [[$inst getBBox] xMin]
  }
}
set core_x [[$block getCoreArea] xMin]
set dbu [$block getDbUnitsPerMicron]
set m7_offset [expr {fmod(double($slice_x - $core_x) / $dbu + 0.32, 10.8)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $m7_offset

# Rows that end at a partition's edge can be 10 um from the nearest strap pair, and their last cells
# then dropped 4 to 5 mV more than the slices. Each such edge gets a pair of its own (plan::edge_pair),
# unless another edge's pair already stands there.
source [file join [file dirname [info script]] plan.tcl]
set core_width [expr {double([[$block getCoreArea] xMax] - $core_x) / $dbu}]
set edge_pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {reasm_slice reasm_delivery}} {
    continue
  }
  set box [$inst getBBox]
  foreach edge {west east} edge_x [list [$box xMin] [$box xMax]] {
    set x [plan::edge_pair $edge [expr {double($edge_x - $core_x) / $dbu}]]
    set near 0
    foreach placed $edge_pairs {
      if {abs($x - $placed) < 2.2} {
        set near 1
      }
    }
    if {!$near && $x > 0.272 && $x + 1.36 < $core_width} {
      lappend edge_pairs $x
      add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $x -number_of_straps 1
    }
  }
}

# The mesh pitch is an eighth of the 43.2 um bump pitch, so every bump stands on a crossing of its own
# rail, and its 15 um pad spans three straps of that rail. Straps over 1 um wide need 1 um of space.
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins join the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {reasm_slice reasm_delivery} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

