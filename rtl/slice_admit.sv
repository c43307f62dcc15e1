// P1 of the merge pipeline: segment admission, window and duplicate masks,
// hold decision, first rotator levels, bitmap read rows and the forwarding
// selects that P2 will use. A beat is held while it has bytes at or beyond
// floor64(tail) + 512; where the window end is not yet exact (earlier beats
// of the flow still in P2 to P4) it waits for them first.
module slice_admit
  import reasm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // P1 beat
  input  logic                                  p1_valid,
  input  logic [FLOW_W-1:0]                     p1_flow,
  input  logic [31:0]                           p1_seq,
  input  logic [DATA_W-1:0]                     p1_data,
  input  logic [KEEP_W-1:0]                     p1_keep,
  input  logic [COUNT_W-1:0]                    p1_keep_end,
  input  logic [COUNT_W-1:0]                    p1_keep_count,
  input  logic                                  p1_sop,
  input  logic                                  p1_syn,
  input  logic                                  p1_fin,
  input  logic                                  p1_policy,
  output logic                                  take,

  // flow context
  input  logic [FLOWS-1:0]                      ctx_open,
  input  logic [FLOWS-1:0]                      ctx_policy,
  input  logic [FLOWS-1:0][31:0]                ctx_head,
  input  logic [FLOWS-1:0][9:0]                 ctx_gap,
  input  logic [FLOWS-1:0][9:0]                 ctx_tail,
  input  logic [FLOWS-1:0]                      ctx_fin_known,
  input  logic [FLOWS-1:0][31:0]                ctx_fin_seq,
  output logic                                  open_write,
  output logic                                  fin_write,
  output logic [31:0]                           fin_value,

  // beats ahead in P2, P3 and P4
  input  logic                                  p2_busy,
  input  logic [FLOW_W-1:0]                     p2_flow_ahead,
  input  logic [3:0]                            p2_tag_a,
  input  logic [3:0]                            p2_tag_b,
  input  logic                                  p2_touch_a,
  input  logic                                  p2_touch_b,
  input  logic                                  p3_busy,
  input  logic [FLOW_W-1:0]                     p3_flow_ahead,
  input  logic [3:0]                            p3_tag_a,
  input  logic [3:0]                            p3_tag_b,
  input  logic                                  p3_touch_a,
  input  logic                                  p3_touch_b,
  input  logic                                  p4_busy,
  input  logic [FLOW_W-1:0]                     p4_flow_ahead,

  // head that P4 writes in this cycle: its row start plus reach
  input  logic                                  head_moves,
  input  logic [LANE_W-1:0]                     head_lane,
  input  logic [9:0]                            head_reach,

  // bitmap reads
  output logic                                  bitmap_read,
  output logic [FLOW_W+ROW_W-1:0]               bitmap_row_a,
  output logic [FLOW_W+ROW_W-1:0]               bitmap_row_b,

  // P2 register
  output logic                                  p2_valid,
  output logic [FLOW_W-1:0]                     p2_flow,
  output logic [9:0]                            p2_seq,
  output logic signed [11:0]                    p2_head_near,
  output logic [9:0]                            p2_head_move,
  output logic                                  p2_opening,
  output logic                                  p2_policy,
  output logic [DATA_W-1:0]                     p2_data,
  output logic [KEEP_W-1:0]                     p2_cand,
  output logic [KEEP_W-1:0]                     p2_kept,
  output logic [KEEP_W-1:0]                     p2_beyond,
  output logic [4:0]                            p2_forward_a,
  output logic [4:0]                            p2_forward_b,

  // events
  output logic                                  ev_opened,
  output logic                                  ev_rejected_syn,
  output logic                                  ev_rejected_closed
);

  // lanes of the beat below a bound, 0 to 64
  function automatic logic [COUNT_W-1:0] lanes_below(input logic [31:0] bound, input logic [31:0] seq);
    logic [31:0] diff;
    diff = bound - seq;
    if (diff[31]) begin
      return '0;
    end
    if (diff[30:6] != '0) begin
      return 7'd64;
    end
    return {1'b0, diff[5:0]};
  endfunction

  function automatic logic [COUNT_W-1:0] clamp_lanes(input logic signed [13:0] lanes);
    if (lanes < 0) begin
      return '0;
    end
    if (lanes > 14'sd64) begin
      return 7'd64;
    end
    return COUNT_W'(lanes);
  endfunction

  // Lanes of the rotated beat whose beat lane is below a bound. Beat lane i
  // sits at place i + offset of the beat's two rows, and in lane
  // (i + offset) mod 64 after the rotation.
  function automatic logic [KEEP_W-1:0] rotated_below(input logic [COUNT_W-1:0] bound, input logic [LANE_W-1:0] offset);
    logic [7:0]        place;
    logic [KEEP_W-1:0] mask;
    place = 8'(bound) + 8'(offset);
    for (int j = 0; j < KEEP_W; j++) begin
      mask[j] = (LANE_W'(j) >= offset) ? (8'(j) < place) : (8'(j + 64) < place);
    end
    return mask;
  endfunction

  function automatic logic [KEEP_W-1:0] rotate_mask(input logic [KEEP_W-1:0] mask, input logic [LANE_W-1:0] amount);
    return KEEP_W'({mask, mask} << amount >> KEEP_W);
  endfunction

  // context of the beat's flow
  logic        open_now;
  logic [31:0] head_now;
  logic [9:0]  gap_now;
  logic [5:0]  tail_lane_now;
  logic        fin_known_now;
  logic [31:0] fin_seq_now;

  assign open_now = ctx_open[p1_flow];
  assign head_now = ctx_head[p1_flow];
  assign gap_now = ctx_gap[p1_flow];
  assign tail_lane_now = ctx_tail[p1_flow][5:0];
  assign fin_known_now = ctx_fin_known[p1_flow];
  assign fin_seq_now = ctx_fin_seq[p1_flow];

  // segment admission
  logic dropping;
  logic reject_syn;
  logic reject_closed;
  logic opening;
  logic active;
  logic in_flight;

  assign reject_syn = p1_sop && p1_syn && open_now;
  assign reject_closed = p1_sop && !p1_syn && !open_now;
  assign opening = p1_sop && p1_syn && !open_now;
  assign active = p1_valid && (p1_sop ? !(reject_syn || reject_closed) : !dropping);
  assign in_flight = (p2_busy && (p2_flow_ahead == p1_flow))
                  || (p3_busy && (p3_flow_ahead == p1_flow))
                  || (p4_busy && (p4_flow_ahead == p1_flow));

  // window thresholds in lanes of the beat
  logic [31:0]        head_use;
  logic [31:0]        head_ahead;
  logic               far_below;
  logic               far_above;
  logic signed [13:0] head_near;
  logic signed [13:0] window_near;
  logic [COUNT_W-1:0] below_head;
  logic [COUNT_W-1:0] below_tail_end;
  logic [COUNT_W-1:0] below_head_end;
  logic [COUNT_W-1:0] below_fin;
  logic               fast;
  logic               wait_tail;
  logic               hold;

  // The window ends are within 1024 bytes of the head, so only the distance
  // from the beat to the head takes a full-width subtract.
  assign head_use = opening ? p1_seq : head_now;
  assign head_ahead = head_use - p1_seq;
  assign far_below = !head_ahead[31] && (head_ahead[30:10] != '0);
  assign far_above = head_ahead[31] && (head_ahead[30:10] != '1);
  assign head_near = 14'(signed'(head_ahead[10:0]));
  assign window_near = head_near + 14'sd512 - 14'(head_use[5:0]);
  assign below_head = far_below ? 7'd64 : (far_above ? 7'd0 : clamp_lanes(head_near));
  assign below_head_end = far_below ? 7'd64 : (far_above ? 7'd0 : clamp_lanes(window_near));
  assign below_tail_end = far_below ? 7'd64 : (far_above ? 7'd0
                        : clamp_lanes(head_near + 14'sd512 - (opening ? 14'd0 : 14'(gap_now))
                                      - 14'(opening ? p1_seq[5:0] : tail_lane_now)));
  assign below_fin = (fin_known_now && !opening) ? lanes_below(fin_seq_now, p1_seq) : 7'd64;
  // Bytes at or beyond floor64(tail) + 512 wait for the read-out. Those at or
  // beyond the window end are dropped instead, which is only decided once no
  // earlier beat of the flow can still move the head. The candidates run from
  // the larger of the head and tail bounds to the smaller of the fin bound and
  // the last kept lane; the bounds are compared pairwise to keep this short.
  assign fast = (below_fin <= below_head) || (p1_keep_end <= below_head)
             || (below_fin <= below_tail_end) || (p1_keep_end <= below_tail_end);
  assign wait_tail = !(fast || (below_head_end <= below_head) || (below_head_end <= below_tail_end));
  assign hold = active && (opening ? in_flight : (!fast && (in_flight || wait_tail)));
  assign take = p1_valid && !hold;

  // context writes
  assign open_write = take && active && opening;
  assign fin_write = take && active && p1_fin && (opening || !fin_known_now);
  assign fin_value = p1_seq + 32'(p1_keep_count);

  // bitmap rows of the beat
  logic [LANE_W-1:0] offset;
  logic [ROW_W-1:0]  row_a;
  logic [ROW_W-1:0]  row_b;
  logic [3:0]        tag_a;
  logic [3:0]        tag_b;

  assign offset = p1_seq[5:0];
  assign row_a = p1_seq[8:6];
  assign row_b = row_a + 1'b1;
  assign tag_a = p1_seq[9:6];
  assign tag_b = tag_a + 1'b1;
  assign bitmap_row_a = {p1_flow, row_a};
  assign bitmap_row_b = {p1_flow, row_b};
  assign bitmap_read = p1_valid;

  // lane masks, rotated
  logic [KEEP_W-1:0] kept;
  logic [KEEP_W-1:0] in_window;
  logic [KEEP_W-1:0] cand;
  logic [KEEP_W-1:0] beyond;

  assign kept = rotate_mask(p1_keep, offset);
  assign in_window = rotated_below(below_fin, offset) & rotated_below(below_head_end, offset);
  assign cand = kept & in_window & ~rotated_below(below_head, offset);
  assign beyond = kept & ~in_window;

  // forwarding selects: {memory, P4 row b, P4 row a, P3 row b, P3 row a} in P2
  function automatic logic [4:0] forward_select(input logic [3:0] tag);
    logic [3:0] hit;
    hit[0] = p2_busy && (p2_flow_ahead == p1_flow) && p2_touch_a && (p2_tag_a == tag);
    hit[1] = p2_busy && (p2_flow_ahead == p1_flow) && p2_touch_b && (p2_tag_b == tag);
    hit[2] = p3_busy && (p3_flow_ahead == p1_flow) && p3_touch_a && (p3_tag_a == tag);
    hit[3] = p3_busy && (p3_flow_ahead == p1_flow) && p3_touch_b && (p3_tag_b == tag);
    if (hit[0]) begin
      return 5'b00001;
    end
    if (hit[1]) begin
      return 5'b00010;
    end
    if (hit[2]) begin
      return 5'b00100;
    end
    if (hit[3]) begin
      return 5'b01000;
    end
    return 5'b10000;
  endfunction

  // P2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      dropping <= 1'b0;
    end else begin
      p2_valid <= take && active;
      if (take && p1_sop) begin
        dropping <= reject_syn || reject_closed;
      end
    end
  end

  // Head, in lanes of the beat's two rows, clamped to -1024 and 128, for
  // P3. The move that P4 makes in this cycle is kept apart and added in P2.
  logic signed [11:0] row_head;
  logic signed [13:0] row_head_near;

  assign row_head_near = head_near + 14'(offset);
  assign row_head = far_below ? 12'sd128 : (far_above ? -12'sd1024
                  : ((row_head_near > 14'sd128) ? 12'sd128 : 12'(row_head_near)));

  // the data takes its rotation by whole words here
  logic [DATA_W-1:0] data_words;

  assign data_words = DATA_W'({p1_data, p1_data} << {offset[5:3], 6'd0} >> DATA_W);

  always_ff @(posedge clk) begin
    p2_flow <= p1_flow;
    p2_seq <= p1_seq[9:0];
    p2_head_near <= row_head;
    p2_head_move <= (p4_busy && (p4_flow_ahead == p1_flow) && head_moves) ? (head_reach - 10'(head_lane)) : 10'd0;
    p2_opening <= opening;
    p2_policy <= opening ? p1_policy : ctx_policy[p1_flow];
    p2_data <= data_words;
    p2_cand <= cand;
    p2_kept <= kept;
    p2_beyond <= beyond;
    p2_forward_a <= forward_select(tag_a);
    p2_forward_b <= forward_select(tag_b);
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_opened <= 1'b0;
      ev_rejected_syn <= 1'b0;
      ev_rejected_closed <= 1'b0;
    end else begin
      ev_opened <= open_write;
      ev_rejected_syn <= take && reject_syn;
      ev_rejected_closed <= take && reject_closed;
    end
  end

endmodule
