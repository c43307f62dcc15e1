// Reassembly slice: it places each beat's bytes in the ring window of its
// flow and releases every flow's contiguous prefix for read-out. A beat passes
// the input register and queue (P0), then P1 to P4 of the merge pipeline.
// Reads are picked round-robin over the flows and answered two cycles after
// the grant.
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

  // shared beat repeated for the slice beyond this one
  output logic [THROUGH_W-1:0]     beat_through,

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

  // input register and queue
  logic                 take;
  logic [FLOW_W-1:0]    load_flow;
  logic                 p1_valid;
  logic [FLOW_W-1:0]    p1_flow;
  logic [31:0]          p1_seq;
  logic [DATA_W-1:0]    p1_data;
  logic [KEEP_W-1:0]    p1_keep;
  logic [COUNT_W-1:0]   p1_keep_end;
  logic                 p1_sop;
  logic                 p1_syn;
  logic                 p1_fin;
  logic                 p1_policy;

  slice_input_queue u_input (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_flow       (in_flow),
    .in_seq        (in_seq),
    .in_data       (in_data),
    .in_keep       (in_keep),
    .in_sop        (in_sop),
    .in_syn        (in_syn),
    .in_fin        (in_fin),
    .in_policy     (in_policy),
    .in_ready      (in_ready),
    .take          (take),
    .load_flow     (load_flow),
    .p1_valid      (p1_valid),
    .p1_flow       (p1_flow),
    .p1_seq        (p1_seq),
    .p1_data       (p1_data),
    .p1_keep       (p1_keep),
    .p1_keep_end   (p1_keep_end),
    .p1_sop        (p1_sop),
    .p1_syn        (p1_syn),
    .p1_fin        (p1_fin),
    .p1_policy     (p1_policy)
  );

  // flow contexts
  logic [FLOWS-1:0]                              ctx_open;
  logic [FLOWS-1:0][31:0]                        ctx_head;
  logic [FLOWS-1:0][9:0]                         ctx_gap;
  logic [FLOWS-1:0][9:0]                         ctx_tail;
  logic [FLOWS-1:0]                              ctx_fin_known;
  logic [FLOWS-1:0][31:0]                        ctx_fin_seq;
  logic [FLOWS-1:0]                              ctx_fin_due;
  logic [FLOWS-1:0]                              ctx_fin_below;
  logic [FLOWS-1:0][RING_ROWS-1:0]               ctx_current;
  logic [FLOWS-1:0][RING_ROWS-1:0][COUNT_W-1:0]  ctx_lead;

  logic                 open_write;
  logic [FLOW_W-1:0]    open_flow;
  logic [31:0]          open_seq;
  logic                 open_policy;
  logic                 fin_write;
  logic [31:0]          fin_value;
  logic [FLOW_W-1:0]    fin_flow;
  logic                 row_a_write;
  logic                 row_b_write;
  logic [COUNT_W-1:0]   row_a_lead;
  logic [COUNT_W-1:0]   row_b_lead;
  logic [9:0]           head_advance;
  logic [RING_ROWS:0][9:0] head_advance_at;
  logic [RING_ROWS:0]   head_first;
  logic                 head_moves;
  logic [7:0]           p3_below_head;
  logic signed [11:0]   p3_head_near;
  logic                 chained;
  logic [31:0]          new_head;
  logic [9:0]           new_gap;
  logic                 new_fin_due;
  logic                 new_fin_below;
  logic                 picked_p3;
  logic                 picked_p4;
  logic [FLOW_W+3:0]    reads_total;
  logic [FLOW_W+3:0]    total_idle;
  logic [FLOW_W+3:0]    total_read;
  logic                 read_touch;
  logic [FLOWS-1:0]     read_pick;
  logic [FLOWS-1:0][COUNT_W-1:0] ctx_read_bytes;
  logic [FLOWS-1:0][9:0]         ctx_read_gap;
  logic [FLOWS-1:0][LANE_W-1:0]  ctx_read_tail;
  logic [FLOWS-1:0]              ctx_next_open;
  logic [FLOWS-1:0]              ctx_next_policy;
  logic [FLOWS-1:0][31:0]        ctx_next_head;
  logic [FLOWS-1:0][9:0]         ctx_next_gap;
  logic [FLOWS-1:0][LANE_W-1:0]  ctx_next_tail_lane;
  logic [FLOWS-1:0]              ctx_next_fin_known;
  logic [FLOWS-1:0][31:0]        ctx_next_fin_seq;
  logic [FLOWS-1:0]              ctx_read_fin;

  // pipeline stages
  logic                 p2_valid;
  logic [FLOW_W-1:0]    p2_flow;
  logic [9:0]           p2_seq;
  logic signed [11:0]   p2_head_near;
  logic [9:0]           p2_head_move;
  logic                 p2_opening;
  logic                 p2_policy;
  logic [DATA_W-1:0]    p2_data;
  logic [KEEP_W-1:0]    p2_cand;
  logic [KEEP_W-1:0]    p2_kept;
  logic [KEEP_W-1:0]    p2_beyond;
  logic [KEEP_W-1:0]    p2_wrapped;
  logic [4:0]           p2_forward_a;
  logic [4:0]           p2_forward_b;
  logic [3:0]           p2_tag_a;
  logic [3:0]           p2_tag_b;
  logic                 p2_touch_a;
  logic                 p2_touch_b;
  logic                 p3_valid;
  logic [FLOW_W-1:0]    p3_flow;
  logic [3:0]           p3_tag_a;
  logic [3:0]           p3_tag_b;
  logic                 p3_touch_a;
  logic                 p3_touch_b;
  logic                 p4_valid;
  logic [FLOWS-1:0]     p4_flow_onehot;
  logic [KEEP_W-1:0]    p4_below_lanes;
  logic [KEEP_W-1:0]    p4_kept;
  logic [KEEP_W-1:0]    p4_beyond;
  logic [KEEP_W-1:0]    p4_over;
  logic [COUNT_W-1:0]   p4_wrapped;

  // memory ports
  logic                      bitmap_read;
  logic [FLOW_W+ROW_W-1:0]   bitmap_read_row_a;
  logic [FLOW_W+ROW_W-1:0]   bitmap_read_row_b;
  logic [MACRO_W-1:0]        bitmap_word_a;
  logic [MACRO_W-1:0]        bitmap_word_b;
  logic [FLOW_W+ROW_W-1:0]   write_row_a;
  logic [FLOW_W+ROW_W-1:0]   write_row_b;
  logic [MACRO_W-1:0]        bitmap_data_a;
  logic [MACRO_W-1:0]        bitmap_data_b;
  logic [FLOW_W+ROW_W-1:0]   payload_write_row_a;
  logic [FLOW_W+ROW_W-1:0]   payload_write_row_b;
  logic [KEEP_W-1:0]         payload_lanes_a;
  logic [KEEP_W-1:0]         payload_lanes_b;
  logic [DATA_W-1:0]         payload_data;
  logic                      payload_read;
  logic [FLOW_W+ROW_W-1:0]   payload_row_a;
  logic [FLOW_W+ROW_W-1:0]   payload_row_b;
  logic [DATA_W-1:0]         payload_data_a;
  logic [DATA_W-1:0]         payload_data_b;

  slice_flow_context u_context (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .open_write      (open_write),
    .open_flow       (open_flow),
    .open_seq        (open_seq),
    .open_policy     (open_policy),
    .fin_write       (fin_write),
    .fin_flow        (fin_flow),
    .fin_value       (fin_value),
    .p3_touch        (p3_valid),
    .p3_flow         (p3_flow),
    .row_a_write     (row_a_write),
    .row_a           (write_row_a[ROW_W-1:0]),
    .row_a_lead      (row_a_lead),
    .row_b_write     (row_b_write),
    .row_b           (write_row_b[ROW_W-1:0]),
    .row_b_lead      (row_b_lead),
    .p4_touch        (p4_valid),
    .p4_flow_onehot        (p4_flow_onehot),
    .new_head        (new_head),
    .new_gap         (new_gap),
    .new_fin_due     (new_fin_due),
    .new_fin_below   (new_fin_below),
    .read_touch      (read_touch),
    .read_pick       (read_pick),
    .open            (ctx_open),
    .head            (ctx_head),
    .gap             (ctx_gap),
    .tail            (ctx_tail),
    .fin_known       (ctx_fin_known),
    .fin_seq         (ctx_fin_seq),
    .fin_due         (ctx_fin_due),
    .fin_below       (ctx_fin_below),
    .current         (ctx_current),
    .lead            (ctx_lead),
    .read_bytes      (ctx_read_bytes),
    .read_gap        (ctx_read_gap),
    .read_tail       (ctx_read_tail),
    .read_fin        (ctx_read_fin),
    .next_open       (ctx_next_open),
    .next_policy     (ctx_next_policy),
    .next_head       (ctx_next_head),
    .next_gap        (ctx_next_gap),
    .next_tail_lane  (ctx_next_tail_lane),
    .next_fin_known  (ctx_next_fin_known),
    .next_fin_seq    (ctx_next_fin_seq)
  );

  // P1
  slice_admit u_admit (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .p1_valid           (p1_valid),
    .p1_flow            (p1_flow),
    .p1_seq             (p1_seq),
    .p1_data            (p1_data),
    .p1_keep            (p1_keep),
    .p1_keep_end        (p1_keep_end),
    .p1_sop             (p1_sop),
    .p1_syn             (p1_syn),
    .p1_fin             (p1_fin),
    .p1_policy          (p1_policy),
    .take               (take),
    .load_flow          (load_flow),
    .ctx_read_fin       (ctx_read_fin),
    .ctx_read_gap       (ctx_read_gap),
    .ctx_read_tail      (ctx_read_tail),
    .ctx_next_open      (ctx_next_open),
    .ctx_next_policy    (ctx_next_policy),
    .ctx_next_head      (ctx_next_head),
    .ctx_next_gap       (ctx_next_gap),
    .ctx_next_tail_lane (ctx_next_tail_lane),
    .ctx_next_fin_known (ctx_next_fin_known),
    .ctx_next_fin_seq   (ctx_next_fin_seq),
    .new_head           (new_head),
    .new_gap            (new_gap),
    .read_touch         (read_touch),
    .read_pick          (read_pick),
    .open_write         (open_write),
    .open_flow          (open_flow),
    .open_seq           (open_seq),
    .open_policy        (open_policy),
    .fin_write          (fin_write),
    .fin_value          (fin_value),
    .fin_flow           (fin_flow),
    .p2_busy            (p2_valid),
    .p2_flow_ahead      (p2_flow),
    .p2_tag_a           (p2_tag_a),
    .p2_tag_b           (p2_tag_b),
    .p2_touch_a         (p2_touch_a),
    .p2_touch_b         (p2_touch_b),
    .p3_busy            (p3_valid),
    .p3_flow_ahead      (p3_flow),
    .p3_tag_a           (p3_tag_a),
    .p3_tag_b           (p3_tag_b),
    .p3_touch_a         (p3_touch_a),
    .p3_touch_b         (p3_touch_b),
    .p4_busy            (p4_valid),
    .p4_flow_onehot     (p4_flow_onehot),
    .head_advance       (head_advance),
    .bitmap_read        (bitmap_read),
    .bitmap_row_a       (bitmap_read_row_a),
    .bitmap_row_b       (bitmap_read_row_b),
    .p2_valid           (p2_valid),
    .p2_flow            (p2_flow),
    .p2_seq             (p2_seq),
    .p2_head_near       (p2_head_near),
    .p2_head_move       (p2_head_move),
    .p2_opening         (p2_opening),
    .p2_policy          (p2_policy),
    .p2_data            (p2_data),
    .p2_cand            (p2_cand),
    .p2_kept            (p2_kept),
    .p2_beyond          (p2_beyond),
    .p2_wrapped         (p2_wrapped),
    .p2_forward_a       (p2_forward_a),
    .p2_forward_b       (p2_forward_b),
    .ev_opened          (ev_opened),
    .ev_rejected_syn    (ev_rejected_syn),
    .ev_rejected_closed (ev_rejected_closed)
  );

  // P2 and P3
  slice_merge u_merge (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .p2_valid        (p2_valid),
    .p2_flow         (p2_flow),
    .p2_seq          (p2_seq),
    .p2_head_near    (p2_head_near),
    .p2_head_move    (p2_head_move),
    .p2_opening      (p2_opening),
    .p2_policy       (p2_policy),
    .p2_data         (p2_data),
    .p2_cand         (p2_cand),
    .p2_kept         (p2_kept),
    .p2_beyond       (p2_beyond),
    .p2_wrapped      (p2_wrapped),
    .p2_forward_a    (p2_forward_a),
    .p2_forward_b    (p2_forward_b),
    .bitmap_word_a   (bitmap_word_a),
    .bitmap_word_b   (bitmap_word_b),
    .ctx_current     (ctx_current),
    .head_advance    (head_advance),
    .head_advance_at (head_advance_at),
    .head_first      (head_first),
    .head_moves      (head_moves),
    .p3_below_head   (p3_below_head),
    .p3_head_near    (p3_head_near),
    .chained         (chained),
    .p1_flow         (p1_flow),
    .p2_tag_a        (p2_tag_a),
    .p2_tag_b        (p2_tag_b),
    .p2_touch_a      (p2_touch_a),
    .p2_touch_b      (p2_touch_b),
    .p3_valid        (p3_valid),
    .p3_flow         (p3_flow),
    .p3_tag_a        (p3_tag_a),
    .p3_tag_b        (p3_tag_b),
    .p3_touch_a      (p3_touch_a),
    .p3_touch_b      (p3_touch_b),
    .write_row_a     (write_row_a),
    .write_row_b     (write_row_b),
    .row_a_write     (row_a_write),
    .row_b_write     (row_b_write),
    .bitmap_data_a   (bitmap_data_a),
    .bitmap_data_b   (bitmap_data_b),
    .row_a_lead      (row_a_lead),
    .row_b_lead      (row_b_lead),
    .payload_row_a   (payload_write_row_a),
    .payload_row_b   (payload_write_row_b),
    .payload_lanes_a (payload_lanes_a),
    .payload_lanes_b (payload_lanes_b),
    .payload_data    (payload_data),
    .p4_valid        (p4_valid),
    .p4_flow_onehot        (p4_flow_onehot),
    .p4_below_lanes  (p4_below_lanes),
    .p4_kept         (p4_kept),
    .p4_beyond       (p4_beyond),
    .p4_over         (p4_over),
    .p4_wrapped      (p4_wrapped)
  );

  // P4
  slice_release u_release (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .p3_valid       (p3_valid),
    .p3_flow        (p3_flow),
    .row_a_write    (row_a_write),
    .row_a          (write_row_a[ROW_W-1:0]),
    .row_a_lead     (row_a_lead),
    .row_b_write    (row_b_write),
    .row_b          (write_row_b[ROW_W-1:0]),
    .row_b_lead     (row_b_lead),
    .p4_valid       (p4_valid),
    .chained        (chained),
    .p3_head_near   (p3_head_near),
    .p4_below_lanes (p4_below_lanes),
    .p4_kept        (p4_kept),
    .p4_beyond      (p4_beyond),
    .p4_over        (p4_over),
    .p4_wrapped     (p4_wrapped),
    .ctx_head       (ctx_head),
    .ctx_gap        (ctx_gap),
    .ctx_tail       (ctx_tail),
    .ctx_fin_known  (ctx_fin_known),
    .ctx_fin_seq    (ctx_fin_seq),
    .ctx_current    (ctx_current),
    .ctx_lead       (ctx_lead),
    .ctx_open       (ctx_open),
    .ctx_fin_due    (ctx_fin_due),
    .ctx_fin_below  (ctx_fin_below),
    .ctx_read_gap   (ctx_read_gap),
    .ctx_read_fin   (ctx_read_fin),
    .read_touch     (read_touch),
    .picked_p3      (picked_p3),
    .picked_p4      (picked_p4),
    .head_advance   (head_advance),
    .head_advance_at (head_advance_at),
    .head_first     (head_first),
    .head_moves     (head_moves),
    .p3_below_head  (p3_below_head),
    .new_head       (new_head),
    .new_gap        (new_gap),
    .new_fin_due    (new_fin_due),
    .new_fin_below  (new_fin_below),
    .reads_total    (reads_total),
    .total_idle     (total_idle),
    .total_read     (total_read),
    .ev_accepted    (ev_accepted),
    .ev_duplicate   (ev_duplicate),
    .ev_beyond      (ev_beyond),
    .ev_overwritten (ev_overwritten),
    .ev_notice      (ev_notice)
  );

  // read-out
  slice_readout u_readout (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .reads_total    (reads_total),
    .total_idle     (total_idle),
    .total_read     (total_read),
    .ctx_open       (ctx_open),
    .ctx_head       (ctx_head),
    .ctx_gap        (ctx_gap),
    .ctx_tail       (ctx_tail),
    .ctx_fin_due    (ctx_fin_due),
    .ctx_fin_below  (ctx_fin_below),
    .ctx_read_bytes (ctx_read_bytes),
    .ctx_read_fin   (ctx_read_fin),
    .read_touch     (read_touch),
    .read_pick      (read_pick),
    .picked_p3      (picked_p3),
    .picked_p4      (picked_p4),
    .p2_flow        (p2_flow),
    .p3_flow        (p3_flow),
    .payload_read   (payload_read),
    .payload_row_a  (payload_row_a),
    .payload_row_b  (payload_row_b),
    .payload_data_a (payload_data_a),
    .payload_data_b (payload_data_b),
    .notice_reads   (notice_reads),
    .rd_grant       (rd_grant),
    .rd_valid       (rd_valid),
    .rd_flow        (rd_flow),
    .rd_seq         (rd_seq),
    .rd_bytes       (rd_bytes),
    .rd_fin         (rd_fin),
    .rd_data        (rd_data),
    .ev_closed      (ev_closed)
  );

  // payload and bitmap banks
  slice_banks u_banks (
    .clk                 (core_clk),
    .scan_en             (scan_en),
    .bitmap_read         (bitmap_read),
    .bitmap_read_row_a   (bitmap_read_row_a),
    .bitmap_read_row_b   (bitmap_read_row_b),
    .bitmap_word_a       (bitmap_word_a),
    .bitmap_word_b       (bitmap_word_b),
    .write_row_a         (write_row_a),
    .write_row_b         (write_row_b),
    .row_a_write         (row_a_write),
    .row_b_write         (row_b_write),
    .bitmap_data_a       (bitmap_data_a),
    .bitmap_data_b       (bitmap_data_b),
    .payload_write_row_a (payload_write_row_a),
    .payload_write_row_b (payload_write_row_b),
    .payload_lanes_a     (payload_lanes_a),
    .payload_lanes_b     (payload_lanes_b),
    .payload_data        (payload_data),
    .payload_read        (payload_read),
    .payload_row_a       (payload_row_a),
    .payload_row_b       (payload_row_b),
    .payload_data_a      (payload_data_a),
    .payload_data_b      (payload_data_b)
  );

  // The scan chains are stitched after placement.
  assign scan_out = '0;

  // Over a slice the top owns only M7, with no room for a repeater, so the beat to the slice beyond
  // leaves this one from pins inside its logic band, about halfway across.
  assign beat_through = {in_flow, in_seq, in_data, in_keep, in_sop, in_syn, in_fin, in_policy};

endmodule
