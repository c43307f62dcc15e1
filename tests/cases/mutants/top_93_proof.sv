// Top mutant 93, in the slice: the mutated P4 release, fed from the original
// slice, agrees with the slice's own release in every output. The macros'
// read data are free. The rules assumed are those of the slice's neighbours
// in the engine (the top sends whole segments, each starting with its sop
// beat, and delivery grants only the reads that the notices show) and three
// facts of the slice about a beat whose flow is closed when P4 takes its
// snapshot, argued below. The bad inputs are WITHOUT_RULE, which drops every
// rule, and FIN_RULE_ONE_BYTE, which lets a head move with F 2^31 - 1 bytes
// below it.
module top_93_proof
  import reasm_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 in_valid,
  input  logic [FLOW_W-1:0]    in_flow,
  input  logic [31:0]          in_seq,
  input  logic [KEEP_W-1:0]    in_keep,
  input  logic                 in_sop,
  input  logic                 in_syn,
  input  logic                 in_fin,
  input  logic                 in_policy,
  input  logic                 rd_grant
);

  logic [NOTICE_W-1:0]  notice_reads;
  logic                 rd_valid;
  logic [FLOW_W-1:0]    rd_flow;
  logic [31:0]          rd_seq;
  logic [COUNT_W-1:0]   rd_bytes;
  logic                 rd_fin;
  logic [READ_W-1:0]    rd_data;

  reasm_slice u_slice (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .in_valid           (in_valid),
    .in_flow            (in_flow),
    .in_seq             (in_seq),
    .in_data            ('0),
    .in_keep            (in_keep),
    .in_sop             (in_sop),
    .in_syn             (in_syn),
    .in_fin             (in_fin),
    .in_policy          (in_policy),
    .in_ready           (),
    .beat_through       (),
    .notice_reads       (notice_reads),
    .rd_grant           (rd_grant),
    .rd_valid           (rd_valid),
    .rd_flow            (rd_flow),
    .rd_seq             (rd_seq),
    .rd_bytes           (rd_bytes),
    .rd_fin             (rd_fin),
    .rd_data            (rd_data),
    .ev_accepted        (),
    .ev_duplicate       (),
    .ev_beyond          (),
    .ev_overwritten     (),
    .ev_notice          (),
    .ev_opened          (),
    .ev_closed          (),
    .ev_rejected_syn    (),
    .ev_rejected_closed (),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           ()
  );

  // mutated release beside the original
  logic [9:0]               shadow_head_advance;
  logic [RING_ROWS:0][9:0]  shadow_head_advance_at;
  logic [RING_ROWS:0]       shadow_head_first;
  logic                     shadow_head_moves;
  logic [7:0]               shadow_p3_below_head;
  logic [31:0]              shadow_new_head;
  logic [9:0]               shadow_new_gap;
  logic                     shadow_new_fin_due;
  logic                     shadow_new_fin_below;
  logic [FLOW_W+3:0]        shadow_total_idle;
  logic [FLOW_W+3:0]        shadow_total_read;
  logic [COUNT_W-1:0]       shadow_ev_accepted;
  logic [COUNT_W-1:0]       shadow_ev_duplicate;
  logic [COUNT_W-1:0]       shadow_ev_beyond;
  logic [COUNT_W-1:0]       shadow_ev_overwritten;
  logic                     shadow_ev_notice;

  slice_release_mutant u_shadow (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .p3_valid        (u_slice.p3_valid),
    .p3_flow         (u_slice.p3_flow),
    .row_a_write     (u_slice.row_a_write),
    .row_a           (u_slice.write_row_a[ROW_W-1:0]),
    .row_a_lead      (u_slice.row_a_lead),
    .row_b_write     (u_slice.row_b_write),
    .row_b           (u_slice.write_row_b[ROW_W-1:0]),
    .row_b_lead      (u_slice.row_b_lead),
    .p4_valid        (u_slice.p4_valid),
    .chained         (u_slice.chained),
    .p3_head_near    (u_slice.p3_head_near),
    .p4_below_lanes  (u_slice.p4_below_lanes),
    .p4_kept         (u_slice.p4_kept),
    .p4_beyond       (u_slice.p4_beyond),
    .p4_over         (u_slice.p4_over),
    .p4_wrapped      (u_slice.p4_wrapped),
    .ctx_head        (u_slice.ctx_head),
    .ctx_gap         (u_slice.ctx_gap),
    .ctx_tail        (u_slice.ctx_tail),
    .ctx_fin_known   (u_slice.ctx_fin_known),
    .ctx_fin_seq     (u_slice.ctx_fin_seq),
    .ctx_current     (u_slice.ctx_current),
    .ctx_lead        (u_slice.ctx_lead),
    .ctx_open        (u_slice.ctx_open),
    .ctx_fin_due     (u_slice.ctx_fin_due),
    .ctx_fin_below   (u_slice.ctx_fin_below),
    .ctx_read_gap    (u_slice.ctx_read_gap),
    .ctx_read_fin    (u_slice.ctx_read_fin),
    .read_touch      (u_slice.read_touch),
    .picked_p3       (u_slice.picked_p3),
    .picked_p4       (u_slice.picked_p4),
    .head_advance    (shadow_head_advance),
    .head_advance_at (shadow_head_advance_at),
    .head_first      (shadow_head_first),
    .head_moves      (shadow_head_moves),
    .p3_below_head   (shadow_p3_below_head),
    .new_head        (shadow_new_head),
    .new_gap         (shadow_new_gap),
    .new_fin_due     (shadow_new_fin_due),
    .new_fin_below   (shadow_new_fin_below),
    .reads_total     (u_slice.reads_total),
    .total_idle      (shadow_total_idle),
    .total_read      (shadow_total_read),
    .ev_accepted     (shadow_ev_accepted),
    .ev_duplicate    (shadow_ev_duplicate),
    .ev_beyond       (shadow_ev_beyond),
    .ev_overwritten  (shadow_ev_overwritten),
    .ev_notice       (shadow_ev_notice)
  );

  // registers of the two releases, all but snap_open
  logic [19:0] agree;

  always_comb begin
    agree[0] = u_shadow.snap_head == u_slice.u_release.snap_head;
    agree[1] = u_shadow.snap_tail_row == u_slice.u_release.snap_tail_row;
    agree[2] = u_shadow.snap_current == u_slice.u_release.snap_current;
    agree[3] = u_shadow.snap_lead == u_slice.u_release.snap_lead;
    agree[4] = u_shadow.snap_fin_known == u_slice.u_release.snap_fin_known;
    agree[5] = u_shadow.snap_fin_seq == u_slice.u_release.snap_fin_seq;
    agree[6] = u_shadow.snap_fin_due == u_slice.u_release.snap_fin_due;
    agree[7] = u_shadow.snap_fin_below == u_slice.u_release.snap_fin_below;
    agree[8] = u_shadow.snap_gap == u_slice.u_release.snap_gap;
    agree[9] = u_shadow.accepted_groups == u_slice.u_release.accepted_groups;
    agree[10] = u_shadow.duplicate_groups == u_slice.u_release.duplicate_groups;
    agree[11] = u_shadow.beyond_groups == u_slice.u_release.beyond_groups;
    agree[12] = u_shadow.overwritten_groups == u_slice.u_release.overwritten_groups;
    agree[13] = u_shadow.wrapped == u_slice.u_release.wrapped;
    agree[14] = u_shadow.ev_notice == u_slice.u_release.ev_notice;
    agree[15] = u_shadow.ev_accepted == u_slice.u_release.ev_accepted;
    agree[16] = u_shadow.ev_duplicate == u_slice.u_release.ev_duplicate;
    agree[17] = u_shadow.ev_beyond == u_slice.u_release.ev_beyond;
    agree[18] = u_shadow.ev_overwritten == u_slice.u_release.ev_overwritten;
    agree[19] = u_shadow.snap_open == 1'b1;
  end

  logic first;

  proof_start #(
    .WIDTH ($bits(agree))
  ) u_start (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .agree (agree),
    .first (first)
  );

  // The rules. A beat without sop continues the segment of the beat before
  // it, which came after the last reset and did not carry fin (the last beat
  // of a segment), with its flow, 64 bytes on and without syn. A grant needs
  // a read on the notice that the grant before has not taken.
  logic                 segment_open;
  logic [FLOW_W-1:0]    segment_flow;
  logic [31:0]          segment_seq;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      segment_open <= 1'b0;
    end else if (in_valid) begin
      segment_open <= !in_fin;
    end
    if (in_valid) begin
      segment_flow <= in_flow;
      segment_seq <= in_seq;
    end
  end

  logic                 grant_last;
  logic [NOTICE_W-1:0]  notice_last;
  logic                 reset_last;

  always_ff @(posedge core_clk) begin
    grant_last <= rd_grant;
    notice_last <= notice_reads;
    reset_last <= !core_rst_n;
  end

