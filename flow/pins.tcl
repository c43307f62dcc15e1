# Edge pins, placed by interface in the order of a list of ports

source [file join [file dirname [info script]] plan.tcl]

namespace eval pins {}

# bits of one port, least significant first; an entry {name first last} takes a range of them
proc pins::bits {entry} {
  lassign $entry name first last
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $bterm_name]
    }
    set prefix "$name\["
    if {[string first $prefix $bterm_name] == 0 && [string index $bterm_name end] eq "\]"} {
      set index [string range $bterm_name [string length $prefix] end-1]
      if {[string is integer -strict $index]} {
        lappend found [list $index $bterm_name]
      }
    }
  }
  if {![llength $found]} {
    error "pins: no port $name"
  }
  set found [lsort -integer -index 0 $found]
  if {$first ne ""} {
    set found [lrange $found $first $last]
  }
  return [lmap item $found { lindex $item 1 }]
}

proc pins::all_bits {entries} {
  set names {}
  foreach entry $entries {
    lappend names {*}[bits $entry]
  }
  return $names
}

proc pins::to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# track positions {coordinate layer} across [low, high] um, along the x or y axis. The grid is
# carried on past the die, so that a partition can take the slots of the partition beside it.
proc pins::tracks {layer_name axis low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set first [to_um [lindex $positions 0]]
  set step [expr {[to_um [lindex $positions 1]] - $first}]
  set slots {}
  set index [expr {int(ceil(($low - $first) / $step - 1e-9))}]
  while {1} {
    set coordinate [expr {round(($first + $index * $step) * 10000) / 10000.0}]
    if {$coordinate > $high + 1e-9} break
    lappend slots [list $coordinate $layer_name]
    incr index
  }
  return $slots
}

# the free slot nearest a coordinate, which is then taken; taken_name names a dict of coordinates,
# so slots on two layers at one coordinate count as one. With a reach, no slot farther away than
# that is taken, and the result is empty.
proc pins::nearest_free {slots taken_name coordinate {reach ""}} {
  upvar $taken_name taken
  set best ""
  foreach slot $slots {
    set position [lindex $slot 0]
    if {[dict exists $taken $position]} continue
    if {$best eq "" || abs($position - $coordinate) < abs([lindex $best 0] - $coordinate)} {
      set best $slot
    }
  }
  if {$reach ne "" && ($best eq "" || abs([lindex $best 0] - $coordinate) > $reach)} {
    return ""
  }
  if {$best eq ""} {
    error "pins: no free slot near $coordinate"
  }
  dict set taken [lindex $best 0] 1
  return $best
}

# slots {coordinate M7} every pitch from first, across [low, high] um
proc pins::even_tracks {first pitch low high} {
  set slots {}
  set index [expr {int(ceil(($low - $first) / $pitch - 1e-9))}]
  while {1} {
    set coordinate [expr {round(($first + $index * $pitch) * 10000) / 10000.0}]
    if {$coordinate > $high + 1e-9} break
    lappend slots [list $coordinate M7]
    incr index
  }
  return $slots
}

# count slots spread evenly over the sorted slots
proc pins::spread {slots count} {
  set slots [lsort -real -index 0 $slots]
  set available [llength $slots]
  if {$count > $available} {
    error "pins: $count pins for $available slots"
  }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $slots [expr {int(($i + 0.5) * $available / $count)}]]
  }
  return $chosen
}

