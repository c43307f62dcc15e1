# Port buffers under their pins
#
# The global placer draws a port's input buffer towards its loads. In the slice that left beat pins
# with up to 30 um of the slice's own wire (6.6 fF on in_data[478]), so the slice's view limited that
# pin to 72 ps, and the top's 100 um wire to it read 74.5 ps. Each named port's buffer moves to the
# row under its pin, and the pin's net is kept from repair, so that no repair removes the buffer or
# puts one of its own on that net away from the pin. Repair may still size the buffer, and detailed
# placement legalizes it.
#
# The read-out's output buffers drive the top's 95 um wires from a far slice to the delivery. Sized
# by repair for the constraints' load, most were BUFx5, and the sign-off read up to 82.5 ps at the
# delivery's pins (release 1.0). They stand under their pins in the same way, at the size named in
# PORT_BUFFER_OUTPUT_CELL, and so do the delivery's grants to the slices. The groups named in
# PORT_BUFFER_KEEP_SIZE (input, output, through) keep that size, because the constraints' load does
# not see the top's wire: repair after the clock tree sized 530 of the slice's 576 read-out buffers
# down to BUFx5 and BUFx6f (release 1.1).

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [$block getRows]

proc wanted_port {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc place_under_pin {buffer bterm master rows site_width} {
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
  set x [expr {$pin_x - [$master getWidth] / 2}]
  set x [expr {max([$box xMin], min([$box xMax] - [$master getWidth], $x))}]
  set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
  $buffer setOrient [$best getOrient]
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus PLACED
}

# groups: direction, pins, cell, and whether repair may size the buffer
set kept_sizes [expr {[info exists ::env(PORT_BUFFER_KEEP_SIZE)] ? $::env(PORT_BUFFER_KEEP_SIZE) : {}}]
set directions {}
if {[info exists ::env(PORT_BUFFER_PINS)]} {
  lappend directions INPUT $::env(PORT_BUFFER_PINS) $::env(PORT_BUFFER_CELL) [expr {"input" in $kept_sizes}]
}
if {[info exists ::env(PORT_BUFFER_OUTPUT_PINS)]} {
  lappend directions OUTPUT $::env(PORT_BUFFER_OUTPUT_PINS) $::env(PORT_BUFFER_OUTPUT_CELL) [expr {"output" in $kept_sizes}]
}
if {[info exists ::env(PORT_BUFFER_THROUGH_PINS)]} {
  lappend directions OUTPUT $::env(PORT_BUFFER_THROUGH_PINS) $::env(PORT_BUFFER_THROUGH_CELL) [expr {"through" in $kept_sizes}]
}
foreach {direction patterns cell keep} $directions {
  set master [[ord::get_db] findMaster $cell]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne $direction} continue
    set name [$bterm getName]
    if {![wanted_port $name $patterns]} continue
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      error "port buffers: $name meets [llength $iterms] pins, not one buffer"
    }
    set buffer [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      $buffer swapMaster $master
    } else {
      # Timing-driven placement can leave an inverter of its own on a port: a buffer goes next to
      # the port.
      set plain [string map {[ _ ] {}} $name]
      set inserted [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -buffer_name port_$plain -net_name port_$plain]
      set buffer [$block findInst [get_full_name $inserted]]
      set net [$bterm getNet]
    }
    place_under_pin $buffer $bterm $master $rows $site_width
    set_dont_touch [get_nets [$net getName]]
    if {$keep} {
      set_dont_touch [get_cells [$buffer getName]]
    }
    incr moved
  }
  puts "port buffers: $moved [string tolower $direction] buffers under their pins as $cell[expr {$keep ? ", kept at that size" : ""}]"
}
