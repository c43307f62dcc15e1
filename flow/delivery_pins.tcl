# Delivery pins: each slice's read-out straight across the channel from the slice's own pins,
# the stream in the middle of the east edge, clock and reset facing the middle channel, test on the
# east edge low down

source [file join [file dirname [info script]] pins.tcl]

lassign [plan::delivery_origin] delivery_x delivery_y

# west edge, one group a slice
set readout_ports [pins::slice_readout_ports]
set per_slice 0
foreach name $readout_ports {
  incr per_slice [expr {[llength [pins::bits $name]] / $::plan::slices}]
}
set slice_slots [pins::slice_readout_slots $per_slice]
for {set s 0} {$s < $::plan::slices} {incr s} {
  lassign [plan::slice_origin $s] slice_x slice_y
  set names {}
  foreach name $readout_ports {
    set bits [pins::bits $name]
    set width [expr {[llength $bits] / $::plan::slices}]
    lappend names {*}[lrange $bits [expr {$s * $width}] [expr {($s + 1) * $width - 1}]]
  }
  set slots {}
  foreach slot $slice_slots {
    lassign $slot y layer
    if {[plan::slice_orient $s] eq "MX"} {
      set y [expr {[plan::slice_height] - $y}]
    }
    lappend slots [list [format %.3f [expr {$slice_y + $y - $delivery_y}]] $layer]
  }
  pins::place west $names $slots
}

# Clock and reset face the channel between slices 1 and 2, where the top's clock arrives from the west.
lassign [plan::slice_origin 2] x channel_low
set channel_low [expr {$channel_low + [plan::slice_height] - $delivery_y}]
set channel_high [expr {$channel_low + $::plan::channel_y}]
set names [pins::all_bits {core_clk core_rst_n}]
pins::place west $names [pins::spread [pins::tracks M4 y $channel_low $channel_high] [llength $names]]

# east edge
set names [pins::all_bits [pins::delivery_stream_ports]]
pins::place east $names [pins::delivery_stream_slots [llength $names]]

# Test pins on the east edge, below the stream pins, where the top's rows and its own east-edge pins
# are a few microns away. On the south edge the abstract's obstruction, which reaches 0.023 um past the
# die with the edge rails, left the top no way into them; facing the channel between slices 2 and 3,
# the top had no rows for repeaters on the way out, and scan_out missed its functional budget by
# 431 ps in flat timing (run 06).
set names [pins::all_bits {scan_en scan_mode scan_in scan_out}]
pins::place east $names [pins::spread [pins::tracks M4 y 10.0 50.0] [llength $names]]
