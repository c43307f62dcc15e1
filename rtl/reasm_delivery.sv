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

endmodule
