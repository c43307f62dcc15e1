# reasm_engine, scan shift mode (ps, fF)

# shift clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks hclk]
set_clock_uncertainty -hold 5 [get_clocks hclk]

# mode
# Scan mode is set for the whole test; scan_en stays free so that both shift and capture are timed.
set_case_analysis 1 [get_ports scan_mode]

# clock-domain crossings
# In test both clock ports carry the one shift clock, so core_clk and hclk are synchronous in this mode
# and every crossing is timed as a plain path, hold included. A capture that pulses both domains on one
# edge must not let hclk data race into core_clk registers, whose tree is the longer.

# drivers, loads and transitions
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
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
set ahb [at_mean_arrival hclk]

# scan chains by domain
# Chains follow the package's counts: four slices of 32 and delivery's 16 (bits 0 to 143), then the
# top's 10 core-domain chains (144 to 153) and its 2 hclk-domain chains (154 and 155).
set slice_chains 32
set delivery_chains 16
set top_core_chains 10
set top_ahb_chains 2
set core_chain_count [expr {4 * $slice_chains + $delivery_chains + $top_core_chains}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set ahb_scan_inputs {}
set ahb_scan_outputs {}
for {set chain $core_chain_count} {$chain < $core_chain_count + $top_ahb_chains} {incr chain} {
    lappend ahb_scan_inputs "scan_in\[$chain\]"
    lappend ahb_scan_outputs "scan_out\[$chain\]"
}

# core-domain ports at half the shift period
set core_inputs [get_ports {core_rst_n s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* m_axis_tready scan_en scan_mode}]
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser*}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 5000 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 5000 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]

# AHB-domain ports at half the shift period
set ahb_inputs [get_ports [concat {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready} $ahb_scan_inputs]]
set ahb_outputs [get_ports [concat {ahb_hreadyout ahb_hrdata* ahb_hresp} $ahb_scan_outputs]]
set_input_delay {*}$ahb -max 5000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_input_delay {*}$ahb -max 5000 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$ahb -min 0 -add_delay [get_ports {scan_en scan_mode}]
set_output_delay {*}$ahb -max 5000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# asynchronous resets
# The resets stay asynchronous in test, and the synchronizer takes up any arrival, so each gets one
# shift period without clock latency and no hold check, as in the functional mode.
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports hresetn]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
