# Floorplan of every level, in um, shared by the make configuration and the hooks
#
# Sourced by the hooks and run by the make rules (see the end of the file).
# The derivation is in the specification, Floorplan and clocking.

namespace eval plan {
  # ASAP7 placement grid
  variable site 0.054
  variable row 0.270

  # Synthesized standard-cell area of each level before scan, um2, at FLOWS = 16. The outline was
  # fixed from the figures at RTL freeze (slice 6,266, delivery 2,354, top 2,032); the partitions'
  # planned utilizations follow today's netlists.
  #   slice     6,277 (41,076 cells, 10,122 registers, the SRAM clock gates included) beside 18 macros
  #             of 280.9 um2 (5,057)
  #   delivery  2,305 (13,467 cells, 4,039 registers)
  #   top       2,031 (13,744 cells, 4,004 registers)
  variable slice_cells 6277
  variable delivery_cells 2305

  # SRAM macro (fakeregfile_128x64)
  variable macro_width 8.360
  variable macro_height 33.600
  variable macros 18

  # Slice width: the 18 macros stand in one row along the south edge, each with a pin gap on its west
  # side.
  # Macro places: every macro's pin column must sit alike on the M3 and M5 tracks (pitches 0.036 and
  # 0.048 um), or the router cannot reach some of its pins. At a pitch of 11.772 um every fourth
  # macro had an M5 track 0.008 um inside its pins and kept 250 routing violations, the others none
  # to 16. The pitch is therefore a multiple of 0.144 um, and the first macro stands at 3.484 um,
  # 0.016 um past an M5 track and 0.019 um past an M3 track, where the clean ones stood.
  # Every net of a macro leaves its gap upwards, about 150 of them. With gaps of 3.448 um (a pitch of
  # 82 x 0.144 um) global routing kept one track of overflow at the mouths of the gaps, where they
  # meet the band, and across the east end. The pitch is 84 x 0.144 um = 12.096 um, a gap of
  # 3.736 um with 8 M3 and 6 M5 tracks more, and 18 x 12.096 um = 217.728 um (504 x 0.432 um) is
  # the width. The row ends at 217.476 um.
  variable slice_width 217.728
  variable macro_first 3.484
  variable macro_pitch 12.096
  variable macro_gap 3.736

  # Slice height: 340 rows, 91.800 um, so the slice starts at 56.7% (see slice_height).
  variable slice_rows 340

  # Logic band: from row 128 (34.560 um), 0.960 um above the macros, to the north edge.
  variable band_bottom 34.560

  # The slice's north edge is split in two. Its west part, the beat's width of the top's M7 over a
  # slice, takes the beat; the rest takes the read-out, in the order of the read words.
  # The beat (in_* and in_ready, 618 nets) runs north and south from T1 on the top's M7 over the
  # slices' west ends. M7 has 15.6 tracks a micron, and over 77.76 um (180 x 0.432 um) 784 tracks
  # keep 0.3 um clear of the top's straps and of the slice's M5 straps: each beat pin has one of
  # them to itself, 79% used (slice_pins.tcl).
  variable beat_width 77.760

  # Far wires: the top's M7 track grid, {offset pitch} in the top's frame, and the spacing that the
  # far slices' own in_valid and in_ready keep to every other wire. On the 0.064 um grid 0.064 um of
  # spacing keeps the next track free on either side.
  variable m7_tracks {0.016 0.064}
  variable far_spacing 0.064

  # The shared beat to slices 0 and 3 leaves slices 1 and 2 from pins inside the band, between 39
  # and 44 um from the north edge: the top's wire on to the far slice is then at most 55 um long,
  # where one wire of 100 um read 90 ps at SS in the sign-off's extraction (Far wires in the
  # specification), and the slice's own wire from its beat pin to the repeat at most 44 um. The pins
  # stay above the band's lowest 13 um, where its global route is tightest.
  variable through_depth {39.0 44.0}

