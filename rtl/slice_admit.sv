// P1 of the merge pipeline: segment admission, window and duplicate masks,
// hold decision, first rotator levels, bitmap read rows and the forwarding
// selects that P2 will use. A beat is held while it has bytes at or beyond
// floor64(tail) + 512; where the window end is not yet exact (earlier beats
// of the flow still in P2 to P4) it waits for them first, and so does a beat
// near head + 2^31.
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
  input  logic                                  p1_sop,
  input  logic                                  p1_syn,
  input  logic                                  p1_fin,
  input  logic                                  p1_policy,
  output logic                                  take,

  // flow of the beat that P1 loads at the next edge
  input  logic [FLOW_W-1:0]                     load_flow,

  // flow context
  input  logic [FLOWS-1:0]                      ctx_read_fin,
  input  logic [FLOWS-1:0][9:0]                 ctx_read_gap,
  input  logic [FLOWS-1:0][LANE_W-1:0]          ctx_read_tail,
  input  logic [FLOWS-1:0]                      ctx_next_open,
  input  logic [FLOWS-1:0]                      ctx_next_policy,
  input  logic [FLOWS-1:0][31:0]                ctx_next_head,
  input  logic [FLOWS-1:0][9:0]                 ctx_next_gap,
  input  logic [FLOWS-1:0][LANE_W-1:0]          ctx_next_tail_lane,
  input  logic [FLOWS-1:0]                      ctx_next_fin_known,
  input  logic [FLOWS-1:0][31:0]                ctx_next_fin_seq,

  // context writes of P4 and of the read-out at this edge
  input  logic [31:0]                           new_head,
  input  logic [9:0]                            new_gap,
  input  logic                                  read_touch,
  input  logic [FLOWS-1:0]                      read_pick,
  output logic                                  open_write,
  output logic [FLOW_W-1:0]                     open_flow,
  output logic [31:0]                           open_seq,
  output logic                                  open_policy,
  output logic                                  fin_write,
  output logic [31:0]                           fin_value,
  output logic [FLOW_W-1:0]                     fin_flow,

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
  input  logic [FLOWS-1:0]                      p4_flow_onehot,

  // head move that P4 writes in this cycle
  input  logic [9:0]                            head_advance,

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
  output logic [KEEP_W-1:0]                     p2_wrapped,
  output logic [4:0]                            p2_forward_a,
  output logic [4:0]                            p2_forward_b,

  // events
  output logic                                  ev_opened,
  output logic                                  ev_rejected_syn,
  output logic                                  ev_rejected_closed
);

  // A lane bound is kept as: all 64 lanes, no lane, or a count of 0 to 63.
  function automatic logic [COUNT_W-1:0] bound_lanes(input logic all_lanes, input logic no_lanes,
                                                     input logic [LANE_W-1:0] count);
    if (all_lanes) begin
      return 7'd64;
    end
    if (no_lanes) begin
      return 7'd0;
    end
    return {1'b0, count};
  endfunction

  // Lanes of the rotated beat whose beat lane is below a bound. Rotated lane
  // j holds beat lane (j - offset) mod 64, which comes early, so each lane
  // only compares it with the bound.
  function automatic logic [KEEP_W-1:0] rotated_below(input logic all_lanes, input logic no_lanes,
                                                      input logic [LANE_W-1:0] count, input logic [LANE_W-1:0] offset);
    logic [KEEP_W-1:0] mask;
    for (int j = 0; j < KEEP_W; j++) begin
      mask[j] = all_lanes || (!no_lanes && (count > (LANE_W'(j) - offset)));
    end
    return mask;
  endfunction

  function automatic logic [KEEP_W-1:0] rotate_mask(input logic [KEEP_W-1:0] mask, input logic [LANE_W-1:0] amount);
    return KEEP_W'({mask, mask} << amount >> KEEP_W);
  endfunction

  // The context of the beat in P1 is read a cycle ahead into the registers
  // below (*_now), with every write that lands at that edge and the opening
  // or fin offset that P1 decides in that cycle, so that P1 starts from
  // registers and not from a flow mux. The beat is the next one of the queue
  // when P1 loads (case 1), and the same beat otherwise (case 0).
  logic        open_now;
  logic        policy_now;
  logic [31:0] head_now;
  logic [9:0]  gap_now;
  logic [5:0]  tail_lane_now;
  logic        fin_known_now;
  logic [31:0] fin_seq_now;
  logic        hold;
  logic        open_next;
  logic        fin_next;
  logic        fin_taken;
  logic [31:0] fin_seq_next;

  logic [1:0]             next_open;
  logic [1:0]             next_policy;
  logic [1:0][31:0]       next_head;
  logic [1:0][9:0]        next_gap;
  logic [1:0][5:0]        next_tail_lane;
  logic [1:0]             next_fin_known;
  logic [1:0][31:0]       next_fin_seq;

  // Case 0: the beat stays. The registers take the writes of this edge; an
  // opening or fin offset of the beat itself cannot occur while it waits.
  logic       stay_open;
  logic       stay_fin;
  logic       stay_p4;
  logic       stay_read;
  logic [COUNT_W-1:0] stay_bytes;

  assign stay_open = open_write && (open_flow == p1_flow);
  assign stay_fin = fin_write && (fin_flow == p1_flow);
  assign stay_p4 = p4_busy && p4_flow_onehot[p1_flow];
  assign stay_read = read_touch && read_pick[p1_flow];
  assign stay_bytes = (gap_now > 10'd64) ? 7'd64 : gap_now[6:0];

  always_comb begin
    next_open[0] = stay_open || (open_now && !(stay_read && ctx_read_fin[p1_flow]));
    next_policy[0] = stay_open ? open_policy : policy_now;
    next_head[0] = stay_open ? open_seq : (stay_p4 ? new_head : head_now);
    next_gap[0] = stay_open ? '0 : (stay_p4 ? new_gap : (stay_read ? (gap_now - 10'(stay_bytes)) : gap_now));
    next_tail_lane[0] = stay_open ? open_seq[5:0] : (stay_read ? (tail_lane_now + 6'(stay_bytes)) : tail_lane_now);
    next_fin_known[0] = stay_fin || (!stay_open && fin_known_now);
    next_fin_seq[0] = stay_fin ? fin_value : fin_seq_now;
  end

  // Case 1: P1 loads the next beat. Its flow's state comes from the context,
  // with the writes of P4 and the read-out, and what P1 decides in this cycle
  // for the same flow (both decisions imply a taken beat).
  logic load_p4;
  logic load_same;

  assign load_p4 = p4_busy && p4_flow_onehot[load_flow];
  assign load_same = (load_flow == p1_flow);

  // the picked flow after a read, for the grant to pick at the end
  logic [FLOWS-1:0]            read_open;
  logic [FLOWS-1:0][9:0]       read_gap;
  logic [FLOWS-1:0][LANE_W-1:0] read_tail_lane;
  logic                        load_open_read;
  logic [9:0]                  load_gap_read;
  logic [LANE_W-1:0]           load_tail_read;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      read_open[f] = ctx_next_open[f] && !(read_pick[f] && ctx_read_fin[f]);
      read_gap[f] = read_pick[f] ? ctx_read_gap[f] : ctx_next_gap[f];
      read_tail_lane[f] = read_pick[f] ? ctx_read_tail[f] : ctx_next_tail_lane[f];
    end
  end

  assign load_open_read = read_open[load_flow];
  assign load_gap_read = read_gap[load_flow];
  assign load_tail_read = read_tail_lane[load_flow];

  // A grant with a flow picked, as a gate of its own so that the grant
  // port does not also drive these selects.
  logic read_picked;

  assign read_picked = read_touch && (read_pick != '0);

  always_comb begin
    next_open[1] = read_picked ? load_open_read : ctx_next_open[load_flow];
    next_policy[1] = ctx_next_policy[load_flow];
    next_head[1] = load_p4 ? new_head : ctx_next_head[load_flow];
    next_gap[1] = load_p4 ? new_gap : (read_picked ? load_gap_read : ctx_next_gap[load_flow]);
    next_tail_lane[1] = read_picked ? load_tail_read : ctx_next_tail_lane[load_flow];
    next_fin_known[1] = ctx_next_fin_known[load_flow];
    next_fin_seq[1] = ctx_next_fin_seq[load_flow];
    if (load_same && open_next) begin
      next_open[1] = 1'b1;
      next_policy[1] = p1_policy;
      next_head[1] = p1_seq;
      next_gap[1] = '0;
      next_tail_lane[1] = p1_seq[5:0];
      next_fin_known[1] = 1'b0;
    end
    if (load_same && fin_taken) begin
      next_fin_known[1] = 1'b1;
      next_fin_seq[1] = fin_seq_next;
    end
  end

  // The beat stays exactly when P1 holds it. Without a next beat P1 turns
  // empty, and what case 1 then holds is never used.
  logic stay;

  assign stay = p1_valid && hold;

  always_ff @(posedge clk) begin
    open_now <= stay ? next_open[0] : next_open[1];
    gap_now <= stay ? next_gap[0] : next_gap[1];
    tail_lane_now <= stay ? next_tail_lane[0] : next_tail_lane[1];
    policy_now <= stay ? next_policy[0] : next_policy[1];
    head_now <= stay ? next_head[0] : next_head[1];
    fin_known_now <= stay ? next_fin_known[0] : next_fin_known[1];
    fin_seq_now <= stay ? next_fin_seq[0] : next_fin_seq[1];
  end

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
                  || (p4_busy && p4_flow_onehot[p1_flow]);

  // window thresholds in lanes of the beat
  logic [31:0]        head_use;
  logic [31:0]        head_ahead;
  logic [31:0]        fin_ahead;
  logic               far_below;
  logic               far_above;
  logic               near;
  logic [12:0]        head_near;
  logic [12:0]        window_near;
  logic [12:0]        tail_near;
  logic               head_all;
  logic               head_none;
  logic               window_all;
  logic               window_none;
  logic               tail_all;
  logic               tail_none;
  logic               fin_all;
  logic               fin_none;
  logic               fin_wrap;
  logic [COUNT_W-1:0] fin_low;
  logic               far_turn;
  logic [COUNT_W-1:0] below_head;
  logic [COUNT_W-1:0] below_tail_end;
  logic [COUNT_W-1:0] below_head_end;
  logic [COUNT_W-1:0] below_fin;
  logic               fast;
  logic               wait_tail;

  // Only the distance from the beat to the head takes a full-width subtract.
  // The window ends lie within 1024 bytes of the head, so near the head
  // their distances are exact on 13 bits, and far from it the distance to
  // the head decides alone.
  assign head_use = opening ? p1_seq : head_now;
  assign head_ahead = head_use - p1_seq;
  assign far_below = !head_ahead[31] && (head_ahead[30:10] != '0);
  assign far_above = head_ahead[31] && (head_ahead[30:10] != '1);
  assign near = !far_below && !far_above;
  assign head_near = head_ahead[12:0];
  assign window_near = {head_use[12:6] + 7'd8, 6'd0} - p1_seq[12:0];
  assign tail_near = opening ? window_near : (head_now[12:0] - 13'(gap_now) - 13'(tail_lane_now) + 13'd512 - p1_seq[12:0]);

  assign head_all = far_below || (near && !head_near[12] && (head_near[11:6] != '0));
  assign head_none = far_above || (near && head_near[12]);
  assign window_all = far_below || (near && !window_near[12] && (window_near[11:6] != '0));
  assign window_none = far_above || (near && window_near[12]);
  assign tail_all = far_below || (near && !tail_near[12] && (tail_near[11:6] != '0));
  assign tail_none = far_above || (near && tail_near[12]);

  // The lanes short of the fin are those below F. A beat that starts up to
  // 63 bytes before F + 2^31 (fin_wrap) has it the other way round: its lanes
  // below F + 2^31 are past the fin, and the rest are not.
  assign fin_ahead = fin_seq_now - p1_seq;
  assign fin_all = !fin_known_now || opening || (!fin_ahead[31] && (fin_ahead[30:6] != '0));
  assign fin_none = fin_ahead[31] && (fin_ahead[30:6] != '0);
  assign fin_wrap = fin_known_now && !opening && fin_ahead[31] && (fin_ahead[30:6] == '0);
  assign fin_low = fin_wrap ? {1'b0, fin_ahead[5:0]} : '0;

  assign below_head = bound_lanes(head_all, head_none, head_near[5:0]);
  assign below_head_end = bound_lanes(window_all, window_none, window_near[5:0]);
  assign below_tail_end = bound_lanes(tail_all, tail_none, tail_near[5:0]);
  assign below_fin = bound_lanes(fin_all || fin_wrap, fin_none, fin_ahead[5:0]);

  // A beat that starts up to 63 bytes before head + 2^31 holds the byte at
  // exactly head + 2^31, which is a duplicate, as are the lanes above it. Its
  // lanes below that byte are far ahead and beyond the window.
  logic              wrap_case;
  logic [LANE_W-1:0] wrap_lane;

  assign wrap_case = head_ahead[31] && (head_ahead[30:6] == '0);
  assign wrap_lane = head_ahead[5:0];

  // Earlier beats of the flow in P2 to P4 can still move the head, and with
  // it the point head + 2^31 that divides duplicates from bytes beyond the
  // window. A beat with bytes within 1,024 bytes of that point (more than
  // three beats can move the head) waits for them, so that its far lanes are
  // judged on the exact head.
  assign far_turn = (head_ahead[30:10] == {21{!head_ahead[31]}}) && (p1_keep_end != '0);

  // Bytes at or beyond floor64(tail) + 512 wait for the read-out. Those at or
  // beyond the window end are dropped instead, which is only decided once no
  // earlier beat of the flow can still move the head. The candidates run from
  // the larger of the head, tail and low fin bounds to the smaller of the fin
  // bound and the last kept lane; the bounds are compared pairwise to keep
  // this short.
  assign fast = (below_fin <= below_head) || (p1_keep_end <= below_head)
             || (below_fin <= below_tail_end) || (p1_keep_end <= below_tail_end)
             || (p1_keep_end <= fin_low);
  assign wait_tail = !(fast || (below_head_end <= below_head) || (below_head_end <= below_tail_end)
                       || (below_head_end <= fin_low));
  assign hold = active && ((opening || far_turn) ? in_flight : (!fast && (in_flight || wait_tail)));
  assign take = p1_valid && !hold;

  // context writes
  // An opening beat waits only for earlier beats of its flow.
  assign open_next = p1_valid && active && opening && !in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_write <= 1'b0;
    end else begin
      open_write <= open_next;
    end
  end

  always_ff @(posedge clk) begin
    open_flow <= p1_flow;
    open_seq <= p1_seq;
    open_policy <= p1_policy;
  end
  // For a legal beat the last kept lane plus one is also its number of kept
  // lanes; the fin offset of a beat with gaps in TKEEP is not specified. The
  // context takes the fin offset a cycle late, from the registers below.
  assign fin_taken = p1_valid && active && p1_fin && (opening || !fin_known_now);
  assign fin_next = take && fin_taken;
  assign fin_seq_next = p1_seq + 32'(p1_keep_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_write <= 1'b0;
    end else begin
      fin_write <= fin_next;
    end
  end

  always_ff @(posedge clk) begin
    fin_value <= fin_seq_next;
    fin_flow <= p1_flow;
  end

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
  logic [KEEP_W-1:0] wrapped;

  assign kept = rotate_mask(p1_keep, offset);
  assign in_window = (rotated_below(fin_all, fin_none, fin_ahead[5:0], offset) ^ {KEEP_W{fin_wrap}})
                   & rotated_below(window_all, window_none, window_near[5:0], offset);
  assign cand = kept & in_window & ~rotated_below(head_all, head_none, head_near[5:0], offset);
  assign wrapped = wrap_case ? (kept & ~rotated_below(1'b0, 1'b0, wrap_lane, offset)) : '0;
  assign beyond = kept & ~in_window & ~wrapped;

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

  assign row_head_near = 14'(signed'(head_use[12:0] - {p1_seq[12:6], 6'd0}));
  assign row_head = far_below ? 12'sd128 : (far_above ? -12'sd1024
                  : ((row_head_near > 14'sd128) ? 12'sd128 : 12'(row_head_near)));

  // the data takes its rotation by whole words here
  logic [DATA_W-1:0] data_words;

  assign data_words = DATA_W'({p1_data, p1_data} << {offset[5:3], 6'd0} >> DATA_W);

  always_ff @(posedge clk) begin
    p2_flow <= p1_flow;
    p2_seq <= p1_seq[9:0];
    p2_head_near <= row_head;
    p2_head_move <= (p4_busy && p4_flow_onehot[p1_flow]) ? head_advance : 10'd0;
    p2_opening <= opening;
    p2_policy <= opening ? p1_policy : policy_now;
    p2_data <= data_words;
    p2_cand <= cand;
    p2_kept <= kept & ~wrapped;
    p2_beyond <= beyond;
    p2_wrapped <= wrapped;
    p2_forward_a <= forward_select(tag_a);
    p2_forward_b <= forward_select(tag_b);
  end

  // events
  assign ev_opened = open_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_rejected_syn <= 1'b0;
      ev_rejected_closed <= 1'b0;
    end else begin
      ev_rejected_syn <= take && reject_syn;
      ev_rejected_closed <= take && reject_closed;
    end
  end

endmodule
