// Delivery as the engine drives it, for equivalence runs of delivery mutants. Every reset lasts at
// least two cycles, as the specification requires, and the slices' rd_valid is low in the cycle after
// each reset edge, since the slices leave reset from equal copies of the same register.
module delivery_in_engine
  import reasm_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic [SLICES*NOTICE_W-1:0]   notice_reads,
  output logic [SLICES-1:0]            rd_grant,
  input  logic [SLICES-1:0]            rd_valid,
  input  logic [SLICES*FLOW_W-1:0]     rd_flow,
  input  logic [SLICES*32-1:0]         rd_seq,
  input  logic [SLICES*COUNT_W-1:0]    rd_bytes,
  input  logic [SLICES-1:0]            rd_fin,
  input  logic [SLICES*READ_W-1:0]     rd_data,
  output logic                         m_axis_tvalid,
  input  logic                         m_axis_tready,
  output logic [DATA_W-1:0]            m_axis_tdata,
  output logic [KEEP_W-1:0]            m_axis_tkeep,
  output logic                         m_axis_tlast,
  output logic [M_TUSER_W-1:0]         m_axis_tuser,
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [DELIVERY_CHAINS-1:0]   scan_in,
  output logic [DELIVERY_CHAINS-1:0]   scan_out
);

  // reset held one more cycle
  logic low_last;
  logic low_before;
  logic held_rst_n;

  always_ff @(posedge core_clk) begin
    low_last <= !core_rst_n;
    low_before <= low_last;
  end

  assign held_rst_n = core_rst_n && !low_last;

  reasm_delivery u_delivery (
    .core_clk      (core_clk),
    .core_rst_n    (held_rst_n),
    .notice_reads  (notice_reads),
    .rd_grant      (rd_grant),
    .rd_valid      (rd_valid & {SLICES{!(low_last || low_before)}}),
    .rd_flow       (rd_flow),
    .rd_seq        (rd_seq),
    .rd_bytes      (rd_bytes),
    .rd_fin        (rd_fin),
    .rd_data       (rd_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
