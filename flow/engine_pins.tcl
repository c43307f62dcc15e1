# Block pins: ingress on the west edge level with the band row, delivery on the east beside the
# delivery's own, AHB-Lite on the north and the scan controls on the south over the west strip, and
# each partition's chains level with its own test pins

source [file join [file dirname [info script]] pins.tcl]

lassign [plan::engine_size] die_width die_height
lassign [plan::t1_region] t1_x_low t1_y_low t1_x_high t1_y_high
set middle [expr {($t1_y_low + $t1_y_high) / 2}]

# Test pins of each slice on the west edge, straight across the west strip from the slice's own
# test pins, so that a chain's last register reaches the block's pin within its functional budget.
# From the south edge, 400 um away for the northern slice, scan_out missed that budget by 776 ps in
# flat timing (run 06).
set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster reasm_slice]
set slice_chains [expr {[llength [pins::bits scan_in]] - $::env(DELIVERY_SCAN_COUNT) - $::env(TOP_SCAN_COUNT)}]
set slice_chains [expr {$slice_chains / $::plan::slices}]
set m4_tracks [pins::tracks M4 y 0 $die_height]
set test_names {}
set test_slots {}
set taken {}
for {set s 0} {$s < $::plan::slices} {incr s} {
  lassign [plan::slice_origin $s] slice_x slice_y
  for {set k 0} {$k < $slice_chains} {incr k} {
    foreach port {scan_in scan_out} {
      set box [[$slice_master findMTerm "$port\[$k\]"] getBBox]
      set y [pins::to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[plan::slice_orient $s] eq "MX"} {
        set y [expr {[plan::slice_height] - $y}]
      }
      set y [expr {$slice_y + $y}]
      lappend test_names "$port\[[expr {$s * $slice_chains + $k}]\]"
      lappend test_slots [pins::nearest_free $m4_tracks taken $y]
    }
  }
}
pins::place west $test_names $test_slots

# The delivery's chains on the west edge, level with its own test pins on its west edge, across
# T1's rows
lassign [plan::delivery_origin] delivery_x delivery_y
set delivery_master [[ord::get_db] findMaster reasm_delivery]
set first $::env(DELIVERY_SCAN_FIRST)
set last [expr {$first + $::env(DELIVERY_SCAN_COUNT) - 1}]
set test_names {}
set test_slots {}
for {set k 0} {$k < $::env(DELIVERY_SCAN_COUNT)} {incr k} {
  foreach port {scan_in scan_out} {
    set box [[$delivery_master findMTerm "$port\[$k\]"] getBBox]
    set y [expr {$delivery_y + [pins::to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    lappend test_names "$port\[[expr {$first + $k}]\]"
    lappend test_slots [pins::nearest_free $m4_tracks taken $y]
  }
}
pins::place west $test_names $test_slots

# West edge, level with T1's rows, on M4 and M6 (the top has no straps there), clear of the test
# pins. Within 25 um of the middle, T0 and T1 clumped there and global routing overflowed on M3 where
# the M7 straps' via stacks cross the clump (run 06), so the pins spread over 100 um.
set names [pins::all_bits {
  {s_axis_tdata 0 255} s_axis_tkeep s_axis_tvalid s_axis_tlast core_clk core_rst_n s_axis_tready
  s_axis_tuser {s_axis_tdata 256 511}
}]
set slots [pins::tracks M6 y [expr {$middle - 50}] [expr {$middle + 50}]]
foreach slot [pins::tracks M4 y [expr {$middle - 50}] [expr {$middle + 50}]] {
  set clear 1
  dict for {coordinate used} $taken {
    if {abs($coordinate - [lindex $slot 0]) < 0.2} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend slots $slot
  }
}
pins::place west $names [pins::spread $slots [llength $names]]

# East edge, straight across the port buffers from the delivery's own stream pins
set names [pins::all_bits [pins::delivery_stream_ports]]
set slots [lmap slot [pins::delivery_stream_slots [llength $names]] {
  list [expr {round(([lindex $slot 0] + $delivery_y) * 10000) / 10000.0}] [lindex $slot 1]
}]
pins::place east $names $slots

# north edge, over the west strip and the AHB corner
set names [pins::all_bits {
  hclk hresetn ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hready ahb_hwdata
  ahb_hreadyout ahb_hresp ahb_hrdata
}]
pins::place north $names [pins::spread [pins::tracks M5 x 1.0 [expr {$::plan::west_strip - 1.0}]] [llength $names]]

# South edge: the top's own chains and the scan controls, under the west strip
set top_first [expr {$last + 1}]
set top_last [expr {$top_first + $::env(TOP_SCAN_COUNT) - 1}]
set names [pins::all_bits [list scan_en scan_mode [list scan_in $top_first $top_last] [list scan_out $top_first $top_last]]]
pins::place south $names [pins::spread [pins::tracks M5 x 1.0 [expr {$::plan::west_strip - 1.0}]] [llength $names]]
