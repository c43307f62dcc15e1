# Input buffers under their pins
#
# The global placer draws a port's input buffer towards its loads. In the slice that left beat pins
# with up to 30 um of the slice's own wire (6.6 fF on in_data[478]), so the slice's view limited that
# pin to 72 ps, and the top's 100 um wire to it read 74.5 ps. Each named port's buffer moves to the
# row under its pin, and the pin's net is kept from repair, so that no repair removes the buffer or
# puts one of its own on that net away from the pin. Repair may still size the buffer, and detailed
# placement legalizes it.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [$block getRows]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set name [$bterm getName]
  set wanted 0
  foreach pattern $::env(PORT_BUFFER_PINS) {
    if {[string match $pattern $name]} {
      set wanted 1
    }
  }
  if {!$wanted} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "port buffers: $name drives [llength $loads] pins, not one buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "port buffers: $name drives [$buffer getName], not a buffer"
  }
  $buffer swapMaster $buffer_master

  # nearest row to the pin
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach row $rows {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set x [expr {$pin_x - [$buffer_master getWidth] / 2}]
  set x [expr {max([$box xMin], min([$box xMax] - [$buffer_master getWidth], $x))}]
  set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
  $buffer setOrient [$best getOrient]
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_nets [$net getName]]
  incr moved
}
puts "port buffers: $moved input buffers under their pins as $::env(PORT_BUFFER_CELL)"
