# Slice pins: beat and read-out on the north edge, clock, reset, counter events and test on the west
# edge

source [file join [file dirname [info script]] pins.tcl]

# North edge, west part: the beat, under the top's M7 from T1. Half of the data lies on either side
# of the controls. Every bit has an M7 track of the top's to itself, spread evenly over the tracks
# that keep 0.3 um clear of the top's straps and of the slice's own M5 straps, with its pin on the
# M5 or M3 track next to it, so that the top's wires run straight over the slices onto their pins.
# With the bits' repeats on the tracks nearest pins placed as in release 1.0, the repeats crowded
# the columns beside the straps, and the top's global route, which has M7 alone over a slice, ran
# one track over there (run 11 trials). The far slice's own in_valid and in_ready keep the tracks
# beside theirs free, since they cross the whole near slice with a free track on either side
# (plan::far_spacing).
set names [pins::all_bits [pins::slice_beat_ports]]
lassign $::plan::m7_tracks m7_offset m7_pitch
set m7_first [expr {fmod($m7_offset - $::plan::west_strip, $m7_pitch) + $m7_pitch}]
set high [expr {$::plan::beat_width - 3.5}]
set m7_slots [pins::clear_of [pins::even_tracks $m7_first $m7_pitch 0.5 $high] \
  [pins::top_m7_straps] $::plan::west_strip 0.3]
set m7_slots [pins::clear_of $m7_slots [pins::slice_m5_straps] 0 0.25]
set spaced {}
foreach name $names {
  if {$name in {in_valid in_ready}} {
    lappend spaced {} $name {}
  } else {
    lappend spaced $name
  }
}
set beat_tracks {}
foreach name $spaced slot [pins::spread $m7_slots [llength $spaced]] {
  if {$name ne ""} {
    dict set beat_tracks $name [lindex $slot 0]
  }
}
# The beat's pins take M3 and M5 alike: on M5 alone, its slots every 2.6 tracks left global routing
# one track short on four edges of the band's north row over them (run 08). M3 pins keep clear of
# the M5 straps, whose via stacks down to the edge rail cross M3: next to such pins the grid left
# the north edge's VSS rail without stacks under the beat, and 53 cell pins there dropped 1.2%
# (run 08).
set m5 [pins::clear_of [pins::tracks M5 x 0.3 [expr {$high + 0.2}]] [pins::slice_m5_straps] 0]
set m3 [pins::clear_of [pins::tracks M3 x 0.3 [expr {$high + 0.2}]] [pins::slice_m5_straps] 0 0.25]
set taken {}
set beat_slots {}
foreach name $names {
  set x [dict get $beat_tracks $name]
  set slot [pins::nearest_free $m5 taken $x 0.04]
  if {$slot eq ""} {
    set slot [pins::nearest_free $m3 taken $x 0.04]
  }
  if {$slot eq ""} {
    error "pins: no M5 or M3 slot within 0.04 um of the beat's track at $x um for $name"
  }
  lappend beat_slots $slot
}
pins::place north $names $beat_slots

# Inside the band: the shared beat for the slice beyond, each bit on its own track at the depths of
# plan::through_depth, so that the top's wire runs straight on over the rest of the slice to the
# far slice's pin of the same input.
set through_names [pins::all_bits {beat_through}]
set shared_names [pins::all_bits {in_policy in_fin in_syn in_sop in_keep in_data in_seq in_flow}]
if {[llength $through_names] != [llength $shared_names]} {
  error "pins: [llength $through_names] beat_through bits for [llength $shared_names] shared inputs"
}
# Depths on eight M6 tracks clear of the slice's M6 straps, taken in turn along the M7 tracks so
# that pins on neighbouring tracks never share one.
lassign $::plan::through_depth shallow deep
set levels [pins::clear_of_straps [pins::tracks M6 y [expr {[plan::slice_height] - $deep}] \
  [expr {[plan::slice_height] - $shallow}]] $::plan::m6_straps]
set levels [pins::spread $levels 8]
foreach shared $shared_names through $through_names {
  set x [dict get $beat_tracks $shared]
  set track [expr {round(($x - $m7_first) / $m7_pitch)}]
  set y [lindex [lindex $levels [expr {$track % [llength $levels]}]] 0]
  place_pin -pin_name $through -layer M6 -location [list $x $y] -pin_size {0.096 0.032}
}

# North edge, the rest: the read-out, straight across the channel from the delivery's pins
set names [pins::all_bits [pins::slice_readout_ports]]
pins::place north $names [pins::slice_readout_slots [llength $names]]

# West edge, along the logic band
set west_ports {
  ev_accepted ev_duplicate ev_beyond ev_overwritten ev_notice core_clk core_rst_n ev_opened ev_closed
  ev_rejected_syn ev_rejected_closed scan_en scan_mode scan_in scan_out
}
set west_names [pins::all_bits $west_ports]
set low [expr {$::plan::band_bottom + 0.120}]
set high [expr {[plan::slice_height] - 0.120}]
pins::place west $west_names [pins::spread [pins::tracks M4 y $low $high] [llength $west_names]]
