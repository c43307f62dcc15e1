# Slice pins: beat, counter events and test on the west edge, read-out on the east edge

source [file join [file dirname [info script]] pins.tcl]

# West edge, along the logic band. Half of the beat's data lies on either side of the controls, the
# clock and the reset.
set west_ports {
  {in_data 0 255} in_keep in_valid in_sop in_syn in_fin in_policy in_flow core_clk core_rst_n
  in_ready in_seq {in_data 256 511}
  ev_accepted ev_duplicate ev_beyond ev_overwritten ev_notice ev_opened ev_closed ev_rejected_syn
  ev_rejected_closed scan_en scan_mode scan_in scan_out
}
set west_names [pins::all_bits $west_ports]
set low [expr {$::plan::band_bottom + 0.120}]
set high [expr {[plan::slice_height] - 0.120}]
set west_slots [pins::tracks M4 y $low $high]
pins::place west $west_names [pins::spread $west_slots [llength $west_names]]

# east edge
set east_names [pins::all_bits [pins::slice_readout_ports]]
pins::place east $east_names [pins::slice_readout_slots [llength $east_names]]
