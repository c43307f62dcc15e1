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

# track positions {coordinate layer} across [low, high] um, along the x or y axis
proc pins::tracks {layer_name axis low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set slots {}
  foreach position $positions {
    set coordinate [to_um $position]
    if {$coordinate < $low || $coordinate > $high} continue
    lappend slots [list $coordinate $layer_name]
  }
  return $slots
}

# the free slot nearest a coordinate, which is then taken; taken_name names a dict of coordinates
proc pins::nearest_free {slots taken_name coordinate} {
  upvar $taken_name taken
  set best ""
  foreach slot $slots {
    set position [lindex $slot 0]
    if {[dict exists $taken $position]} continue
    if {$best eq "" || abs($position - $coordinate) < abs([lindex $best 0] - $coordinate)} {
      set best $slot
    }
  }
  if {$best eq ""} {
    error "pins: no free slot near $coordinate"
  }
  dict set taken [lindex $best 0] 1
  return $best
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

# Slice read-out pins, east edge along the logic band, south to north in the slice's own frame
proc pins::slice_readout_ports {} {
  return {notice_reads rd_grant rd_valid rd_fin rd_flow rd_bytes rd_seq rd_data}
}

proc pins::slice_readout_slots {count} {
  set low [expr {$::plan::band_bottom + 0.120}]
  set high [expr {[plan::slice_height] - 0.120}]
  return [spread [tracks M4 y $low $high] $count]
}

# Delivery stream pins, east edge, centred on the delivery strip
proc pins::delivery_stream_ports {} {
  return {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser m_axis_tkeep m_axis_tdata}
}

proc pins::delivery_stream_slots {count} {
  set middle [expr {[plan::delivery_height] / 2}]
  return [spread [tracks M4 y [expr {$middle - 30}] [expr {$middle + 30}]] $count]
}
