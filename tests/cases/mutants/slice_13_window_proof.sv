// Slice mutant 13, slice side: the mutated read-out, fed from the original
// slice, agrees with the slice's own read-out in every output, and in rd_seq
// whenever rd_valid is high and the read takes bytes. Without the rule rd_seq
// is compared in every cycle. Reads without bytes are left out, because they
// need the bitmap, and the macros' read data are free here.
module slice_13_window_proof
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

  // mutated read-out beside the original
  logic [FLOW_W+3:0]        shadow_reads_total;
  logic                     shadow_read_touch;
  logic [FLOWS-1:0]         shadow_read_pick;
  logic                     shadow_picked_p3;
  logic                     shadow_picked_p4;
  logic                     shadow_payload_read;
  logic [FLOW_W+ROW_W-1:0]  shadow_payload_row_a;
  logic [FLOW_W+ROW_W-1:0]  shadow_payload_row_b;
  logic [NOTICE_W-1:0]      shadow_notice_reads;
  logic                     shadow_rd_valid;
  logic [FLOW_W-1:0]        shadow_rd_flow;
  logic [31:0]              shadow_rd_seq;
  logic [COUNT_W-1:0]       shadow_rd_bytes;
  logic                     shadow_rd_fin;
  logic [READ_W-1:0]        shadow_rd_data;
  logic                     shadow_ev_closed;

  slice_readout_mutant u_shadow (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .reads_total    (shadow_reads_total),
    .total_idle     (u_slice.total_idle),
    .total_read     (u_slice.total_read),
    .ctx_open       (u_slice.ctx_open),
    .ctx_head       (u_slice.ctx_head),
    .ctx_gap        (u_slice.ctx_gap),
    .ctx_tail       (u_slice.ctx_tail),
    .ctx_fin_due    (u_slice.ctx_fin_due),
    .ctx_fin_below  (u_slice.ctx_fin_below),
    .ctx_read_bytes (u_slice.ctx_read_bytes),
    .ctx_read_fin   (u_slice.ctx_read_fin),
    .read_touch     (shadow_read_touch),
    .read_pick      (shadow_read_pick),
    .picked_p3      (shadow_picked_p3),
    .picked_p4      (shadow_picked_p4),
    .p2_flow        (u_slice.p2_flow),
    .p3_flow        (u_slice.p3_flow),
    .payload_read   (shadow_payload_read),
    .payload_row_a  (shadow_payload_row_a),
    .payload_row_b  (shadow_payload_row_b),
    .payload_data_a (u_slice.payload_data_a),
    .payload_data_b (u_slice.payload_data_b),
    .notice_reads   (shadow_notice_reads),
    .rd_grant       (rd_grant),
    .rd_valid       (shadow_rd_valid),
    .rd_flow        (shadow_rd_flow),
    .rd_seq         (shadow_rd_seq),
    .rd_bytes       (shadow_rd_bytes),
    .rd_fin         (shadow_rd_fin),
    .rd_data        (shadow_rd_data),
    .ev_closed      (shadow_ev_closed)
  );

  // registers of the two read-outs, all but rd_seq
  logic [16:0] agree;

  always_comb begin
    agree[0] = u_shadow.pick_valid == u_slice.u_readout.pick_valid;
    agree[1] = u_shadow.pick == u_slice.u_readout.pick;
    agree[2] = u_shadow.last_pick == u_slice.u_readout.last_pick;
    agree[3] = u_shadow.picked_p3 == u_slice.u_readout.picked_p3;
    agree[4] = u_shadow.picked_p4 == u_slice.u_readout.picked_p4;
    agree[5] = u_shadow.total == u_slice.u_readout.total;
    agree[6] = u_shadow.notice_reads == u_slice.u_readout.notice_reads;
    agree[7] = u_shadow.read_valid == u_slice.u_readout.read_valid;
    agree[8] = u_shadow.read_pick_1 == u_slice.u_readout.read_pick_1;
    agree[9] = u_shadow.read_bytes_1 == u_slice.u_readout.read_bytes_1;
    agree[10] = u_shadow.read_fin_1 == u_slice.u_readout.read_fin_1;
    agree[11] = u_shadow.read_word_1 == u_slice.u_readout.read_word_1;
    agree[12] = u_shadow.rd_valid == u_slice.u_readout.rd_valid;
    agree[13] = u_shadow.rd_bytes == u_slice.u_readout.rd_bytes;
    agree[14] = u_shadow.rd_fin == u_slice.u_readout.rd_fin;
    agree[15] = u_shadow.rd_flow == u_slice.u_readout.rd_flow;
    agree[16] = u_shadow.rd_data == u_slice.u_readout.rd_data;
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

  // rd_seq has no reset, and the pick that it is worked out from is reset
  // at the first edge, so rd_seq agrees from the fourth cycle on
  logic [1:0] age;

  initial age = '0;

  always_ff @(posedge core_clk) begin
    if (age != 2'd3) begin
      age <= age + 1'b1;
    end
  end

  // ports
  always_comb begin
    if (!first) begin
      assert (shadow_reads_total == u_slice.reads_total);
      assert (shadow_read_touch == u_slice.read_touch);
      assert (shadow_read_pick == u_slice.read_pick);
      assert (shadow_picked_p3 == u_slice.picked_p3);
      assert (shadow_picked_p4 == u_slice.picked_p4);
      assert (shadow_payload_read == u_slice.payload_read);
      assert (shadow_payload_row_a == u_slice.payload_row_a);
      assert (shadow_payload_row_b == u_slice.payload_row_b);
      assert (shadow_notice_reads == notice_reads);
      assert (shadow_rd_valid == rd_valid);
      assert (shadow_rd_flow == rd_flow);
      assert (shadow_rd_bytes == rd_bytes);
      assert (shadow_rd_fin == rd_fin);
      assert (shadow_rd_data == rd_data);
      assert (shadow_ev_closed == u_slice.ev_closed);
`ifndef WITHOUT_RULE
      assert (!rd_valid || (rd_bytes == '0) || (shadow_rd_seq == rd_seq));
`else
      assert ((age != 2'd3) || (shadow_rd_seq == rd_seq));
`endif
      assert (agree == '1);
    end
  end

  // P4's window check, proved on the release alone
  release_window #(
    .PROVE (1'b0)
  ) u_window (
    .p4_valid      (u_slice.p4_valid),
    .chained       (u_slice.chained),
    .snap_head     (u_slice.u_release.snap_head),
    .snap_tail_row (u_slice.u_release.snap_tail_row),
    .snap_current  (u_slice.u_release.snap_current),
    .limit         (u_slice.u_release.limit),
    .head_advance  (u_slice.head_advance),
    .new_head      (u_slice.new_head),
    .next_tail_row (u_slice.ctx_tail[u_slice.p3_flow][9:6]),
    .moved_current (u_slice.u_release.moved_current)
  );

  // Strengthening for the induction, on the original slice
  logic [FLOW_W-1:0]  p4_flow;
  logic [9:0]         snap_base;
  logic [9:0]         snap_reach;
  logic [9:0]         tail_reach;

  assign p4_flow = u_slice.u_merge.p4_flow;
  assign snap_base = {u_slice.u_release.snap_tail_row, 6'd0};
  assign snap_reach = u_slice.u_release.snap_head[9:0] - snap_base;
  assign tail_reach = u_slice.ctx_tail[p4_flow] - snap_base;

  always_comb begin
    if (!first) begin
      // stage flows
      assert (u_slice.p4_flow_onehot == (FLOWS'(1) << p4_flow));
      assert (u_slice.u_merge.p4_after_p3 == (p4_flow == u_slice.p3_flow));

      // pick
      assert (u_slice.u_readout.pick_valid == (u_slice.u_readout.pick != '0));
      assert ((u_slice.u_readout.pick & (u_slice.u_readout.pick - 1'b1)) == '0);
      assert (!u_slice.u_readout.read_valid
              || ((u_slice.u_readout.read_pick_1 & (u_slice.u_readout.read_pick_1 - 1'b1)) == '0));
      assert (u_slice.picked_p3 == u_slice.u_readout.pick[u_slice.p3_flow]);
      assert (u_slice.picked_p4 == u_slice.u_readout.pick[p4_flow]);
      assert ((u_slice.u_readout.pick & ~u_slice.ctx_open) == '0);

      // P1 sees the flow open as the context will be at the next edge
      assert (!u_slice.p1_valid || (u_slice.u_admit.open_now == u_slice.ctx_next_open[u_slice.p1_flow]));

      // an opening finds its flow closed and no beat of it in P3 or P4
      assert (!(u_slice.open_write && u_slice.ctx_open[u_slice.open_flow]));
      assert (!(u_slice.open_write && u_slice.p3_valid && (u_slice.p3_flow == u_slice.open_flow)));
      assert (!(u_slice.open_write && u_slice.p4_valid && (p4_flow == u_slice.open_flow)));

      // window of every open flow: the tail is the head less the gap, and the
      // head is at most floor64(tail) + 512
      for (int f = 0; f < FLOWS; f++) begin
        if (u_slice.ctx_open[f]) begin
          assert (u_slice.ctx_tail[f] == u_slice.ctx_head[f][9:0] - u_slice.ctx_gap[f]);
          assert ((11'(u_slice.ctx_gap[f]) + 11'(u_slice.ctx_tail[f][5:0])) <= 11'd512);
        end
      end

      // P4 snapshot of an open flow
      if (u_slice.p4_valid && u_slice.ctx_open[p4_flow]) begin
        assert (u_slice.u_release.snap_head == u_slice.ctx_head[p4_flow]);
        assert (u_slice.u_release.snap_gap == u_slice.ctx_gap[p4_flow]);
        assert (snap_reach <= 10'd512);
        assert (tail_reach <= snap_reach);
        assert ((u_slice.u_release.snap_current >> u_slice.u_release.limit) == '0);
      end

      // a read that takes bytes leaves fewer than 512
      for (int f = 0; f < FLOWS; f++) begin
        if (u_slice.u_readout.read_valid && u_slice.u_readout.read_pick_1[f]
            && (u_slice.u_readout.read_bytes_1 != '0)) begin
          assert (u_slice.ctx_gap[f] < 10'd512);
        end
      end
    end
  end

endmodule
