// Fin state after a whole lap of full rows (candidate 8), on the release
// alone: the mutated release and the original agree in every output and
// register from every reachable state. The mutant only changes the fin state
// when the fin offset F already lies below the snapshot's head, in the band
// near 2^31 past its row start. The rule assumed is that P4 moves a head only
// over bytes that P1 accepted, and P1 accepts the byte at the head H only when
// (H - F) mod 2^32 >= 2^31. In the slice, chained implies a beat in P4. The
// bad inputs are no rule (WITHOUT_RULE) and a rule one byte short, which lets
// F lie 2^31 - 1 bytes below a moving head (RULE_ONE_BYTE).
module release_fin_lap_proof
  import reasm_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          p3_valid,
  input  logic [FLOW_W-1:0]                             p3_flow,
  input  logic                                          row_a_write,
  input  logic [ROW_W-1:0]                              row_a,
  input  logic [COUNT_W-1:0]                            row_a_lead,
  input  logic                                          row_b_write,
  input  logic [ROW_W-1:0]                              row_b,
  input  logic [COUNT_W-1:0]                            row_b_lead,
  input  logic                                          p4_valid,
  input  logic                                          chained,
  input  logic signed [11:0]                            p3_head_near,
  input  logic [KEEP_W-1:0]                             p4_below_lanes,
  input  logic [KEEP_W-1:0]                             p4_kept,
  input  logic [KEEP_W-1:0]                             p4_beyond,
  input  logic [KEEP_W-1:0]                             p4_over,
  input  logic [COUNT_W-1:0]                            p4_wrapped,
  input  logic [FLOWS-1:0][31:0]                        ctx_head,
  input  logic [FLOWS-1:0][9:0]                         ctx_gap,
  input  logic [FLOWS-1:0][9:0]                         ctx_tail,
  input  logic [FLOWS-1:0]                              ctx_fin_known,
  input  logic [FLOWS-1:0][31:0]                        ctx_fin_seq,
  input  logic [FLOWS-1:0][RING_ROWS-1:0]               ctx_current,
  input  logic [FLOWS-1:0][RING_ROWS-1:0][COUNT_W-1:0]  ctx_lead,
  input  logic [FLOWS-1:0]                              ctx_open,
  input  logic [FLOWS-1:0]                              ctx_fin_due,
  input  logic [FLOWS-1:0]                              ctx_fin_below,
  input  logic [FLOWS-1:0][9:0]                         ctx_read_gap,
  input  logic [FLOWS-1:0]                              ctx_read_fin,
  input  logic                                          read_touch,
  input  logic                                          picked_p3,
  input  logic                                          picked_p4,
  input  logic [FLOW_W+3:0]                             reads_total
);

  // both releases
  logic [9:0]               head_advance [2];
  logic [RING_ROWS:0][9:0]  head_advance_at [2];
  logic [RING_ROWS:0]       head_first [2];
  logic                     head_moves [2];
  logic [7:0]               p3_below_head [2];
  logic [31:0]              new_head [2];
  logic [9:0]               new_gap [2];
  logic                     new_fin_due [2];
  logic                     new_fin_below [2];
  logic [FLOW_W+3:0]        total_idle [2];
  logic [FLOW_W+3:0]        total_read [2];
  logic [COUNT_W-1:0]       ev_accepted [2];
  logic [COUNT_W-1:0]       ev_duplicate [2];
  logic [COUNT_W-1:0]       ev_beyond [2];
  logic [COUNT_W-1:0]       ev_overwritten [2];
  logic                     ev_notice [2];

  slice_release u_release (
    .*,
    .head_advance    (head_advance[0]),
    .head_advance_at (head_advance_at[0]),
    .head_first      (head_first[0]),
    .head_moves      (head_moves[0]),
    .p3_below_head   (p3_below_head[0]),
    .new_head        (new_head[0]),
    .new_gap         (new_gap[0]),
    .new_fin_due     (new_fin_due[0]),
    .new_fin_below   (new_fin_below[0]),
    .total_idle      (total_idle[0]),
    .total_read      (total_read[0]),
    .ev_accepted     (ev_accepted[0]),
    .ev_duplicate    (ev_duplicate[0]),
    .ev_beyond       (ev_beyond[0]),
    .ev_overwritten  (ev_overwritten[0]),
    .ev_notice       (ev_notice[0])
  );

  slice_release_mutant u_mutant (
    .*,
    .head_advance    (head_advance[1]),
    .head_advance_at (head_advance_at[1]),
    .head_first      (head_first[1]),
    .head_moves      (head_moves[1]),
    .p3_below_head   (p3_below_head[1]),
    .new_head        (new_head[1]),
    .new_gap         (new_gap[1]),
    .new_fin_due     (new_fin_due[1]),
    .new_fin_below   (new_fin_below[1]),
    .total_idle      (total_idle[1]),
    .total_read      (total_read[1]),
    .ev_accepted     (ev_accepted[1]),
    .ev_duplicate    (ev_duplicate[1]),
    .ev_beyond       (ev_beyond[1]),
    .ev_overwritten  (ev_overwritten[1]),
    .ev_notice       (ev_notice[1])
  );

  // registers of the two releases
  logic [15:0] agree;

  always_comb begin
    agree[0] = u_mutant.snap_head == u_release.snap_head;
    agree[1] = u_mutant.snap_tail_row == u_release.snap_tail_row;
    agree[2] = u_mutant.snap_current == u_release.snap_current;
    agree[3] = u_mutant.snap_lead == u_release.snap_lead;
    agree[4] = u_mutant.snap_fin_known == u_release.snap_fin_known;
    agree[5] = u_mutant.snap_fin_seq == u_release.snap_fin_seq;
    agree[6] = u_mutant.snap_fin_due == u_release.snap_fin_due;
    agree[7] = u_mutant.snap_fin_below == u_release.snap_fin_below;
    agree[8] = u_mutant.snap_gap == u_release.snap_gap;
    agree[9] = u_mutant.snap_open == u_release.snap_open;
    agree[10] = u_mutant.accepted_groups == u_release.accepted_groups;
    agree[11] = u_mutant.duplicate_groups == u_release.duplicate_groups;
    agree[12] = u_mutant.beyond_groups == u_release.beyond_groups;
    agree[13] = u_mutant.overwritten_groups == u_release.overwritten_groups;
    agree[14] = u_mutant.wrapped == u_release.wrapped;
    agree[15] = u_mutant.ev_notice == u_release.ev_notice;
  end

  logic first;

  proof_start #(
    .WIDTH ($bits(agree))
  ) u_start (
    .clk   (clk),
    .rst_n (rst_n),
    .agree (agree),
    .first (first)
  );

  // the slice's wiring, and the rule
  logic [31:0] head_past_fin;

  assign head_past_fin = u_release.snap_head - u_release.snap_fin_seq;

  always_comb begin
    assume (!chained || p4_valid);
