// Delivery partition: read grants, slice merge, realigner and output stream
module reasm_delivery
  import reasm_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  // notices and read-out of the slices
  input  logic [SLICES*NOTICE_W-1:0]   notice_reads,
  output logic [SLICES-1:0]            rd_grant,
  input  logic [SLICES-1:0]            rd_valid,
  input  logic [SLICES*FLOW_W-1:0]     rd_flow,
  input  logic [SLICES*32-1:0]         rd_seq,
  input  logic [SLICES*COUNT_W-1:0]    rd_bytes,
  input  logic [SLICES-1:0]            rd_fin,
  input  logic [SLICES*READ_W-1:0]     rd_data,

  // delivery stream
  output logic                         m_axis_tvalid,
  input  logic                         m_axis_tready,
  output logic [DATA_W-1:0]            m_axis_tdata,
  output logic [KEEP_W-1:0]            m_axis_tkeep,
  output logic                         m_axis_tlast,
  output logic [M_TUSER_W-1:0]         m_axis_tuser,

  // scan
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [DELIVERY_CHAINS-1:0]   scan_in,
  output logic [DELIVERY_CHAINS-1:0]   scan_out
);

  logic                 space;
  logic                 granting;
  logic                 read_valid;
  logic [GFLOW_W-1:0]   read_flow;
  logic [31:0]          read_seq;
  logic [COUNT_W-1:0]   read_bytes;
  logic                 read_fin;
  logic [READ_W-1:0]    read_data;
  logic [DATA_W-1:0]    beat_data;

  delivery_arbiter u_arbiter (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .notice_reads (notice_reads),
    .space        (space),
    .rd_grant     (rd_grant),
    .granting     (granting)
  );

  delivery_merge u_merge (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rd_valid   (rd_valid),
    .rd_flow    (rd_flow),
    .rd_seq     (rd_seq),
    .rd_bytes   (rd_bytes),
    .rd_fin     (rd_fin),
    .rd_data    (rd_data),
    .read_valid (read_valid),
    .read_flow  (read_flow),
    .read_seq   (read_seq),
    .read_bytes (read_bytes),
    .read_fin   (read_fin),
    .read_data  (read_data)
  );

  delivery_realign u_realign (
    .read_data (read_data),
    .offset    (read_seq[2:0]),
    .beat_data (beat_data)
  );

  delivery_skid u_skid (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .granting      (granting),
    .space         (space),
    .beat_valid    (read_valid),
    .beat_data     (beat_data),
    .beat_bytes    (read_bytes),
    .beat_fin      (read_fin),
    .beat_seq      (read_seq),
    .beat_flow     (read_flow),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
