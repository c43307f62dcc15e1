// P4 of the merge pipeline: the second tree level. From the head's row we
// look for the first row that is not full; rows at or beyond floor64(tail) +
// 512 count as not full, since they still hold unread bytes of the last lap.
// The head moves to that row's leading run, and the beat's byte counts leave
// as events. Every result that depends on the row found (the move, the fin
// state, the reads left and the head that the beat in P3 sees) is worked out
// for each candidate row first and only picked at the end.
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

  // P4 register; chained marks a P4 beat of the flow in P3
  input  logic                                          p4_valid,
  input  logic                                          chained,
  input  logic signed [11:0]                            p3_head_near,
  input  logic [KEEP_W-1:0]                             p4_below_lanes,
  input  logic [KEEP_W-1:0]                             p4_kept,
  input  logic [KEEP_W-1:0]                             p4_beyond,
  input  logic [KEEP_W-1:0]                             p4_over,
  input  logic [COUNT_W-1:0]                            p4_wrapped,

  // flow context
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

  // read of this cycle
  input  logic                                          read_touch,
  input  logic                                          picked_p3,
  input  logic                                          picked_p4,

  // head update
  output logic [9:0]                                    head_advance,
  output logic [RING_ROWS:0][9:0]                       head_advance_at,
  output logic [RING_ROWS:0]                            head_first,
  output logic                                          head_moves,
  output logic [7:0]                                    p3_below_head,
  output logic [31:0]                                   new_head,
  output logic [9:0]                                    new_gap,
  output logic                                          new_fin_due,
  output logic                                          new_fin_below,
  input  logic [FLOW_W+3:0]                             reads_total,
  output logic [FLOW_W+3:0]                             total_idle,
  output logic [FLOW_W+3:0]                             total_read,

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

  function automatic logic [3:0] reads_of(input logic [9:0] gap, input logic fin_due, input logic fin_below);
    if (fin_below) begin
      return 4'd1;
    end
    if (gap == '0) begin
      return 4'(fin_due);
    end
    return gap[9:6] + 4'(gap[5:0] != '0);
  endfunction

  // reads in the low part of a gap, lead - bound, which is 0, 1 or 2
  function automatic logic [1:0] reads_low(input logic [LANE_W-1:0] lead, input logic signed [7:0] bound);
    logic over_one;
    logic over_two;
    over_one = signed'(8'(lead)) > bound;
    over_two = signed'(8'(lead)) > (bound + 8'sd64);
    return 2'(over_one) + 2'(over_two);
  endfunction

  function automatic logic [7:0] clamp_head(input logic signed [11:0] near);
    if (near < 0) begin
      return 8'd0;
    end
    if (near > 12'sd128) begin
      return 8'd128;
    end
    return 8'(near);
  endfunction

  // Snapshot of the flow's context as P4 will find it, taken at the end of
  // P3 with that beat's own row updates and what P4 and the read-out write
  // in the same cycle, so that P4 needs no flow mux. For the head and the
  // summaries a read in that cycle is left out: the tail it moves only
  // widens the window, and the row it clears lies behind the head. A fin
  // offset that P1 sets in the same cycle is missed here, and the fin beat's
  // own pass through P4 brings the fin state up to date.
  logic [31:0]                       snap_head;
  logic [3:0]                        snap_tail_row;
  logic [RING_ROWS-1:0]              snap_current;
  logic [RING_ROWS-1:0][COUNT_W-1:0] snap_lead;
  logic                              snap_fin_known;
  logic [31:0]                       snap_fin_seq;
  logic                              snap_fin_due;
  logic                              snap_fin_below;
  logic                              snap_open;
  logic [9:0]                        snap_gap;
  logic                              read_p3;

  assign read_p3 = read_touch && picked_p3;

  logic [ROW_W-1:0]  head_row;
  logic [LANE_W-1:0] head_lane;

  assign head_row = snap_head[8:6];
  assign head_lane = snap_head[5:0];

  // rows from the head's row to the window end, which is the tail's row
  // one lap on (the tail is at most 512 bytes behind the head)
  logic [3:0] limit;

  assign limit = 4'd8 - (snap_head[9:6] - snap_tail_row);

  // Candidate k is the k-th row from the head's row; candidate 8 stands for
  // a whole lap of full rows. first marks the first row that is not full.
  // The snapshot keeps the row summaries in this order already, with rows
  // past the window end as not current, so that P4 starts without a rotate.
  logic [RING_ROWS-1:0]           full;
  logic [RING_ROWS:0][LANE_W-1:0] lead_ahead;
  logic [RING_ROWS:0]             first;

  always_comb begin
    for (int k = 0; k < RING_ROWS; k++) begin
      full[k] = snap_current[k] && snap_lead[k][6];
      lead_ahead[k] = snap_current[k] ? snap_lead[k][5:0] : '0;
    end
    lead_ahead[RING_ROWS] = '0;
    for (int k = 0; k <= RING_ROWS; k++) begin
      first[k] = ((k == RING_ROWS) || !full[k])
              && ((full | ~RING_ROWS'((1 << k) - 1)) == '1);
    end
  end

  // Summaries of the P3 flow in order from its head's row. Chained, that
  // head is the one P4 writes, so the rows are ordered from the P4 head's
  // row early and shifted by first at the end. The shift keeps the window
  // end that P4 has seen; no written row lies past it, because P1 admits no
  // byte beyond the tail of its own cycle plus 512.
  logic [RING_ROWS-1:0]              row_current;
  logic [RING_ROWS-1:0][COUNT_W-1:0] row_lead;
  logic [ROW_W-1:0]                  plain_row;
  logic [3:0]                        plain_limit;
  logic [RING_ROWS-1:0]              plain_current;
  logic [RING_ROWS-1:0][COUNT_W-1:0] plain_lead;
  logic [RING_ROWS-1:0]              from_current;
  logic [RING_ROWS-1:0][COUNT_W-1:0] from_lead;
  logic [RING_ROWS-1:0]              moved_current;
  logic [RING_ROWS-1:0][COUNT_W-1:0] moved_lead;

  assign plain_row = ctx_head[p3_flow][8:6];
  assign plain_limit = 4'd8 - (ctx_head[p3_flow][9:6] - ctx_tail[p3_flow][9:6]);

  always_comb begin
    for (int r = 0; r < RING_ROWS; r++) begin
      if (p3_valid && row_a_write && (row_a == ROW_W'(r))) begin
        row_current[r] = 1'b1;
        row_lead[r] = row_a_lead;
      end else if (p3_valid && row_b_write && (row_b == ROW_W'(r))) begin
        row_current[r] = 1'b1;
        row_lead[r] = row_b_lead;
      end else begin
        row_current[r] = ctx_current[p3_flow][r];
        row_lead[r] = ctx_lead[p3_flow][r];
      end
    end
    for (int j = 0; j < RING_ROWS; j++) begin
      plain_current[j] = (4'(j) < plain_limit) && row_current[plain_row + ROW_W'(j)];
      plain_lead[j] = row_lead[plain_row + ROW_W'(j)];
      from_current[j] = (4'(j) < limit) && row_current[head_row + ROW_W'(j)];
      from_lead[j] = row_lead[head_row + ROW_W'(j)];
    end
    for (int j = 0; j < RING_ROWS; j++) begin
      moved_current[j] = 1'b0;
      moved_lead[j] = '0;
      for (int k = 0; k + j < RING_ROWS; k++) begin
        moved_current[j] = moved_current[j] || (first[k] && from_current[k + j]);
        moved_lead[j] = moved_lead[j] | (from_lead[k + j] & {COUNT_W{first[k]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    snap_head <= chained ? new_head : ctx_head[p3_flow];
    snap_tail_row <= ctx_tail[p3_flow][9:6];
    snap_fin_known <= ctx_fin_known[p3_flow];
    snap_fin_seq <= ctx_fin_seq[p3_flow];
    snap_fin_due <= chained ? new_fin_due : ctx_fin_due[p3_flow];
    snap_fin_below <= chained ? new_fin_below : ctx_fin_below[p3_flow];
    snap_open <= ctx_open[p3_flow] && !(read_p3 && ctx_read_fin[p3_flow]);
    snap_gap <= chained ? new_gap : (read_p3 ? ctx_read_gap[p3_flow] : ctx_gap[p3_flow]);
    snap_current <= chained ? moved_current : plain_current;
    snap_lead <= chained ? moved_lead : plain_lead;
  end

  // The first row that is not full has a leading run of 63 at most, so the
  // new head is the row's start plus the run, with a carry into bit 9 only.
  logic [RING_ROWS:0][9:0] advance_at;
  logic [RING_ROWS:0][8:0] low_at;
  logic [RING_ROWS:0]      carry_at;
  logic [9:0]              advance;
  logic [8:0]              head_low;
  logic                    head_carry;
  logic                    moves;
  logic [22:0]             head_high;

  always_comb begin
    advance = '0;
    head_low = '0;
    head_carry = 1'b0;
    for (int k = 0; k <= RING_ROWS; k++) begin
      advance_at[k] = {4'(k), lead_ahead[k]} - 10'(head_lane);
      low_at[k] = {head_row + ROW_W'(k), lead_ahead[k]};
      carry_at[k] = ((4'(head_row) + 4'(k)) > 4'd7);
      advance = advance | (advance_at[k] & {10{first[k]}});
      head_low = head_low | (low_at[k] & {9{first[k]}});
      head_carry = head_carry || (carry_at[k] && first[k]);
    end
  end

  assign moves = !first[0] || (lead_ahead[0] > head_lane);
  assign head_high = head_carry ? (snap_head[31:9] + 23'd1) : snap_head[31:9];
  assign new_head = moves ? {head_high, head_low} : snap_head;
  assign head_advance = moves ? advance : '0;
  assign head_advance_at = advance_at;
  assign head_first = first;
  assign head_moves = moves;

  // head for the payload write of the beat in P3, in lanes of its two rows
  logic signed [11:0]      near_row;
  logic [RING_ROWS:0][7:0] below_at;
  logic [7:0]              below_moved;

  assign near_row = p3_head_near - signed'(12'(head_lane));

  always_comb begin
    below_moved = '0;
    for (int k = 0; k <= RING_ROWS; k++) begin
      below_at[k] = clamp_head(near_row + signed'(12'({4'(k), lead_ahead[k]})));
      below_moved = below_moved | (below_at[k] & {8{first[k]}});
    end
  end

  assign p3_below_head = (p4_valid && chained && moves) ? below_moved : clamp_head(p3_head_near);

  // gap, without and with a read of this flow in this cycle
  logic [COUNT_W-1:0] read_bytes;
  logic               read_close;
  logic [9:0]         gap_left;
  logic [9:0]         gap_kept;
  logic [9:0]         gap_read;

  assign read_bytes = (snap_gap > 10'd64) ? 7'd64 : snap_gap[6:0];
  assign read_close = snap_fin_below || (snap_fin_due && (snap_gap <= 10'd64));
  assign gap_left = snap_gap - 10'(read_bytes);
  assign gap_kept = snap_gap + head_advance;
  assign gap_read = gap_left + head_advance;
  assign new_gap = (read_touch && picked_p4) ? gap_read : gap_kept;

  // Fin state against the new head, measured from the head's row start. The
  // new head lies less than 1,024 bytes past that start, so bit 31 of the
  // distance decides alone except in two bands. Near the row start (fin_near)
  // F is below when it lies under the new head, and near 2^31 past it
  // (fin_turn) F is below when it lies more than 2^31 past the new head. The
  // fin's lane is compared with the leading run of every row ahead of time,
  // so that the row found only picks a result.
  logic [31:0]          fin_ahead;
  logic                 fin_near;
  logic                 fin_turn;
  logic                 fin_far;
  logic                 fin_over_lane;
  logic [RING_ROWS:0]   fin_below_at;
  logic                 below_reach;
  logic                 at_reach;

  assign fin_ahead = snap_fin_seq - {snap_head[31:6], 6'd0};
  assign fin_near = (fin_ahead[31:10] == '0);
  assign fin_turn = fin_ahead[31] && (fin_ahead[30:10] == '0);
  assign fin_far = fin_ahead[31] && !fin_turn;
  assign fin_over_lane = (fin_ahead[9:0] > 10'(head_lane));

  always_comb begin
    below_reach = 1'b0;
    at_reach = 1'b0;
    for (int k = 0; k <= RING_ROWS; k++) begin
      fin_below_at[k] = (fin_near && ((fin_ahead[9:6] < 4'(k))
                                  || ((fin_ahead[9:6] == 4'(k)) && (fin_ahead[5:0] < lead_ahead[k]))))
                 || (fin_turn && fin_over_lane && ((fin_ahead[9:6] > 4'(k))
                                                   || ((fin_ahead[9:6] == 4'(k)) && (fin_ahead[5:0] > lead_ahead[k]))));
      below_reach = below_reach || (first[k] && fin_below_at[k]);
      at_reach = at_reach || (first[k] && (fin_ahead[9:6] == 4'(k)) && (fin_ahead[5:0] == lead_ahead[k]));
    end
  end

  assign new_fin_due = snap_fin_known && fin_near && (moves ? at_reach : (fin_ahead[9:0] == 10'(head_lane)));
  assign new_fin_below = snap_fin_known
                      && (fin_far || below_reach || (fin_near && (fin_ahead[9:0] < 10'(head_lane))));

  // Running count of the reads ready, without and with a grant in this
  // cycle. The flow's old reads come off and its new ones go on; a read of
  // another flow takes exactly one off. Once the head moves, candidate k
  // leaves a gap of the old gap plus 64 k plus the row's run less the head
  // lane, so the whole rows of the old gap are added early and only k and
  // the reads of the low part are picked by the row found.
  localparam int SUM_W = FLOW_W + 4;

  logic [RING_ROWS:0][3:0] kept_at;
  logic [RING_ROWS:0][3:0] read_at;
  logic [3:0]              kept_part;
  logic [3:0]              read_part;
  logic                    due_still;
  logic                    below_still;
  logic                    below_moved_fin;

  logic signed [7:0] bound_kept;
  logic signed [7:0] bound_read;

  assign bound_kept = signed'(8'(head_lane)) - signed'(8'(snap_gap[5:0]));
  assign bound_read = signed'(8'(head_lane)) - signed'(8'(gap_left[5:0]));

  always_comb begin
    kept_part = '0;
    read_part = '0;
    for (int k = 0; k <= RING_ROWS; k++) begin
      kept_at[k] = 4'(k) + 4'(reads_low(lead_ahead[k], bound_kept));
      read_at[k] = 4'(k) + 4'(reads_low(lead_ahead[k], bound_read));
      kept_part = kept_part | (kept_at[k] & {4{first[k]}});
      read_part = read_part | (read_at[k] & {4{first[k]}});
    end
  end

  // fin state when the head stays, and when it moves
  assign due_still = snap_fin_known && fin_near && (fin_ahead[9:0] == 10'(head_lane));
  assign below_still = snap_fin_known && (fin_far || (fin_near && (fin_ahead[9:0] < 10'(head_lane)))
                                           || (fin_turn && fin_over_lane));
  assign below_moved_fin = new_fin_below;

  function automatic logic [SUM_W-1:0] count_after(input logic [SUM_W-1:0] base, input logic open,
                                                   input logic moving, input logic below_moving,
                                                   input logic [SUM_W-1:0] base_span, input logic [3:0] part,
                                                   input logic [3:0] still);
    if (!open) begin
      return base;
    end
    if (!moving) begin
      return base + SUM_W'(still);
    end
    if (below_moving) begin
      return base + SUM_W'(1);
    end
    return base_span + SUM_W'(part);
  endfunction

  logic [3:0]       reads_before;
  logic [3:0]       kept_still;
  logic [3:0]       read_still;
  logic [SUM_W-1:0] base;
  logic [SUM_W-1:0] base_other;
  logic [SUM_W-1:0] base_kept_span;
  logic [SUM_W-1:0] base_read_span;
  logic [SUM_W-1:0] other_kept_span;
  logic             read_open;

  assign reads_before = snap_open ? reads_of(snap_gap, snap_fin_due, snap_fin_below) : 4'd0;
  assign kept_still = reads_of(snap_gap, due_still, below_still);
  assign read_still = reads_of(gap_left, due_still, below_still);
  assign read_open = snap_open && !read_close;
  assign base = reads_total - SUM_W'(reads_before);
  assign base_other = base - SUM_W'(1);
  assign base_kept_span = base + SUM_W'(snap_gap[9:6]);
  assign base_read_span = base + SUM_W'(gap_left[9:6]);
  assign other_kept_span = base_other + SUM_W'(snap_gap[9:6]);

  always_comb begin
    if (!p4_valid) begin
      total_idle = reads_total;
      total_read = reads_total - SUM_W'(1);
    end else begin
      total_idle = count_after(base, snap_open, moves, below_moved_fin, base_kept_span, kept_part, kept_still);
      if (picked_p4) begin
        total_read = count_after(base, read_open, moves, below_moved_fin, base_read_span, read_part, read_still);
      end else begin
        total_read = count_after(base_other, snap_open, moves, below_moved_fin, other_kept_span, kept_part,
                                 kept_still);
      end
    end
  end

  // byte counts of the beat, in groups of eight, added up a cycle later
  logic [7:0][3:0]    accepted_groups;
  logic [7:0][3:0]    duplicate_groups;
  logic [7:0][3:0]    beyond_groups;
  logic [7:0][3:0]    overwritten_groups;
  logic [COUNT_W-1:0] wrapped;

  always_ff @(posedge clk) begin
    if (!rst_n || !p4_valid) begin
      accepted_groups <= '0;
      duplicate_groups <= '0;
      beyond_groups <= '0;
      overwritten_groups <= '0;
      wrapped <= '0;
      ev_notice <= 1'b0;
    end else begin
      accepted_groups <= group_ones(p4_kept & ~p4_below_lanes & ~p4_beyond);
      duplicate_groups <= group_ones(p4_kept & p4_below_lanes);
      beyond_groups <= group_ones(p4_beyond & ~p4_below_lanes);
      overwritten_groups <= group_ones(p4_over & ~p4_below_lanes);
      wrapped <= p4_wrapped;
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
      ev_duplicate <= total(duplicate_groups) + wrapped;
      ev_beyond <= total(beyond_groups);
      ev_overwritten <= total(overwritten_groups);
    end
  end

endmodule
