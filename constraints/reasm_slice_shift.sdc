# reasm_slice, scan shift mode (ps, fF)

# shift clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# mode
# Scan mode is set for the whole test; scan_en stays free so that both shift and capture are timed.
set_case_analysis 1 [get_ports scan_mode]

# drivers, loads and transitions
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
# The read-out of slices 0 and 3 reaches the delivery over the next slice on the top's M7, about
# 95 um at 0.147 fF/um, plus the delivery's input of 4 fF at most.
set_load 18 [get_ports {notice_reads* rd_valid rd_flow* rd_seq* rd_bytes* rd_fin rd_data*}]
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
set shift [at_mean_arrival core_clk]

# every port at half the shift period
set inputs [all_inputs -no_clocks]
set_input_delay {*}$shift -max 5000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 5000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

# The shared beat only passes through on its repeats. Half the period at both its ends would leave
# the repeat nothing, so its output keeps the functional mode's 400 ps.
set_output_delay {*}$shift -max 400 [get_ports beat_through*]