`ifdef RULE_ONE_BYTE
    if (p4_valid && u_release.snap_fin_known && head_moves[0]) begin
      assume (head_past_fin >= 32'h7fff_ffff);
    end
`elsif WITHOUT_RULE
`else
    if (p4_valid && u_release.snap_fin_known && head_moves[0]) begin
      assume (head_past_fin[31]);
    end
`endif
  end

  // new_fin_below is written only with a beat in P4
  always_comb begin
    if (!first) begin
      assert (head_advance[1] == head_advance[0]);
      assert (head_advance_at[1] == head_advance_at[0]);
      assert (head_first[1] == head_first[0]);
      assert (head_moves[1] == head_moves[0]);
      assert (p3_below_head[1] == p3_below_head[0]);
      assert (new_head[1] == new_head[0]);
      assert (new_gap[1] == new_gap[0]);
      assert (new_fin_due[1] == new_fin_due[0]);
      assert (!p4_valid || (new_fin_below[1] == new_fin_below[0]));
      assert (total_idle[1] == total_idle[0]);
      assert (total_read[1] == total_read[0]);
      assert (ev_accepted[1] == ev_accepted[0]);
      assert (ev_duplicate[1] == ev_duplicate[0]);
      assert (ev_beyond[1] == ev_beyond[0]);
      assert (ev_overwritten[1] == ev_overwritten[0]);
      assert (ev_notice[1] == ev_notice[0]);
      assert (agree == '1);
    end
  end

endmodule
