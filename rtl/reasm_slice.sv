module reasm_slice
  import reasm_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  // beat from steering
  input  logic                     in_valid,
  input  logic [FLOW_W-1:0]        in_flow,
  input  logic [31:0]              in_seq,
  input  logic [DATA_W-1:0]        in_data,
  input  logic [KEEP_W-1:0]        in_keep,
  input  logic                     in_sop,
  input  logic                     in_syn,
  input  logic                     in_fin,
  input  logic                     in_policy,
  output logic                     in_ready,

  // release notice and read-out
  output logic [NOTICE_W-1:0]      notice_reads,
  input  logic                     rd_grant,
  output logic                     rd_valid,
  output logic [FLOW_W-1:0]        rd_flow,
  output logic [31:0]              rd_seq,
  output logic [COUNT_W-1:0]       rd_bytes,
  output logic                     rd_fin,
  output logic [READ_W-1:0]        rd_data,

  // counter events
  output logic [COUNT_W-1:0]       ev_accepted,
  output logic [COUNT_W-1:0]       ev_duplicate,
  output logic [COUNT_W-1:0]       ev_beyond,
  output logic [COUNT_W-1:0]       ev_overwritten,
  output logic                     ev_notice,
  output logic                     ev_opened,
  output logic                     ev_closed,
  output logic                     ev_rejected_syn,
  output logic                     ev_rejected_closed,

  // scan
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  output logic [SLICE_CHAINS-1:0]  scan_out
);

endmodule
