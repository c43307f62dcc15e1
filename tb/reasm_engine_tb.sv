// Self-checking testbench of the reassembly engine
`timescale 1ns/1ps

module reasm_engine_tb;
  import reasm_pkg::*;
  import reasm_tb_pkg::*;

  real core_period;
  real hclk_period = 2.5;

  // scan held off
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [ENGINE_CHAINS-1:0] scan_in = '0;
  logic [ENGINE_CHAINS-1:0] scan_out;

  reasm_tb_if bus ();

  // bus HREADY from the slave that owns the data phase
  logic ahb_hready;
  assign ahb_hready = bus.other_owner ? !bus.other_busy : bus.ahb_hreadyout;

  reasm_engine dut (
    .core_clk      (bus.core_clk),
    .core_rst_n    (bus.core_rst_n),
    .s_axis_tvalid (bus.s_axis_tvalid),
    .s_axis_tready (bus.s_axis_tready),
    .s_axis_tdata  (bus.s_axis_tdata),
    .s_axis_tkeep  (bus.s_axis_tkeep),
    .s_axis_tlast  (bus.s_axis_tlast),
    .s_axis_tuser  (bus.s_axis_tuser),
    .m_axis_tvalid (bus.m_axis_tvalid),
    .m_axis_tready (bus.m_axis_tready),
    .m_axis_tdata  (bus.m_axis_tdata),
    .m_axis_tkeep  (bus.m_axis_tkeep),
    .m_axis_tlast  (bus.m_axis_tlast),
    .m_axis_tuser  (bus.m_axis_tuser),
    .hclk          (bus.hclk),
    .hresetn       (bus.hresetn),
    .ahb_hsel      (bus.ahb_hsel),
    .ahb_haddr     (bus.ahb_haddr),
    .ahb_htrans    (bus.ahb_htrans),
    .ahb_hwrite    (bus.ahb_hwrite),
    .ahb_hsize     (bus.ahb_hsize),
    .ahb_hwdata    (bus.ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (bus.ahb_hreadyout),
    .ahb_hrdata    (bus.ahb_hrdata),
    .ahb_hresp     (bus.ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks, asynchronous to each other
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    bus.core_clk = 0;
    forever begin
      #(core_period / 2.0);
      bus.core_clk = ~bus.core_clk;
    end
  end

  // the seed also moves the phase of hclk against core_clk
  initial begin
    int unsigned seed;
    real phase;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    phase = 0.05 + 0.19 * (seed % 13);
    bus.hclk = 0;
    #(phase);
    forever begin
      #(hclk_period / 2.0);
      bus.hclk = ~bus.hclk;
    end
  end

  initial begin
    reasm_bench bench;
    bus.core_rst_n = 0;
    bus.hresetn = 0;
    bus.s_axis_tvalid = 0;
    bus.m_axis_tready = 0;
    bus.ahb_hsel = 0;
    bus.ahb_htrans = 2'b00;
    bus.other_owner = 0;
    bus.other_busy = 0;
    bench = new(bus);
    fork
      bench.run_core();
      bench.run_ahb();
    join_none
    bench.run_test();
  end

endmodule
