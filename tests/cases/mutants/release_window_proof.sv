// The window check of P4 on the release alone, from every state
module release_window_proof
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

  slice_release u_release (
    .*,
    .head_advance    (),
    .head_advance_at (),
    .head_first      (),
    .head_moves      (),
    .p3_below_head   (),
    .new_head        (),
    .new_gap         (),
    .new_fin_due     (),
    .new_fin_below   (),
    .total_idle      (),
    .total_read      (),
    .ev_accepted     (),
    .ev_duplicate    (),
    .ev_beyond       (),
    .ev_overwritten  (),
    .ev_notice       ()
  );

  release_window #(
    .PROVE (1'b1)
  ) u_window (
    .p4_valid      (p4_valid),
    .chained       (chained),
    .snap_head     (u_release.snap_head),
    .snap_tail_row (u_release.snap_tail_row),
    .snap_current  (u_release.snap_current),
    .limit         (u_release.limit),
    .head_advance  (u_release.head_advance),
    .new_head      (u_release.new_head),
    .next_tail_row (ctx_tail[p3_flow][9:6]),
    .moved_current (u_release.moved_current)
  );

endmodule
