// P2 and P3 of the merge pipeline, and the payload write of P4. P2 takes the
// bitmap words of the beat's two rows, replaces them by the words of P3 and P4
// where those beats touched the same row of the same lap, and merges the
// beat's lanes. P3 writes the bitmap and row summaries and finds the flow's
// latest head (the head that P4 writes in this cycle, if it is this flow's);
// the payload is written one cycle later with every lane below it cleared.
module slice_merge
  import reasm_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // P2 register
  input  logic                                     p2_valid,
  input  logic [FLOW_W-1:0]                        p2_flow,
  input  logic [9:0]                               p2_seq,
  input  logic signed [11:0]                       p2_head_near,
  input  logic [9:0]                               p2_head_move,
  input  logic                                     p2_opening,
  input  logic                                     p2_policy,
  input  logic [DATA_W-1:0]                        p2_data,
  input  logic [KEEP_W-1:0]                        p2_cand,
  input  logic [KEEP_W-1:0]                        p2_kept,
  input  logic [KEEP_W-1:0]                        p2_beyond,
  input  logic [KEEP_W-1:0]                        p2_wrapped,
  input  logic [4:0]                               p2_forward_a,
  input  logic [4:0]                               p2_forward_b,

  // bitmap words read for the beat in P2
  input  logic [MACRO_W-1:0]                       bitmap_word_a,
  input  logic [MACRO_W-1:0]                       bitmap_word_b,

  // flow context
  input  logic [FLOWS-1:0][RING_ROWS-1:0]          ctx_current,

  // head move that P4 writes in this cycle, and the P3 beat's head with it
  input  logic [9:0]                               head_advance,
  input  logic [RING_ROWS:0][9:0]                  head_advance_at,
  input  logic [RING_ROWS:0]                       head_first,
  input  logic                                     head_moves,
  input  logic [7:0]                               p3_below_head,
  output logic signed [11:0]                       p3_head_near,
  output logic                                     chained,

  // flow of the beat in P1
  input  logic [FLOW_W-1:0]                        p1_flow,

  // stage state for the forwarding selects of P1
  output logic [3:0]                               p2_tag_a,
  output logic [3:0]                               p2_tag_b,
  output logic                                     p2_touch_a,
  output logic                                     p2_touch_b,
  output logic                                     p3_valid,
  output logic [FLOW_W-1:0]                        p3_flow,
  output logic [3:0]                               p3_tag_a,
  output logic [3:0]                               p3_tag_b,
  output logic                                     p3_touch_a,
  output logic                                     p3_touch_b,

  // P3 bitmap writes
  output logic [FLOW_W+ROW_W-1:0]                  write_row_a,
  output logic [FLOW_W+ROW_W-1:0]                  write_row_b,
  output logic                                     row_a_write,
  output logic                                     row_b_write,
  output logic [MACRO_W-1:0]                       bitmap_data_a,
  output logic [MACRO_W-1:0]                       bitmap_data_b,
  output logic [COUNT_W-1:0]                       row_a_lead,
  output logic [COUNT_W-1:0]                       row_b_lead,

  // P4 payload writes
  output logic [FLOW_W+ROW_W-1:0]                  payload_row_a,
  output logic [FLOW_W+ROW_W-1:0]                  payload_row_b,
  output logic [KEEP_W-1:0]                        payload_lanes_a,
  output logic [KEEP_W-1:0]                        payload_lanes_b,
  output logic [DATA_W-1:0]                        payload_data,

  // P4 register
  output logic                                     p4_valid,
  output logic [FLOWS-1:0]                         p4_flow_onehot,
  output logic [KEEP_W-1:0]                        p4_below_lanes,
  output logic [KEEP_W-1:0]                        p4_kept,
  output logic [KEEP_W-1:0]                        p4_beyond,
  output logic [KEEP_W-1:0]                        p4_over,
  output logic [COUNT_W-1:0]                       p4_wrapped
);

  // lanes j >= offset belong to the first row of the beat
  function automatic logic [KEEP_W-1:0] first_row_lanes(input logic [LANE_W-1:0] offset);
    logic [KEEP_W-1:0] mask;
    for (int j = 0; j < KEEP_W; j++) begin
      mask[j] = (LANE_W'(j) >= offset);
    end
    return mask;
  endfunction

  // first clear bit of a word that is not all ones
  function automatic logic [LANE_W-1:0] first_zero(input logic [MACRO_W-1:0] word);
    logic [7:0] group_full;
    logic [2:0] group;
    logic [2:0] lane;
    logic [7:0] bits;
    for (int g = 0; g < 8; g++) begin
      group_full[g] = &word[8*g +: 8];
    end
    group = 3'd7;
    for (int g = 7; g >= 0; g--) begin
      if (!group_full[g]) begin
        group = 3'(g);
      end
    end
    bits = word[8*group +: 8];
    lane = 3'd7;
    for (int i = 7; i >= 0; i--) begin
      if (!bits[i]) begin
        lane = 3'(i);
      end
    end
    return {group, lane};
  endfunction

  // P2 merge
  logic [LANE_W-1:0]  offset2;
  logic [KEEP_W-1:0]  lanes_a2;
  logic [ROW_W-1:0]   row_a2;
  logic [ROW_W-1:0]   row_b2;
  logic               current_a;
  logic               current_b;
  logic [MACRO_W-1:0] stored_a;
  logic [MACRO_W-1:0] stored_b;
  logic [MACRO_W-1:0] old_a;
  logic [MACRO_W-1:0] old_b;
  logic [MACRO_W-1:0] word_a;
  logic [MACRO_W-1:0] word_b;
  logic [KEEP_W-1:0]  old_lanes;
  logic [KEEP_W-1:0]  payload2;
  logic [KEEP_W-1:0]  over2;
  logic [DATA_W-1:0]  data_pairs;

  // P3 and P4 words, forwarded
  logic [MACRO_W-1:0] p3_word_a;
  logic [MACRO_W-1:0] p3_word_b;
  logic [MACRO_W-1:0] p4_word_a;
  logic [MACRO_W-1:0] p4_word_b;

  assign offset2 = p2_seq[5:0];
  assign lanes_a2 = first_row_lanes(offset2);
  assign row_a2 = p2_seq[8:6];
  assign row_b2 = row_a2 + 1'b1;
  assign p2_tag_a = p2_seq[9:6];
  assign p2_tag_b = p2_tag_a + 1'b1;
  assign current_a = ctx_current[p2_flow][row_a2];
  assign current_b = ctx_current[p2_flow][row_b2];
  assign stored_a = current_a ? bitmap_word_a : '0;
  assign stored_b = current_b ? bitmap_word_b : '0;

  // An opening syn ignores the old word of its head row and takes ones below
  // its head lane instead, because the macro still holds the last lap.
  always_comb begin
    if (p2_opening) begin
      old_a = ~lanes_a2;
      old_b = '0;
    end else begin
      old_a = ({MACRO_W{p2_forward_a[0]}} & p3_word_a) | ({MACRO_W{p2_forward_a[1]}} & p3_word_b)
            | ({MACRO_W{p2_forward_a[2]}} & p4_word_a) | ({MACRO_W{p2_forward_a[3]}} & p4_word_b)
            | ({MACRO_W{p2_forward_a[4]}} & stored_a);
      old_b = ({MACRO_W{p2_forward_b[0]}} & p3_word_a) | ({MACRO_W{p2_forward_b[1]}} & p3_word_b)
            | ({MACRO_W{p2_forward_b[2]}} & p4_word_a) | ({MACRO_W{p2_forward_b[3]}} & p4_word_b)
            | ({MACRO_W{p2_forward_b[4]}} & stored_b);
    end
  end

  assign word_a = old_a | (p2_cand & lanes_a2);
  assign word_b = old_b | (p2_cand & ~lanes_a2);
  assign old_lanes = (old_a & lanes_a2) | (old_b & ~lanes_a2);
  assign payload2 = p2_policy ? p2_cand : (p2_cand & ~old_lanes);
  assign over2 = p2_policy ? (p2_cand & old_lanes) : '0;
  assign p2_touch_a = p2_valid && (p2_opening || ((p2_cand & lanes_a2) != '0));
  assign p2_touch_b = p2_valid && ((p2_cand & ~lanes_a2) != '0);
  assign data_pairs = DATA_W'({p2_data, p2_data} << {offset2[2:1], 4'd0} >> DATA_W);

  // duplicates past head + 2^31, counted apart
  logic [COUNT_W-1:0] wrapped_count;

  always_comb begin
    wrapped_count = '0;
    for (int j = 0; j < KEEP_W; j++) begin
      wrapped_count = wrapped_count + COUNT_W'(p2_wrapped[j]);
    end
  end

  // Flow matches of P4 with P3 and P2, registered a stage ahead so that no
  // flow compare sits behind the P4 flow register.
  logic p4_after_p3;
  logic p4_after_p2;

  always_ff @(posedge clk) begin
    p4_after_p3 <= (p2_flow == p3_flow);
    p4_after_p2 <= (p1_flow == p3_flow);
  end

  assign chained = p4_valid && p4_after_p3;

  // Head distance for P3, with the moves of P4 in P1 and in this cycle. The
  // move of this cycle is added for every row that P4 may find, and the row
  // found picks the sum.
  logic signed [11:0] head_near_p2;
  logic signed [11:0] head_near_moved;
  logic signed [11:0] head_near_next;

  assign head_near_p2 = p2_head_near + signed'(12'(p2_head_move));

  always_comb begin
    head_near_moved = '0;
    for (int k = 0; k <= RING_ROWS; k++) begin
      head_near_moved = head_near_moved
                      | ((head_near_p2 + signed'(12'(head_advance_at[k]))) & {12{head_first[k]}});
    end
  end

  assign head_near_next = (p4_valid && p4_after_p2 && head_moves) ? head_near_moved : head_near_p2;

  // P3 register
  logic [9:0]        p3_seq;
  logic [DATA_W-1:0] p3_data;
  logic [KEEP_W-1:0] p3_payload;
  logic [KEEP_W-1:0] p3_over;
  logic [KEEP_W-1:0] p3_kept;
  logic [KEEP_W-1:0] p3_beyond;
  logic [COUNT_W-1:0] p3_wrapped;
  logic [COUNT_W-1:0] p3_lead_a;
  logic [COUNT_W-1:0] p3_lead_b;
  logic signed [11:0] head_near;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_flow <= p2_flow;
    p3_seq <= p2_seq;
    head_near <= head_near_next;
    p3_data <= data_pairs;
    p3_payload <= p2_valid ? payload2 : '0;
    p3_over <= over2;
    p3_kept <= p2_kept;
    p3_beyond <= p2_beyond;
    p3_wrapped <= wrapped_count;
    p3_word_a <= word_a;
    p3_word_b <= word_b;
    p3_lead_a <= (&word_a) ? 7'd64 : {1'b0, first_zero(word_a)};
    p3_lead_b <= (&word_b) ? 7'd64 : {1'b0, first_zero(word_b)};
    p3_touch_a <= p2_touch_a;
    p3_touch_b <= p2_touch_b;
  end

  // Head, in lanes of the beat's two rows (0 to 128). The distance is taken
  // from the head flop in P1 and kept up to date with the moves of P4 in P1,
  // P2 and P3; P4 adds the move of its own cycle and clamps it (below_head).
  // Clamping to -1024 and 128 keeps every result: the head moves by 512 at
  // most in one cycle.
  logic [LANE_W-1:0]  offset3;
  logic [7:0]         below_head;

  assign offset3 = p3_seq[5:0];
  assign p3_tag_a = p3_seq[9:6];
  assign p3_tag_b = p3_tag_a + 1'b1;
  assign p3_head_near = head_near;
  assign below_head = p3_below_head;

  // P3 bitmap writes. A row wholly below the head flop is left alone, so
  // that its summary never turns current again once the tail has left it;
  // the head that P4 writes in this cycle is not needed here, because a row
  // that it passes is never looked at again in this lap.
  assign write_row_a = {p3_flow, p3_seq[8:6]};
  assign write_row_b = {p3_flow, p3_seq[8:6] + 3'd1};
  assign row_a_write = p3_touch_a && (head_near < 12'sd64);
  assign row_b_write = p3_touch_b && (head_near < 12'sd128);
  assign bitmap_data_a = p3_word_a;
  assign bitmap_data_b = p3_word_b;
  assign row_a_lead = p3_lead_a;
  assign row_b_lead = p3_lead_b;

  // P4 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  logic [LANE_W-1:0] p4_offset;
  logic [ROW_W-1:0]  p4_row;
  logic [7:0]        p4_below_head;
  logic [DATA_W-1:0] p4_data;
  logic [KEEP_W-1:0] p4_payload;

  // The P4 flow is also kept one-hot, for the context writes of P4, which
  // would otherwise decode it behind a register of high fan-out.
  logic [FLOW_W-1:0] p4_flow;

  always_ff @(posedge clk) begin
    p4_flow <= p3_flow;
    p4_flow_onehot <= FLOWS'(1) << p3_flow;
    p4_offset <= offset3;
    p4_row <= p3_seq[8:6];
    p4_below_head <= below_head;
    p4_data <= p3_data;
    p4_payload <= p3_payload;
    p4_kept <= p3_kept;
    p4_beyond <= p3_beyond;
    p4_wrapped <= p3_wrapped;
    p4_over <= p3_over;
    p4_word_a <= p3_word_a;
    p4_word_b <= p3_word_b;
  end

  // P4 payload writes, clear below the latest head
  logic [KEEP_W-1:0] lanes_a4;
  logic [127:0]      below_window;
  logic [KEEP_W-1:0] write_lanes;

  always_comb begin
    for (int w = 0; w < 128; w++) begin
      below_window[w] = (8'(w) < p4_below_head);
    end
  end

  assign lanes_a4 = first_row_lanes(p4_offset);
  assign p4_below_lanes = (below_window[63:0] & lanes_a4) | (below_window[127:64] & ~lanes_a4);
  assign write_lanes = p4_payload & ~p4_below_lanes;
  assign payload_row_a = {p4_flow, p4_row};
  assign payload_row_b = {p4_flow, p4_row + 3'd1};
  assign payload_lanes_a = write_lanes & lanes_a4;
  assign payload_lanes_b = write_lanes & ~lanes_a4;
  assign payload_data = p4_offset[0] ? {p4_data[DATA_W-9:0], p4_data[DATA_W-1 -: 8]} : p4_data;

endmodule
