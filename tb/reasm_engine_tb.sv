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

  // DUT inputs, owned by this module
  logic core_rst_n;
  logic s_axis_tvalid;
  logic [DATA_W-1:0] s_axis_tdata;
  logic [KEEP_W-1:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic [S_TUSER_W-1:0] s_axis_tuser;
  logic m_axis_tready;
  logic hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic other_owner;
  logic other_busy;

  // The bench class writes its stimulus into the interface at a rising edge
  // of the signal's own clock, and we copy it to the DUT 100 ps later.
  // The two-state simulator does not re-evaluate logic that depends only on
  // signals written through a virtual interface, so no DUT input but the
  // clocks comes from it.
  localparam realtime DRIVE_DELAY = 0.1;

  always @(posedge bus.core_clk) begin
    #(DRIVE_DELAY);
    core_rst_n <= bus.core_rst_n;
    s_axis_tvalid <= bus.s_axis_tvalid;
    s_axis_tdata <= bus.s_axis_tdata;
    s_axis_tkeep <= bus.s_axis_tkeep;
    s_axis_tlast <= bus.s_axis_tlast;
    s_axis_tuser <= bus.s_axis_tuser;
    m_axis_tready <= bus.m_axis_tready;
  end

  always @(posedge bus.hclk) begin
    #(DRIVE_DELAY);
    hresetn <= bus.hresetn;
    ahb_hsel <= bus.ahb_hsel;
    ahb_haddr <= bus.ahb_haddr;
    ahb_htrans <= bus.ahb_htrans;
    ahb_hwrite <= bus.ahb_hwrite;
    ahb_hsize <= bus.ahb_hsize;
    ahb_hwdata <= bus.ahb_hwdata;
    other_owner <= bus.other_owner;
    other_busy <= bus.other_busy;
  end

  // bus HREADY from the slave that owns the data phase
  logic ahb_hready;
  assign ahb_hready = other_owner ? !other_busy : bus.ahb_hreadyout;

  reasm_engine dut (
    .core_clk      (bus.core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (bus.s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (bus.m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (bus.m_axis_tdata),
    .m_axis_tkeep  (bus.m_axis_tkeep),
    .m_axis_tlast  (bus.m_axis_tlast),
    .m_axis_tuser  (bus.m_axis_tuser),
    .hclk          (bus.hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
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
    core_rst_n = 0;
    hresetn = 0;
    s_axis_tvalid = 0;
    m_axis_tready = 0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_haddr = '0;
    ahb_hwdata = '0;
    other_owner = 0;
    other_busy = 0;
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
