# Slice pins: beat and read-out on the north edge, clock, reset, counter events and test on the west
# edge

source [file join [file dirname [info script]] pins.tcl]

# North edge, west part: the beat, under the top's M7 from T1. Half of the data lies on either side
# of the controls.
set names [pins::all_bits [pins::slice_beat_ports]]
pins::place north $names [pins::slice_beat_slots [llength $names]]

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