# one pin a slot, from the edge inwards, four widths long
proc pins::place {edge names slots} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [to_um [$die xMax]]
  set die_height [to_um [$die yMax]]
  foreach name $names slot $slots {
    lassign $slot coordinate layer_name
    set width [to_um [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
    set length [expr {4 * $width}]
    switch $edge {
      west { set location [list [expr {$length / 2}] $coordinate]; set size [list $length $width] }
      east { set location [list [expr {$die_width - $length / 2}] $coordinate]; set size [list $length $width] }
      south { set location [list $coordinate [expr {$length / 2}]]; set size [list $width $length] }
      north { set location [list $coordinate [expr {$die_height - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
  }
}

# Slice beat pins, north edge under the beat's width of the top's M7, west to east
proc pins::slice_beat_ports {} {
  return {
    {in_data 0 255} in_keep in_valid in_sop in_syn in_fin in_policy in_flow in_ready in_seq
    {in_data 256 511}
  }
}


# The top's M7 strap pairs over the slices, as {low high} in the top's frame, with a track of
# spacing on each side: the regular pairs and the pair beside the delivery's west edge
proc pins::top_m7_straps {} {
  lassign $::plan::top_m7_straps width spacing pitch offset
  set starts {}
  for {set x $offset} {$x < $::plan::west_strip + $::plan::slice_width} {set x [expr {$x + $pitch}]} {
    lappend starts $x
  }
  lappend starts [plan::edge_pair west [lindex [plan::delivery_origin] 0]]
  set spans {}
  foreach x $starts {
    lappend spans [list [expr {$x - 0.064}] [expr {$x + 2 * $width + $spacing + 0.064}]]
  }
  return $spans
}


# M5 straps of a partition, as {low high} in its own frame: the slice has two pairs over each macro,
# the delivery one pair every 5.4 um
proc pins::strap_spans {width spacing pitch offset end} {
  set spans {}
  for {set x $offset} {$x < $end} {set x [expr {$x + $pitch}]} {
    lappend spans [list $x [expr {$x + 2 * $width + $spacing}]]
  }
  return $spans
}

proc pins::slice_m5_straps {} {
  lassign $::plan::m5_straps width spacing
  set spans [list [list $::plan::slice_west_strap [expr {$::plan::slice_west_strap + 2 * $width + $spacing}]]]
  foreach inset {1.5 5.5} {
    lappend spans {*}[strap_spans $width $spacing $::plan::macro_pitch \
      [expr {$::plan::macro_first + $inset}] $::plan::slice_width]
  }
  return $spans
}

proc pins::delivery_m5_straps {} {
  lassign $::plan::m5_straps width spacing pitch offset
  return [strap_spans $width $spacing $pitch $offset $::plan::delivery_width]
}

# slots whose coordinate plus shift keeps a margin (0.1 um) from every span
proc pins::clear_of {slots spans shift {margin 0.1}} {
  set kept {}
  foreach slot $slots {
    set position [expr {[lindex $slot 0] + $shift}]
    set clear 1
    foreach span $spans {
      lassign $span low high
      if {$position > $low - $margin && $position < $high + $margin} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend kept $slot
    }
  }
  return $kept
}

# Slice read-out pins, north edge east of the beat, west to east: the read's first 36 bytes, the
# notice, grant and header, its last 35 bytes. Bytes stand in the order of the lanes that delivery
# sends.
proc pins::slice_readout_ports {} {
  return {
    {rd_data 0 287} notice_reads rd_grant rd_valid rd_fin rd_flow rd_bytes rd_seq {rd_data 288 567}
  }
}

# The delivery takes the read-out of the slice beside it straight across, and that of the slice
# beyond, which arrives on the top's M7, two M5 tracks further east. Both must miss the M5 straps of
# the slice and of the delivery, and the far wire must miss the top's M7 straps: where it did not,
# the router set the far wires that met a strap on the tracks beside it, next to their neighbours at
# one pitch for the whole 94 um, and those read 67 to 100 ps in the sign-off (release 1.1). Clear of
# every strap, 620 slots three M5 tracks apart remain for the 617 pins, so each far wire has its own
# M7 track with a free track on either side.
variable ::pins::far_shift 0.096

proc pins::slice_readout_slots {count} {
  set slots [tracks M5 x [expr {$::plan::beat_width + 0.5}] [expr {$::plan::slice_width - 0.5}]]
  set slots [clear_of $slots [slice_m5_straps] 0]
  set slots [clear_of $slots [delivery_m5_straps] [expr {-$::plan::beat_width}]]
  set slots [clear_of $slots [delivery_m5_straps] [expr {$::pins::far_shift - $::plan::beat_width}]]
  set slots [clear_of $slots [top_m7_straps] [expr {$::pins::far_shift + $::plan::west_strip}]]
  # Slots at least three tracks apart, so that the far slice's pin fits between two near ones
  set apart {}
  set previous -1
  foreach slot [lsort -real -index 0 $slots] {
    set x [lindex $slot 0]
    if {$previous < 0 || $x - $previous >= $::pins::far_shift + 0.048 - 1e-6} {
      lappend apart $slot
      set previous $x
    }
  }
  return [spread $apart $count]
}

# Delivery stream pins, east edge, on M4 and M6 clear of the partition's M6 straps
proc pins::delivery_stream_ports {} {
  return {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser m_axis_tkeep m_axis_tdata}
}

proc pins::clear_of_straps {slots straps} {
  lassign $straps width spacing pitch offset
  set kept {}
  foreach slot $slots {
    set y [lindex $slot 0]
    set phase [expr {fmod($y - $offset + $pitch, $pitch)}]
    # VDD strap from 0 to width, VSS from width + spacing to 2 width + spacing, 0.1 um to spare
    if {$phase > -0.1 && $phase < 2 * $width + $spacing + 0.1} continue
    if {$phase > $pitch - 0.1} continue
    lappend kept $slot
  }
  return $kept
}

proc pins::delivery_stream_slots {count} {
  set high [expr {$::plan::delivery_height - 0.5}]
  set slots [tracks M4 y 0.5 $high]
  lappend slots {*}[clear_of_straps [tracks M6 y 0.5 $high] $::plan::m6_straps]
  return [spread $slots $count]
}
