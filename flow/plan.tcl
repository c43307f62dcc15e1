# Floorplan of every level, in um, shared by the make configuration and the hooks
#
# Sourced by the hooks; "tclsh flow/plan.tcl LEVEL" prints the die of a level for its config.mk.

namespace eval plan {
  # ASAP7 placement grid
  variable site 0.054
  variable row 0.270

  # Synthesized standard-cell area of each level before scan, um2, at FLOWS = 16. The outline is
  # fixed from these.
  #   slice     6,266 (40,953 cells, 10,122 registers) beside 18 macros of 280.9 um2 (5,057)
  #   delivery  2,354 (13,720 cells, 4,039 registers)
  #   top       2,032 (13,761 cells, 4,004 registers)
  variable slice_cells 6266
  variable utilization 0.52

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

  # Logic band: from row 128 (34.560 um), 0.960 um above the macros, to the north edge.
  variable band_bottom 34.560

  # Delivery strip, 800 sites wide, the full height of the slice stack. At 480 sites (25.920 um) its
  # middle was crossed by 1,355 nets against 1,220 vertical M3 and M5 tracks: the merge chains take
  # about 620, and the skid buffer (5 entries of 559 bits), spread up and down the narrow strip, the
  # rest. At 43.200 um it has about 2,050 tracks and the skid buffer sits in 40% less height.
  variable delivery_width 43.200

  # Top
  # West strip: ingress ports, T0 and T1, the AHB slave, counters and crossings. T1's beat runs the
  # height of the stack to all four slices, so with the counter events and scan about 1,000 nets
  # cross the strip's busiest row. At about 64 vertical M3, M5 and M7 tracks per um that wants
  # 33 um for 70% use after the router's derating: 76 x 0.432 um.
  # Channels: 14 x 0.432 um between slices and delivery, and 5.976 um between slices, which keeps
  # every slice origin on the 0.048 um M4 grid (see slice_height).
  # Margins for the port buffers: 4.320 um on the south and east, the rest of the last row on the north.
  variable west_strip 32.832
  variable channel_x 6.048
  variable channel_y 5.976
  variable margin 4.320
  variable slices 4

  # Partition grid straps: {width spacing pitch offset}, VDD then VSS in each pitch
  variable m5_straps {0.120 0.072 5.400 0.300}
  variable m6_straps {0.288 0.096 5.400 0.513}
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

# Slice height: cells and macros at 52% of the slice give (6,266 + 5,057) / 0.52 = 21,775 um2, or
# 100.01 um (370.4 rows) over the 217.728 um width. The height is a number of rows that is 4 more
# than a multiple of 8 (0.024 um off the M4 grid), so a copy placed MX keeps its pins on the top's M4
# tracks; the nearest is 372 rows, 100.440 um, which puts the slice at 51.8%. The band is then
# 65.880 um deep, 14,344 um2, and starts 44% full before scan adds about 600 um2.
proc plan::slice_height {} {
  variable slice_cells
  variable macros
  variable macro_width
  variable macro_height
  variable utilization
  variable slice_width
  variable row
  set target [expr {($slice_cells + $macros * $macro_width * $macro_height) / $utilization / $slice_width}]
  set rows [expr {round(($target / $row - 4) / 8.0) * 8 + 4}]
  return [format %.3f [expr {$rows * $row}]]
}

# slice s counts from the north; orientation R0, MX, R0, MX so that macro rows face across a channel
proc plan::slice_origin {s} {
  variable margin
  variable west_strip
  variable channel_y
  variable slices
  set y [expr {$margin + ($slices - 1 - $s) * ([slice_height] + $channel_y)}]
  return [list [format %.3f $west_strip] [format %.3f $y]]
}

proc plan::slice_orient {s} {
  return [expr {$s % 2 ? "MX" : "R0"}]
}

proc plan::stack_height {} {
  variable channel_y
  variable slices
  return [expr {$slices * [slice_height] + ($slices - 1) * $channel_y}]
}

proc plan::delivery_height {} {
  variable row
  return [snap_up [stack_height] $row]
}

proc plan::delivery_origin {} {
  variable west_strip
  variable slice_width
  variable channel_x
  variable margin
  return [list [format %.3f [expr {$west_strip + $slice_width + $channel_x}]] [format %.3f $margin]]
}

# Rows of the clock channel, {x_low y_low x_high y_high}: the middle channel, between slices 1 and 2,
# from the west strip to the delivery strip, less the row halo on every side. The delivery's clock pin
# faces its east end, and the core clock runs along it from the west edge, so its repeaters need
# rows there.
proc plan::clock_rows {halo_x halo_y} {
  variable row
  variable west_strip
  lassign [slice_origin 2] x channel_low
  set channel_low [expr {$channel_low + [slice_height]}]
  lassign [slice_origin 1] x channel_high
  set y_low [snap_up [expr {$channel_low + $halo_y}] $row]
  set y_high [format %.3f [expr {floor(($channel_high - $halo_y) / $row + 1e-6) * $row}]]
  lassign [delivery_origin] delivery_x
  return [list [format %.3f [expr {$west_strip - $halo_x}]] $y_low \
    [format %.3f [expr {$delivery_x - $halo_x}]] $y_high]
}

# Top die: 32.832 + 217.728 + 6.048 + 43.200 + 4.320 = 304.128 um wide, and 4.320 + 4 x 100.440 +
# 3 x 5.976 + 4.320 = 428.328 um, 1587 rows (428.490 um), tall. Cells and macros of every level
# (4 x 11,323 + 2,354 + 2,032 um2) fill 38% of its 130,316 um2: the slices start at 52%, and both
# strips are sized by their wires, not by their cells. The delivery strip is 419.850 um tall and
# starts 13% full.
proc plan::engine_size {} {
  variable delivery_width
  variable margin
  variable row
  variable site
  lassign [delivery_origin] x y
  set width [snap_up [expr {$x + $delivery_width + $margin}] $site]
  set height [snap_up [expr {$margin + [stack_height] + $margin}] $row]
  return [list $width $height]
}

proc plan::die {level} {
  variable slice_width
  variable delivery_width
  switch $level {
    reasm_slice { return [list 0 0 $slice_width [slice_height]] }
    reasm_delivery { return [list 0 0 $delivery_width [delivery_height]] }
    reasm_engine { return [list 0 0 {*}[engine_size]] }
  }
  error "no floorplan for $level"
}

if {[info exists argv0] && [file tail $argv0] eq "plan.tcl"} {
  lassign $argv level
  puts [plan::die $level]
}