`ifndef WITHOUT_RULE
  always_comb begin
    if (in_valid && !in_sop) begin
      assume (segment_open && (in_flow == segment_flow) && (in_seq == segment_seq + 32'd64) && !in_syn);
    end
    if (!first && rd_grant) begin
      assume (!reset_last);
      assume ((notice_last[NOTICE_W-1:1] != '0) || (notice_last[0] && !grant_last));
    end
  end
`endif

  // The slice's facts, which the free macros and the free power-up state of
  // the contexts would break. P4 moves a head H only over the byte at H, which
  // the beat in P4 brought in, and P1 accepts that byte only when F is unknown
  // or (H - F) mod 2^32 >= 2^31 (Interface of reasm_engine, Window, duplicates
  // and drops). A flow closes only at a read that finds fin due (H = F) or fin
  // below (H - F between 1 and 2^31 - 1), both set by P4 from the head and F.
  // Until the next opening F stays, so the head stays too, and every later P4
  // pass finds the same fin state again. The read-out picks only open flows,
  // and the read that closes a flow leaves it out of the next pick, so a
  // closed flow is never picked. Without these facts the proof fails at cycle
  // 8, where free bitmap rows let a closed flow's head move with F 2^31 - 27
  // bytes below it.
  logic [31:0] head_past_fin;
  logic        closed_in_p4;

  assign head_past_fin = u_slice.u_release.snap_head - u_slice.u_release.snap_fin_seq;
  assign closed_in_p4 = u_slice.p4_valid && !u_slice.u_release.snap_open;