  # Band row, between slices 1 and 2: T1 under the beat's width, then the delivery partition under
  # the read-out. The delivery is 324 x 0.432 um wide and 128 rows tall: 2,305 um2 / 4,837 um2
  # starts it at 47.6%. Its height is a multiple of 2.16 um, which keeps it on the row and M4 grids.
  variable delivery_width 139.968
  variable delivery_height 34.560

  # Top
  # West strip: ingress ports, T0, the AHB slave, counters and crossings, 33 x 0.432 um wide for
  # their cells (the beat no longer runs along it). At 10.8 um the counters and the AHB slave spread
  # over the strip's whole height, and global routing found 390 to 500 nets across its cuts against
  # about 600 tracks (run 08).
  # Channels: plain, with no rows once the macro halo cuts them, kept only for the top's wires onto
  # the partitions' north and south pins. Each is 2.136 um (0.024 um off the M4 grid) between two
  # slices or a slice and the band row below it, and 2.160 um between the band row and slice 1,
  # so every partition origin stays on the 0.048 um M4 grid (see slice_height).
  # Margins: 1.056 um under the stack, 3.888 um on the east for the stream's port buffers, and
  # the rest of the last row on the north.
  variable west_strip 14.256
  variable channel_y 2.136
  variable channel_band 2.160
  variable margin_south 1.056
  variable margin_east 3.888
  variable slices 4

  # Top M7 straps over everything, {width spacing pitch offset}, VSS then VDD in each pitch. The
  # first VSS strap stands 0.32 um east of the slices' west edge, so that every M6 pin shape of a
  # partition has a via of its own rail near its ends and its middle. No pin that the top reaches on
  # M7 stands under them.
  variable top_m7_straps [list 0.544 0.544 10.800 [expr {fmod($west_strip + 0.32, 10.8)}]]

  # Partition grid straps: {width spacing pitch offset}, VDD then VSS in each pitch
  variable m5_straps {0.120 0.072 5.400 0.300}
  # a slice's west edge strap pair, left of the first macro's
  variable slice_west_strap 1.500
  variable m6_straps {0.288 0.096 5.400 0.513}
}

# Distance from a strap pair at x (VSS start, um) to the nearest regular M7 pair of the top's grid,
# counted between the starts of their straps
proc plan::m7_gap {x} {
  variable top_m7_straps
  lassign $top_m7_straps width spacing pitch offset
  set step [expr {$width + $spacing}]
  set gap $pitch
  foreach mine [list $x [expr {$x + $step}]] {
    foreach theirs [list $offset [expr {$offset + $step}]] {
      set distance [expr {fmod(fmod($mine - $theirs, $pitch) + $pitch, $pitch)}]
      set gap [expr {min($gap, $distance, $pitch - $distance)}]
    }
  }
  return $gap
}

# The top's own M7 pair beside a partition's west or east edge (x in um): rows that end there can be
# 10 um from the nearest regular pair, so the pair stands 1.7 um out from the edge (its VSS strap
# starts 2.8 um west of a west edge, 1.712 um east of an east edge), moved outwards until it keeps
# 0.072 um from the regular straps
proc plan::edge_pair {edge x} {
  if {$edge eq "west"} {
    set x [expr {$x - 2.8}]
    set step -0.064
  } else {
    set x [expr {$x + 1.712}]
    set step 0.064
  }
  while {[m7_gap $x] < 0.616} {
    set x [expr {$x + $step}]
  }
  return $x
}

# west edge of the macro in lane place p
proc plan::macro_x {position} {
  variable macro_first
  variable macro_pitch
  return [format %.3f [expr {$macro_first + $position * $macro_pitch}]]
}

