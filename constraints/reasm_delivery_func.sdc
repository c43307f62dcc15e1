# reasm_delivery, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# mode
# Scan is off in functional mode: the scan flops take their D inputs and the clock gates their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers, loads and transitions
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
# The slices drive the read-out straight across the channel, on wires the top cannot buffer, so each
# input presents at most the 4 fF that the slices' port budgets assume. Input buffers of 8.5 fF put
# 77 ps of slew on pins whose limit in this partition's view is 66 ps (run 06).
set_max_capacitance 4 [all_inputs -no_clocks]
set_load 4 [all_outputs]
# A grant to slice 0 or 3 runs over the next slice on the top's M7, about 95 um at 0.147 fF/um.
set_load 18 [get_ports rd_grant*]
# The stream drives the block's ports directly, with the top's 8 fF beyond them.
set_load 8 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser*}]
set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# port budgets
# Budgets count from the mean clock arrival at the registers, as sign-off times them. On a path between
# two partitions the driver's share (period less uncertainty less output delay), the top's wire and
# the receiver's share (period less uncertainty less input delay) add up to 1111 - 33 = 1078 ps:
#   read-out and notices from the slices  278 + 222 + 578
#   rd_grant to the slices                278 + 172 + 628
#   m_axis outputs                        278 + 244 in the top + 556 outside the block
#   m_axis_tready                         556 outside + 94 in the top + 428
# The 278 ps of an output hold clock-to-output and the port buffer of an edge register (about 100 ps
# at SS) and its skew against the mean. The top's share also covers the skew between partitions.

# notices and read-out of the slices, north and south edges
set readout_inputs [get_ports {core_rst_n notice_reads* rd_valid* rd_flow* rd_seq* rd_bytes* rd_fin* rd_data*}]
set_input_delay {*}$core -max 500 $readout_inputs
set_input_delay {*}$core -min 0 $readout_inputs
set_output_delay {*}$core -max 800 [get_ports rd_grant*]
set_output_delay {*}$core -min 0 [get_ports rd_grant*]

# delivery stream, east edge
# m_axis_tready comes straight from the block port (556 ps). The top's input buffer and its wire to
# this strip take up to 94 ps, so the port is given 650 ps.
set_input_delay {*}$core -max 650 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$core -max 800 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# scan, at half the clock period
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core -max 556 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 556 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
