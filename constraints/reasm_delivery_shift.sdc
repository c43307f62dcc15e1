# reasm_delivery, scan shift mode (ps, fF)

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
set shift [at_mean_arrival core_clk]

# every port at half the shift period
set inputs [all_inputs -no_clocks]
set_input_delay {*}$shift -max 5000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 5000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