proc plan::snap_up {value grid} {
  return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

# Slice height: a number of rows that is 4 more than a multiple of 8 (0.024 um off the M4 grid), so
# that a copy placed MX keeps its west pins on the top's M4 tracks. 340 rows are 91.800 um, and
# (6,277 + 5,057) um2 over 217.728 x 91.800 um starts the slice at 56.7%.
proc plan::slice_height {} {
  variable slice_rows
  variable row
  return [format %.3f [expr {$slice_rows * $row}]]
}

proc plan::slice_utilization {} {
  variable slice_cells
  variable macros
  variable macro_width
  variable macro_height
  variable slice_width
  return [expr {($slice_cells + $macros * $macro_width * $macro_height) / $slice_width / [slice_height]}]
}

# North to south: slice 0, slice 1, the band row (T1 and the delivery), slice 2, slice 3. Slices 0
# and 1 are placed MX and slices 2 and 3 R0, so that every logic band, with its north-edge pins,
# faces south in the north pair and north in the south pair: slices 1 and 2 face the band row across
# a channel, slices 0 and 3 face the backs of slices 1 and 2, and their wires to the band row run
# over those on the top's M7.
proc plan::slice_orient {s} {
  return [expr {$s < 2 ? "MX" : "R0"}]
}

proc plan::band_origin {} {
  variable margin_south
  variable channel_y
  variable west_strip
  variable beat_width
  set y [expr {$margin_south + 2 * [slice_height] + 2 * $channel_y}]
  return [list [format %.3f [expr {$west_strip + $beat_width}]] [format %.3f $y]]
}

proc plan::delivery_origin {} {
  return [band_origin]
}

proc plan::slice_origin {s} {
  variable margin_south
  variable west_strip
  variable channel_y
  variable channel_band
  variable delivery_height
  set height [slice_height]
  switch $s {
    3 { set y $margin_south }
    2 { set y [expr {$margin_south + $height + $channel_y}] }
    1 { set y [expr {[lindex [band_origin] 1] + $delivery_height + $channel_band}] }
    0 { set y [expr {[lindex [band_origin] 1] + $delivery_height + $channel_band + $height + $channel_y}] }
  }
  return [list [format %.3f $west_strip] [format %.3f $y]]
}

# T1 region, {x_low y_low x_high y_high}: the band row under the beat's width, between the channels
# that face slices 1 and 2
proc plan::t1_region {} {
  variable west_strip
  variable beat_width
  variable channel_y
  variable channel_band
  variable delivery_height
  lassign [band_origin] x y
  return [list [format %.3f $west_strip] [format %.3f [expr {$y - $channel_y}]] \
    [format %.3f $x] [format %.3f [expr {$y + $delivery_height + $channel_band}]]]
}

# Top die: 14.256 + 217.728 + 3.888 = 235.872 um wide; 1.056 + 4 x 91.800 + 3 x 2.136 + 34.560 +
# 2.160 = 411.384 um and at least 1 um on the north, 1528 rows (412.560 um), tall. That is
# 97,311 um2, and cells and macros of every level (49,675 um2 at synthesis) fill 51.0% of it.
proc plan::engine_size {} {
  variable west_strip
  variable slice_width
  variable margin_east
  variable row
  variable site
  lassign [slice_origin 0] x y
  set width [snap_up [expr {$west_strip + $slice_width + $margin_east}] $site]
  set height [snap_up [expr {$y + [slice_height] + 1.0}] $row]
  return [list $width $height]
}

proc plan::die {level} {
  variable slice_width
  variable delivery_width
  variable delivery_height
  switch $level {
    reasm_slice { return [list 0 0 $slice_width [slice_height]] }
    reasm_delivery { return [list 0 0 $delivery_width $delivery_height] }
    reasm_engine { return [list 0 0 {*}[engine_size]] }
  }
  error "no floorplan for $level"
}

# planned starting utilization of a partition, in percent: synthesized cells and macros over the die
proc plan::planned_utilization {level} {
  variable delivery_cells
  variable delivery_width
  variable delivery_height
  switch $level {
    reasm_slice { return [format %.1f [expr {100 * [slice_utilization]}]] }
    reasm_delivery { return [format %.1f [expr {100.0 * $delivery_cells / $delivery_width / $delivery_height}]] }
  }
  error "no planned utilization for $level"
}

# "tclsh flow/plan.tcl LEVEL" prints the die, "tclsh flow/plan.tcl LEVEL utilization" a partition's
# planned utilization
if {[info exists argv0] && [file tail $argv0] eq "plan.tcl"} {
  lassign $argv level figure
  if {$figure eq "utilization"} {
    puts [plan::planned_utilization $level]
  } else {
    puts [plan::die $level]
  }
}
