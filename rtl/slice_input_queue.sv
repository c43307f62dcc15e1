// Slice input stage (P0) and hold queue. Every beat is captured from the
// ports into a store of six entries; its control fields also go straight into
// the P1 register when nothing waits. The queue takes the beats that keep
// arriving while P1 holds one: in_ready falls as soon as one beat waits, and
// up to four more can follow, so five entries wait behind the one at P1.
module slice_input_queue
  import reasm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [FLOW_W-1:0]    in_flow,
  input  logic [31:0]          in_seq,
  input  logic [DATA_W-1:0]    in_data,
  input  logic [KEEP_W-1:0]    in_keep,
  input  logic                 in_sop,
  input  logic                 in_syn,
  input  logic                 in_fin,
  input  logic                 in_policy,
  output logic                 in_ready,

  input  logic                 take,
  output logic                 p1_valid,
  output logic [FLOW_W-1:0]    p1_flow,
  output logic [31:0]          p1_seq,
  output logic [DATA_W-1:0]    p1_data,
  output logic [KEEP_W-1:0]    p1_keep,
  output logic [COUNT_W-1:0]   p1_keep_end,
  output logic [COUNT_W-1:0]   p1_keep_count,
  output logic                 p1_sop,
  output logic                 p1_syn,
  output logic                 p1_fin,
  output logic                 p1_policy
);

  localparam int ENTRIES = 6;
  localparam int PTR_W = 3;
  localparam int CTRL_W = FLOW_W + 32 + 2 * COUNT_W + 4;
  localparam int BEAT_W = CTRL_W + DATA_W + KEEP_W;

  // last kept lane plus one
  function automatic logic [COUNT_W-1:0] keep_end(input logic [KEEP_W-1:0] keep);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [2:0] lane;
    logic [7:0] bits;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |keep[8*g +: 8];
    end
    if (group_any == 8'd0) begin
      return '0;
    end
    group = 3'd0;
    for (int g = 0; g < 8; g++) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    bits = keep[8*group +: 8];
    lane = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (bits[i]) begin
        lane = 3'(i);
      end
    end
    return {1'b0, group, lane} + 7'd1;
  endfunction

  // number of kept lanes
  function automatic logic [COUNT_W-1:0] keep_count(input logic [KEEP_W-1:0] keep);
    logic [3:0] group_count [8];
    for (int g = 0; g < 8; g++) begin
      group_count[g] = (4'(keep[8*g]) + 4'(keep[8*g + 1])) + (4'(keep[8*g + 2]) + 4'(keep[8*g + 3]))
                     + (4'(keep[8*g + 4]) + 4'(keep[8*g + 5])) + (4'(keep[8*g + 6]) + 4'(keep[8*g + 7]));
    end
    return (7'(group_count[0]) + 7'(group_count[1])) + (7'(group_count[2]) + 7'(group_count[3]))
         + (7'(group_count[4]) + 7'(group_count[5])) + (7'(group_count[6]) + 7'(group_count[7]));
  endfunction

  logic [BEAT_W-1:0] in_beat;

  assign in_beat = {in_keep, in_data, in_policy, in_fin, in_syn, in_sop, keep_count(in_keep),
                    keep_end(in_keep), in_seq, in_flow};

  // The payload of the P1 beat is read from its entry, so the hold decision
  // only steers the pointers and the small P1 register.
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] next_ptr;
  logic [PTR_W-1:0] waiting;
  logic [PTR_W-1:0] waiting_next;
  logic             p1_free;
  logic             p1_load;

  assign next_ptr = (read_ptr == PTR_W'(ENTRIES - 1)) ? '0 : read_ptr + 1'b1;
  assign p1_free = !p1_valid || take;
  assign p1_load = p1_free && ((waiting != '0) || in_valid);
  assign waiting_next = waiting + PTR_W'(in_valid) - PTR_W'(p1_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= PTR_W'(ENTRIES - 1);
      waiting <= '0;
      in_ready <= 1'b0;
      p1_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= (write_ptr == PTR_W'(ENTRIES - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (p1_load) begin
        read_ptr <= next_ptr;
      end
      waiting <= waiting_next;
      in_ready <= (waiting_next == '0);
      if (p1_free) begin
        p1_valid <= p1_load;
      end
    end
  end

  // beat store
  logic [ENTRIES-1:0][BEAT_W-1:0] entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic              entry_clk;
    logic [BEAT_W-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && (write_ptr == PTR_W'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_beat;
    end

    assign entry[e] = entry_q;
  end

  logic [BEAT_W-1:CTRL_W] p1_payload;
  logic [CTRL_W-1:0]      next_ctrl;

  always_comb begin
    p1_payload = '0;
    next_ctrl = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_ptr == PTR_W'(e)) begin
        p1_payload = entry[e][BEAT_W-1:CTRL_W];
      end
      if (next_ptr == PTR_W'(e)) begin
        next_ctrl = entry[e][CTRL_W-1:0];
      end
    end
  end

  // P1 register: the beat's control fields
  logic [CTRL_W-1:0] p1_ctrl;

  always_ff @(posedge clk) begin
    if (p1_load) begin
      p1_ctrl <= (waiting != '0) ? next_ctrl : in_beat[CTRL_W-1:0];
    end
  end

  assign {p1_policy, p1_fin, p1_syn, p1_sop, p1_keep_count, p1_keep_end, p1_seq, p1_flow} = p1_ctrl;
  assign {p1_keep, p1_data} = p1_payload;

endmodule
