# reasm_engine, implementation constraints (ps, fF)

# core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# AHB clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks hclk]
set_clock_uncertainty -hold 5 [get_clocks hclk]

# shift clocks
# Scan shift runs both clock ports at 10 ns. These are second clocks on the ports so that the scan
# ports get their shift budget here, and they never run together with the functional clocks.
create_clock -name core_clk_shift -period 10000 -add [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk_shift]
set_clock_uncertainty -hold 5 [get_clocks core_clk_shift]
create_clock -name hclk_shift -period 10000 -add [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks hclk_shift]
set_clock_uncertainty -hold 5 [get_clocks hclk_shift]
# Functional and shift clocking are the same clock trees in two modes, so no path runs between them.
set_clock_groups -physically_exclusive -group {core_clk hclk} -group {core_clk_shift hclk_shift}

# clock-domain crossings
# core_clk and hclk are asynchronous. Every crossing is a synchronizer or held data behind one, so each
# register-to-register path gets one period of its capturing clock, counted without clock latency, and
# no hold check. Ports keep their own budgets. The hold exception names the clocks, not the registers,
# because the shift clocks reach the same registers and keep their hold check.
set_max_delay -ignore_clock_latency 2500 -from [all_registers -clock core_clk] -to [all_registers -clock hclk]
set_max_delay -ignore_clock_latency 1111 -from [all_registers -clock hclk] -to [all_registers -clock core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# In test both clock ports carry the one shift clock, so the shift clocks are synchronous and their
# crossings are timed as plain paths, hold included. A capture that pulses both domains on one edge
# must not let hclk data race into core_clk registers, whose tree is the longer.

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
set core_shift [at_mean_arrival core_clk_shift]
set ahb_shift [at_mean_arrival hclk_shift]

# asynchronous resets
# core_rst_n and hresetn reach only the first stage of their synchronizers. A zero input delay on the
# synchronizer's own clock makes that stage a timed endpoint.
set_input_delay {*}$core -max 0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$ahb -max 0 [get_ports hresetn]
set_input_delay {*}$ahb -min 0 [get_ports hresetn]
# Either reset is asserted at any time, so its path gets one period of its own clock without clock
# latency, and the synchronizer takes up any arrival, so there is no hold check.
set_max_delay -ignore_clock_latency 1111 -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 2500 -from [get_ports hresetn]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# ingress stream, west edge
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$core -max 444 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 444 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# delivery stream, east edge
set_input_delay {*}$core -max 556 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set delivery_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$core -max 556 $delivery_outputs
set_output_delay {*}$core -min 0 $delivery_outputs

# AHB-Lite, north edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$ahb -max 1375 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$ahb -max 1375 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# scan, at half the shift period; scan_en stays free so that shift paths are timed and repaired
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
set scan_controls {scan_en scan_mode}
set_input_delay {*}$core_shift -max 5000 [get_ports [concat $scan_controls $core_scan_inputs]]
set_input_delay {*}$core_shift -min 0 [get_ports [concat $scan_controls $core_scan_inputs]]
set_output_delay {*}$core_shift -max 5000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_shift -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ahb_shift -max 5000 [get_ports $ahb_scan_inputs]
set_input_delay {*}$ahb_shift -min 0 [get_ports $ahb_scan_inputs]
set_input_delay {*}$ahb_shift -max 5000 -add_delay [get_ports $scan_controls]
set_input_delay {*}$ahb_shift -min 0 -add_delay [get_ports $scan_controls]
set_output_delay {*}$ahb_shift -max 5000 [get_ports $ahb_scan_outputs]
set_output_delay {*}$ahb_shift -min 0 [get_ports $ahb_scan_outputs]
