// gemsbok-tre top level: ingress, four slices, delivery, AHB-Lite registers
module reasm_engine
  import reasm_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // ingress
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,
  input  logic [DATA_W-1:0]           s_axis_tdata,
  input  logic [KEEP_W-1:0]           s_axis_tkeep,
  input  logic                        s_axis_tlast,
  input  logic [S_TUSER_W-1:0]        s_axis_tuser,

  // delivery
  output logic                        m_axis_tvalid,
  input  logic                        m_axis_tready,
  output logic [DATA_W-1:0]           m_axis_tdata,
  output logic [KEEP_W-1:0]           m_axis_tkeep,
  output logic                        m_axis_tlast,
  output logic [M_TUSER_W-1:0]        m_axis_tuser,

  // AHB-Lite
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hresp,

  // scan
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [ENGINE_CHAINS-1:0]    scan_in,
  output logic [ENGINE_CHAINS-1:0]    scan_out
);

  localparam int COUNTERS = 9;
  localparam int FLAGS_W = 3 * SLICES;
  localparam int RESET_DELIVERY = SLICES;
  localparam int RESET_INGRESS = SLICES + 1;
  localparam int RESET_STATUS = SLICES + 2;
  localparam int RESET_COPIES = SLICES + 3;

  logic                            early_rst_n;
  logic [RESET_COPIES-1:0]         copy_rst_n;

  // T1 to slices
  logic [SLICES-1:0]               in_valid;
  logic [FLOW_W-1:0]               in_flow;
  logic [31:0]                     in_seq;
  logic [DATA_W-1:0]               in_data;
  logic [KEEP_W-1:0]               in_keep;
  logic                            in_sop;
  logic                            in_syn;
  logic                            in_fin;
  logic                            in_policy;
  logic [SLICES-1:0]               in_ready;

  // slices to delivery
  logic [SLICES*NOTICE_W-1:0]      notice_reads;
  logic [SLICES-1:0]               rd_grant;
  logic [SLICES-1:0]               rd_valid;
  logic [SLICES*FLOW_W-1:0]        rd_flow;
  logic [SLICES*32-1:0]            rd_seq;
  logic [SLICES*COUNT_W-1:0]       rd_bytes;
  logic [SLICES-1:0]               rd_fin;
  logic [SLICES*READ_W-1:0]        rd_data;

  // slice events
  logic [SLICES*COUNT_W-1:0]       ev_accepted;
  logic [SLICES*COUNT_W-1:0]       ev_duplicate;
  logic [SLICES*COUNT_W-1:0]       ev_beyond;
  logic [SLICES*COUNT_W-1:0]       ev_overwritten;
  logic [SLICES-1:0]               ev_notice;
  logic [SLICES-1:0]               ev_opened;
  logic [SLICES-1:0]               ev_closed;
  logic [SLICES-1:0]               ev_rejected_syn;
  logic [SLICES-1:0]               ev_rejected_closed;

  // crossings between hclk and core_clk
  logic [SLICES*FLOWS-1:0]         policy_table;
  logic                            table_loaded;
  logic                            table_request;
  logic [SLICES*FLOWS-1:0]         table_held;
  logic                            table_acknowledge;
  logic                            snapshot_request;
  logic                            snapshot_clear;
  logic                            snapshot_acknowledge;
  logic [SLICES*COUNTERS*32-1:0]   snapshot_counts;
  logic [FLAGS_W-1:0]              snapshot_flags;

  // core reset
  top_reset_pipe #(
    .COPIES (RESET_COPIES)
  ) u_reset_pipe (
    .core_clk   (core_clk),
    .core_rst_n  (core_rst_n),
    .early_rst_n (early_rst_n),
    .copy_rst_n  (copy_rst_n)
  );

  // T0 and T1
  top_ingress u_ingress (
    .core_clk      (core_clk),
    .core_rst_n    (copy_rst_n[RESET_INGRESS]),
    .ready_rst_n   (early_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .policy_table  (policy_table),
    .table_loaded  (table_loaded),
    .in_ready      (in_ready),
    .in_valid      (in_valid),
    .in_flow       (in_flow),
    .in_seq        (in_seq),
    .in_data       (in_data),
    .in_keep       (in_keep),
    .in_sop        (in_sop),
    .in_syn        (in_syn),
    .in_fin        (in_fin),
    .in_policy     (in_policy)
  );

  // slices
  // Seen from T1, slices 0 and 3 lie beyond slices 1 and 2, and take the shared beat through them.
  // Their own beat_through outputs drive nothing.
  logic [THROUGH_W-1:0] beat_through [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam bit BEYOND = (s == 0) || (s == SLICES - 1);
    localparam int CARRIER = (s == 0) ? 1 : SLICES - 2;
    logic [THROUGH_W-1:0] shared;

    assign shared = BEYOND ? beat_through[CARRIER] : {in_flow, in_seq, in_data, in_keep, in_sop, in_syn, in_fin, in_policy};

    reasm_slice u_slice (
      .core_clk           (core_clk),
      .core_rst_n         (copy_rst_n[s]),
      .in_valid           (in_valid[s]),
      .in_flow            (shared[THROUGH_W-1 -: FLOW_W]),
      .in_seq             (shared[THROUGH_W-1-FLOW_W -: 32]),
      .in_data            (shared[THROUGH_W-1-FLOW_W-32 -: DATA_W]),
      .in_keep            (shared[KEEP_W+3 -: KEEP_W]),
      .in_sop             (shared[3]),
      .in_syn             (shared[2]),
      .in_fin             (shared[1]),
      .in_policy          (shared[0]),
      .in_ready           (in_ready[s]),
      .beat_through       (beat_through[s]),
      .notice_reads       (notice_reads[s*NOTICE_W +: NOTICE_W]),
      .rd_grant           (rd_grant[s]),
      .rd_valid           (rd_valid[s]),
      .rd_flow            (rd_flow[s*FLOW_W +: FLOW_W]),
      .rd_seq             (rd_seq[s*32 +: 32]),
      .rd_bytes           (rd_bytes[s*COUNT_W +: COUNT_W]),
      .rd_fin             (rd_fin[s]),
      .rd_data            (rd_data[s*READ_W +: READ_W]),
      .ev_accepted        (ev_accepted[s*COUNT_W +: COUNT_W]),
      .ev_duplicate       (ev_duplicate[s*COUNT_W +: COUNT_W]),
      .ev_beyond          (ev_beyond[s*COUNT_W +: COUNT_W]),
      .ev_overwritten     (ev_overwritten[s*COUNT_W +: COUNT_W]),
      .ev_notice          (ev_notice[s]),
      .ev_opened          (ev_opened[s]),
      .ev_closed          (ev_closed[s]),
      .ev_rejected_syn    (ev_rejected_syn[s]),
      .ev_rejected_closed (ev_rejected_closed[s]),
      .scan_en            (scan_en),
      .scan_mode          (scan_mode),
      .scan_in            (scan_in[s*SLICE_CHAINS +: SLICE_CHAINS]),
      .scan_out           (scan_out[s*SLICE_CHAINS +: SLICE_CHAINS])
    );
  end

  // delivery
  reasm_delivery u_delivery (
    .core_clk      (core_clk),
    .core_rst_n    (copy_rst_n[RESET_DELIVERY]),
    .notice_reads  (notice_reads),
    .rd_grant      (rd_grant),
    .rd_valid      (rd_valid),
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
    .scan_in       (scan_in[SLICES*SLICE_CHAINS +: DELIVERY_CHAINS]),
    .scan_out      (scan_out[SLICES*SLICE_CHAINS +: DELIVERY_CHAINS])
  );

  // core side of the policy table and counters
  top_policy_table u_policy_table (
    .core_clk          (core_clk),
    .core_rst_n        (copy_rst_n[RESET_STATUS]),
    .table_request     (table_request),
    .table_held        (table_held),
    .table_acknowledge (table_acknowledge),
    .policy_table      (policy_table),
    .table_loaded      (table_loaded)
  );

  top_counters u_counters (
    .core_clk             (core_clk),
    .core_rst_n           (copy_rst_n[RESET_STATUS]),
    .ev_accepted          (ev_accepted),
    .ev_duplicate         (ev_duplicate),
    .ev_beyond            (ev_beyond),
    .ev_overwritten       (ev_overwritten),
    .ev_notice            (ev_notice),
    .ev_opened            (ev_opened),
    .ev_closed            (ev_closed),
    .ev_rejected_syn      (ev_rejected_syn),
    .ev_rejected_closed   (ev_rejected_closed),
    .snapshot_request     (snapshot_request),
    .snapshot_clear       (snapshot_clear),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_counts      (snapshot_counts),
    .snapshot_flags       (snapshot_flags)
  );

  // AHB-Lite slave on hclk
  top_ahb_slave u_ahb (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .core_up              (copy_rst_n[RESET_STATUS]),
    .core_ready           (table_loaded),
    .table_request        (table_request),
    .table_held           (table_held),
    .table_acknowledge    (table_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_clear       (snapshot_clear),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_counts      (snapshot_counts),
    .snapshot_flags       (snapshot_flags)
  );

  // the top's own chains are stitched after placement
  assign scan_out[SLICES*SLICE_CHAINS + DELIVERY_CHAINS +: TOP_OWN_CHAINS] = '0;

endmodule
