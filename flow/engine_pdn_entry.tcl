# Top grid, once built: the band row's crossings
# T0 in the west strip feeds T1 in the band row, so the beat crosses the strap pairs at the slices'
# west edge: the regular pair 0.32 um inside it and the grid's own pair 2.8 um outside it. Their
# via stacks down to the M2 rails, one every row, leave those columns one vertical track and cut
# their horizontal ones, and global routing overflowed there on 21 edges (run 08), as it did at the
# pair outside the delivery's west edge, where T1's rows end. These pairs keep their M7 and upper
# vias but no stacks down to the rails: in the band row's rows, and along the whole west strip for
# the pair outside the slices, whose column the strip's own wires climb past the band row (7 more
# edges, run 08). The rails there take their supply from the next pairs.
source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "reasm_slice"} {
    set slice_x [[$inst getBBox] xMin]
  }
}
lassign [plan::t1_region] t1_x_low t1_y_low t1_x_high t1_y_high
lassign [plan::delivery_origin] delivery_x
set band_low [expr {round(($t1_y_low + 1.0) * $dbu)}]
set band_high [expr {round(($t1_y_high - 1.0) * $dbu)}]
set die_high [[$block getDieArea] yMax]
# {x_low x_high y_low y_high}
set spans [list \
  [list [expr {round(($slice_x - $core_x) - 3.5 * $dbu)}] [expr {round(($slice_x - $core_x) - 0.5 * $dbu)}] 0 $die_high] \
  [list [expr {round(($slice_x - $core_x) - 0.5 * $dbu)}] [expr {round(($slice_x - $core_x) + 2.5 * $dbu)}] \
    $band_low $band_high] \
  [list [expr {round(($delivery_x - 3.5) * $dbu)}] [expr {round($delivery_x * $dbu)}] $band_low $band_high]]
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # the stack's vias up to M7, and its landing pads on M3 to M6
      if {[$sbox isVia]} {
        if {[$sbox getBlockVia] eq "NULL"} continue
        if {[[[$sbox getBlockVia] getTopLayer] getName] ni {M3 M4 M5 M6 M7}} continue
      } elseif {[[$sbox getTechLayer] getName] ni {M3 M4 M5 M6}} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach span $spans {
        lassign $span x_low x_high y_low y_high
        if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "top grid: $removed vias and pads taken out at the band row's crossings"
