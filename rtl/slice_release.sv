// P4 of the merge pipeline: the second tree level. From the head's row we
// look for the first row that is not full; rows at or beyond floor64(tail) +
// 512 count as not full, since they still hold unread bytes of the last lap.
// The head moves to that row's leading run, and the beat's byte counts leave
// as events.
module slice_release
  import reasm_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  // row summaries written by P3, taken into the P4 snapshot
  input  logic                                          p3_valid,
  input  logic [FLOW_W-1:0]                             p3_flow,
  input  logic                                          row_a_write,
  input  logic [ROW_W-1:0]                              row_a,
  input  logic [COUNT_W-1:0]                            row_a_lead,
  input  logic                                          row_b_write,
  input  logic [ROW_W-1:0]                              row_b,
  input  logic [COUNT_W-1:0]                            row_b_lead,

  // P4 register
  input  logic                                          p4_valid,
  input  logic [FLOW_W-1:0]                             p4_flow,
  input  logic [KEEP_W-1:0]                             p4_below_lanes,
  input  logic [KEEP_W-1:0]                             p4_kept,
  input  logic [KEEP_W-1:0]                             p4_beyond,
  input  logic [KEEP_W-1:0]                             p4_over,

  // flow context
  input  logic [FLOWS-1:0][31:0]                        ctx_head,
  input  logic [FLOWS-1:0][9:0]                         ctx_gap,
  input  logic [FLOWS-1:0][9:0]                         ctx_tail,
  input  logic [FLOWS-1:0]                              ctx_fin_known,
  input  logic [FLOWS-1:0][31:0]                        ctx_fin_seq,
  input  logic [FLOWS-1:0][RING_ROWS-1:0]               ctx_current,
  input  logic [FLOWS-1:0][RING_ROWS-1:0][COUNT_W-1:0]  ctx_lead,

  // read of this cycle
  input  logic                                          read_touch,
  input  logic [FLOW_W-1:0]                             read_flow,
  input  logic [COUNT_W-1:0]                            read_bytes,

  // head update
  output logic                                          head_moves,
  output logic [LANE_W-1:0]                             head_lane,
  output logic [9:0]                                    head_reach,
  output logic [31:0]                                   new_head,
  output logic [9:0]                                    new_gap,
  output logic                                          new_fin_due,
  output logic                                          new_fin_below,

  // events
  output logic [COUNT_W-1:0]                            ev_accepted,
  output logic [COUNT_W-1:0]                            ev_duplicate,
  output logic [COUNT_W-1:0]                            ev_beyond,
  output logic [COUNT_W-1:0]                            ev_overwritten,
  output logic                                          ev_notice
);

  // lanes set in each group of eight
  function automatic logic [7:0][3:0] group_ones(input logic [KEEP_W-1:0] mask);
    logic [7:0][3:0] count;
    for (int g = 0; g < 8; g++) begin
      count[g] = (4'(mask[8*g]) + 4'(mask[8*g + 1])) + (4'(mask[8*g + 2]) + 4'(mask[8*g + 3]))
               + (4'(mask[8*g + 4]) + 4'(mask[8*g + 5])) + (4'(mask[8*g + 6]) + 4'(mask[8*g + 7]));
    end
    return count;
  endfunction

  function automatic logic [COUNT_W-1:0] total(input logic [7:0][3:0] count);
    return (7'(count[0]) + 7'(count[1])) + (7'(count[2]) + 7'(count[3]))
         + (7'(count[4]) + 7'(count[5])) + (7'(count[6]) + 7'(count[7]));
  endfunction

  // Snapshot of the flow's head and summaries as P4 will find them, taken
  // at the end of P3 with that beat's own row updates and the head that P4
  // writes in the same cycle. A read in that cycle is left out: the tail it
  // moves only widens the window, and the row it clears lies behind the head.
  logic [31:0]                       snap_head;
  logic [3:0]                        snap_tail_row;
  logic [RING_ROWS-1:0]              snap_current;
  logic [RING_ROWS-1:0][COUNT_W-1:0] snap_lead;
  logic                              chained;

  assign chained = p4_valid && (p4_flow == p3_flow);

  always_ff @(posedge clk) begin
    snap_head <= chained ? new_head : ctx_head[p3_flow];
    snap_tail_row <= ctx_tail[p3_flow][9:6];
    for (int r = 0; r < RING_ROWS; r++) begin
      if (p3_valid && row_a_write && (row_a == ROW_W'(r))) begin
        snap_current[r] <= 1'b1;
        snap_lead[r] <= row_a_lead;
      end else if (p3_valid && row_b_write && (row_b == ROW_W'(r))) begin
        snap_current[r] <= 1'b1;
        snap_lead[r] <= row_b_lead;
      end else begin
        snap_current[r] <= ctx_current[p3_flow][r];
        snap_lead[r] <= ctx_lead[p3_flow][r];
      end
    end
  end

  logic [ROW_W-1:0]  head_row;

  assign head_row = snap_head[8:6];
  assign head_lane = snap_head[5:0];

  // rows from the head's row to the window end, which is the tail's row
  // one lap on (the tail is at most 512 bytes behind the head)
  logic [3:0] limit;

  assign limit = 4'd8 - (snap_head[9:6] - snap_tail_row);

  // first row that is not full, counting rows from the head's row
  logic [RING_ROWS-1:0]             full;
  logic [RING_ROWS:0][LANE_W-1:0]   lead_ahead;
  logic [3:0]                       first;
  logic [LANE_W-1:0]                first_lead;
  logic [9:0]           reach;
  logic                 moves;
  logic [3:0]           row_sum;
  logic [22:0]          head_high;

  always_comb begin
    for (int k = 0; k < RING_ROWS; k++) begin
      full[k] = (4'(k) < limit) && snap_current[head_row + ROW_W'(k)] && snap_lead[head_row + ROW_W'(k)][6];
      lead_ahead[k] = ((4'(k) < limit) && snap_current[head_row + ROW_W'(k)]) ? snap_lead[head_row + ROW_W'(k)][5:0] : '0;
    end
    lead_ahead[RING_ROWS] = '0;
    first = 4'd8;
    for (int k = RING_ROWS - 1; k >= 0; k--) begin
      if (!full[k]) begin
        first = 4'(k);
      end
    end
  end

  // The first row that is not full has a leading run of 63 at most, so the
  // new head is the row's start plus the run, with a carry into bit 9 only.
  assign first_lead = lead_ahead[first];
  assign reach = {first, first_lead};
  assign moves = (reach > 10'(head_lane));
  assign row_sum = 4'(head_row) + first;
  assign head_high = row_sum[3] ? (snap_head[31:9] + 23'd1) : snap_head[31:9];
  assign new_head = moves ? {head_high, row_sum[2:0], first_lead} : snap_head;
  assign head_moves = moves;
  assign head_reach = reach;

  // gap, with the read of this cycle; the head lane comes off ahead of the reach
  logic [9:0] gap_read;
  logic [9:0] gap_row_start;

  assign gap_read = ctx_gap[p4_flow] - ((read_touch && (read_flow == p4_flow)) ? 10'(read_bytes) : 10'd0);
  assign gap_row_start = gap_read - 10'(head_lane);
  assign new_gap = moves ? (gap_row_start + reach) : gap_read;

  // Fin state against the new head, measured from the head's row start. The
  // fin's lane is compared with the leading run of every row ahead of time,
  // so that the row found only picks a result.
  logic [31:0]          fin_ahead;
  logic                 fin_near;
  logic [RING_ROWS:0]   lane_below;
  logic [RING_ROWS:0]   lane_at;
  logic                 below_reach;
  logic                 at_reach;

  assign fin_ahead = ctx_fin_seq[p4_flow] - {snap_head[31:6], 6'd0};
  assign fin_near = (fin_ahead[31:10] == '0);

  always_comb begin
    for (int k = 0; k <= RING_ROWS; k++) begin
      lane_below[k] = (fin_ahead[5:0] < lead_ahead[k]);
      lane_at[k] = (fin_ahead[5:0] == lead_ahead[k]);
    end
  end

  assign below_reach = (fin_ahead[9:6] < first) || ((fin_ahead[9:6] == first) && lane_below[first]);
  assign at_reach = (fin_ahead[9:6] == first) && lane_at[first];
  assign new_fin_due = ctx_fin_known[p4_flow] && fin_near && (moves ? at_reach : (fin_ahead[9:0] == 10'(head_lane)));
  assign new_fin_below = ctx_fin_known[p4_flow]
                      && (fin_ahead[31] || (fin_near && (below_reach || (fin_ahead[9:0] < 10'(head_lane)))));

  // byte counts of the beat
  // The byte counts take one more cycle: the groups of eight are counted
  // in P4 and added up after it.
  logic [7:0][3:0] accepted_groups;
  logic [7:0][3:0] duplicate_groups;
  logic [7:0][3:0] beyond_groups;
  logic [7:0][3:0] overwritten_groups;

  always_ff @(posedge clk) begin
    if (!rst_n || !p4_valid) begin
      accepted_groups <= '0;
      duplicate_groups <= '0;
      beyond_groups <= '0;
      overwritten_groups <= '0;
      ev_notice <= 1'b0;
    end else begin
      accepted_groups <= group_ones(p4_kept & ~p4_below_lanes & ~p4_beyond);
      duplicate_groups <= group_ones(p4_kept & p4_below_lanes);
      beyond_groups <= group_ones(p4_beyond & ~p4_below_lanes);
      overwritten_groups <= group_ones(p4_over & ~p4_below_lanes);
      ev_notice <= moves;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_accepted <= '0;
      ev_duplicate <= '0;
      ev_beyond <= '0;
      ev_overwritten <= '0;
    end else begin
      ev_accepted <= total(accepted_groups);
      ev_duplicate <= total(duplicate_groups);
      ev_beyond <= total(beyond_groups);
      ev_overwritten <= total(overwritten_groups);
    end
  end

endmodule