`ifndef WITHOUT_RULE
  always_comb begin
`ifdef FIN_RULE_ONE_BYTE
    if (u_slice.p4_valid && u_slice.u_release.snap_fin_known && u_slice.head_moves) begin
      assume (head_past_fin >= 32'h7fff_ffff);
    end
`else
    if (u_slice.p4_valid && u_slice.u_release.snap_fin_known && u_slice.head_moves) begin
      assume (head_past_fin[31]);
    end
`endif
    if (closed_in_p4) begin
      assume (u_slice.u_release.snap_fin_known && !head_past_fin[31]);
      assume (u_slice.u_release.snap_fin_due == (head_past_fin == '0));
      assume (u_slice.u_release.snap_fin_below == ((head_past_fin != '0) && !head_past_fin[31]));
      assume (!u_slice.picked_p4);
    end
  end
`endif

  // ports
  always_comb begin
    if (!first) begin
      assert (shadow_head_advance == u_slice.head_advance);
      assert (shadow_head_advance_at == u_slice.head_advance_at);
      assert (shadow_head_first == u_slice.head_first);
      assert (shadow_head_moves == u_slice.head_moves);
      assert (shadow_p3_below_head == u_slice.p3_below_head);
      assert (shadow_new_head == u_slice.new_head);
      assert (shadow_new_gap == u_slice.new_gap);
      assert (shadow_new_fin_due == u_slice.new_fin_due);
      assert (shadow_new_fin_below == u_slice.new_fin_below);
      assert (shadow_total_idle == u_slice.total_idle);
      assert (shadow_total_read == u_slice.total_read);
      assert (shadow_ev_accepted == u_slice.ev_accepted);
      assert (shadow_ev_duplicate == u_slice.ev_duplicate);
      assert (shadow_ev_beyond == u_slice.ev_beyond);
      assert (shadow_ev_overwritten == u_slice.ev_overwritten);
      assert (shadow_ev_notice == u_slice.ev_notice);
      assert (agree == '1);
    end
  end

endmodule
