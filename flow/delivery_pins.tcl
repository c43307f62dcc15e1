# Delivery pins: the read-out of slices 0 and 1 on the north edge and of slices 2 and 3 on the south
# edge, each straight across its channel from the slice's own pins; the stream on the east edge;
# clock, reset and test on the west edge, facing T1

source [file join [file dirname [info script]] pins.tcl]

lassign [plan::delivery_origin] delivery_x delivery_y

# One group a slice. The slice beside the delivery (1 or 2) lands straight across; the one beyond
# (0 or 3), whose wires come over the near slice on the top's M7, lands two M5 tracks east.
set readout_ports [pins::slice_readout_ports]
set per_slice 0
foreach entry $readout_ports {
  lassign $entry name first last
  if {$first ne ""} {
    incr per_slice [expr {$last - $first + 1}]
  } else {
    incr per_slice [expr {[llength [pins::bits $name]] / $::plan::slices}]
  }
}
set slice_slots [pins::slice_readout_slots $per_slice]
for {set s 0} {$s < $::plan::slices} {incr s} {
  set names {}
  foreach entry $readout_ports {
    lassign $entry name first last
    set bits [pins::bits $name]
    set width [expr {[llength $bits] / $::plan::slices}]
    set own [lrange $bits [expr {$s * $width}] [expr {($s + 1) * $width - 1}]]
    if {$first ne ""} {
      set own [lrange $own $first $last]
    }
    lappend names {*}$own
  }
  set shift [expr {$s == 0 || $s == 3 ? $::pins::far_shift : 0.0}]
  set slots {}
  foreach slot $slice_slots {
    lassign $slot x layer
    lappend slots [list [expr {round(($x + $shift - $::plan::beat_width) * 10000) / 10000.0}] $layer]
  }
  pins::place [expr {$s < 2 ? "north" : "south"}] $names $slots
}

# east edge
set names [pins::all_bits [pins::delivery_stream_ports]]
pins::place east $names [pins::delivery_stream_slots [llength $names]]

# West edge: clock and reset in the middle; the test pins follow their chains' ends (SCAN_PIN_EDGE)
set names [pins::all_bits {scan_en scan_mode scan_in core_clk core_rst_n scan_out}]
pins::place west $names [pins::spread [pins::tracks M4 y 0.5 [expr {$::plan::delivery_height - 0.5}]] [llength $names]]
