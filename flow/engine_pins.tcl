# Block pins: ingress on the west edge, delivery on the east, AHB-Lite on the north, test on the south

source [file join [file dirname [info script]] pins.tcl]

lassign [plan::engine_size] die_width die_height
set middle [expr {$die_height / 2}]

# West edge, around the middle, on M4 and M6 (the top has no straps there)
set names [pins::all_bits {
  {s_axis_tdata 0 255} s_axis_tkeep s_axis_tvalid s_axis_tlast core_clk core_rst_n s_axis_tready
  s_axis_tuser {s_axis_tdata 256 511}
}]
set slots [concat [pins::tracks M4 y [expr {$middle - 25}] [expr {$middle + 25}]] \
  [pins::tracks M6 y [expr {$middle - 25}] [expr {$middle + 25}]]]
pins::place west $names [pins::spread $slots [llength $names]]

# East edge, straight across the port buffers from the delivery's own stream pins
lassign [plan::delivery_origin] delivery_x delivery_y
set names [pins::all_bits [pins::delivery_stream_ports]]
set slots [lmap slot [pins::delivery_stream_slots [llength $names]] {
  list [format %.3f [expr {[lindex $slot 0] + $delivery_y}]] [lindex $slot 1]
}]
pins::place east $names $slots

# north edge, west half, over the west strip and the AHB corner
set names [pins::all_bits {
  hclk hresetn ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hready ahb_hwdata
  ahb_hreadyout ahb_hresp ahb_hrdata
}]
pins::place north $names [pins::spread [pins::tracks M5 x 1.0 [expr {$die_width / 4}]] [llength $names]]

# south edge, west half
set names [pins::all_bits {scan_en scan_mode scan_in scan_out}]
pins::place south $names [pins::spread [pins::tracks M5 x 1.0 [expr {$die_width / 2}]] [llength $names]]
