# reasm_slice, functional mode (ps, fF)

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
set_load 4 [all_outputs]
# The read-out of slices 0 and 3 reaches the delivery over the next slice on the top's M7, about
# 95 um at 0.147 fF/um, plus the delivery's input of 4 fF at most.
set_load 18 [get_ports {notice_reads* rd_valid rd_flow* rd_seq* rd_bytes* rd_fin rd_data*}]
# The shared beat leaves a near slice from pins inside its band, about 55 um of M7 from the far
# slice's pins, and the top's wire carries about 15 fF.
set_load 17 [get_ports beat_through*]
set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macro has a typical view only, so its delays get twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# port budgets
# Budgets count from the mean clock arrival at the registers, as sign-off times them. On a path between
# two partitions the driver's share (period less uncertainty less output delay), the top's wire and
# the receiver's share (period less uncertainty less input delay) add up to 1111 - 33 = 1078 ps:
#   read-out and notices to delivery     278 + 222 + 578
#   rd_grant from delivery               278 + 172 + 628
#   beat from the top's T1 registers     500 in the top + 578
#   beat through a near slice            500 in the top + 178 in the near slice + 400 in the top
#                                        and the far slice, whose own 578 stand after its pins
#   in_ready and ev_* to the top         278 + 800 in the top
# The 278 ps of an output hold clock-to-output and the port buffer of an edge register (about 100 ps
# at SS) and its skew against the mean. The top's share also covers the skew between partitions.

# beat from T1, north edge
set steering_inputs [get_ports {core_rst_n in_valid in_flow* in_seq* in_data* in_keep* in_sop in_syn in_fin in_policy}]
set_input_delay {*}$core -max 500 $steering_inputs
set_input_delay {*}$core -min 0 $steering_inputs
set_output_delay {*}$core -max 800 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# The shared beat repeated for the slice beyond, from pins inside the band. Its input and output
# delays both count from the mean clock arrival, which the timer takes late at one port and early at
# the other with no common-path credit, about 45 ps at SS and 24 ps at FF. So the repeat gets
# 178 ps for setup, and for hold it must take at least that much at FF.
set_output_delay {*}$core -max 400 [get_ports beat_through*]
set_output_delay {*}$core -min 0 [get_ports beat_through*]

# release notice and read-out, north edge
set_input_delay {*}$core -max 450 [get_ports rd_grant]
set_input_delay {*}$core -min 0 [get_ports rd_grant]
set readout_outputs [get_ports {notice_reads* rd_valid rd_flow* rd_seq* rd_bytes* rd_fin rd_data*}]
set_output_delay {*}$core -max 800 $readout_outputs
set_output_delay {*}$core -min 0 $readout_outputs

# counter events
set_output_delay {*}$core -max 800 [get_ports ev_*]
set_output_delay {*}$core -min 0 [get_ports ev_*]

# scan, at half the clock period
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core -max 556 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 556 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
