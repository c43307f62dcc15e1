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
  output logic [FLOW_W-1:0]    load_flow,
  output logic                 p1_valid,
  output logic [FLOW_W-1:0]    p1_flow,
  output logic [31:0]          p1_seq,
  output logic [DATA_W-1:0]    p1_data,
  output logic [KEEP_W-1:0]    p1_keep,
  output logic [COUNT_W-1:0]   p1_keep_end,
  output logic                 p1_sop,
  output logic                 p1_syn,
  output logic                 p1_fin,
  output logic                 p1_policy
);

  localparam int ENTRIES = 6;
  localparam int PTR_W = 3;
  localparam int CTRL_W = FLOW_W + 32 + COUNT_W + 4;
  localparam int BEAT_W = CTRL_W + DATA_W + KEEP_W;

  // Last kept lane plus one. Each group of eight lanes gives its own end,
  // and the highest group with a kept lane picks it, so the ports see only a
  // few levels of logic. For a legal beat (TKEEP contiguous from lane 0) this
  // is also the number of kept lanes.
  function automatic logic [COUNT_W-1:0] keep_end(input logic [KEEP_W-1:0] keep);
    logic [7:0]                group_any;
    logic [7:0]                group_top;
    logic [7:0][COUNT_W-1:0]   group_end;
    logic [COUNT_W-1:0]        result;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |keep[8*g +: 8];
      group_end[g] = '0;
      for (int i = 0; i < 8; i++) begin
        if (keep[8*g + i]) begin
          group_end[g] = COUNT_W'(8*g + i + 1);
        end
      end
    end
    for (int g = 0; g < 8; g++) begin
      group_top[g] = group_any[g] && ((group_any >> (g + 1)) == 8'd0);
    end
    result = '0;
    for (int g = 0; g < 8; g++) begin
      result = result | (group_end[g] & {COUNT_W{group_top[g]}});
    end
    return result;
  endfunction

  logic [BEAT_W-1:0] in_beat;

  assign in_beat = {in_keep, in_data, in_policy, in_fin, in_syn, in_sop, keep_end(in_keep), in_seq, in_flow};

  // The payload of the P1 beat is read from its entry, so the hold decision
  // only steers the pointers and the small P1 register.
  // The read pointer is one-hot, so the next entry is a rotation of it.
  logic [PTR_W-1:0]   write_ptr;
  logic [ENTRIES-1:0] read_ptr;
  logic [ENTRIES-1:0] next_ptr;
  logic [PTR_W-1:0] waiting;
  logic [PTR_W-1:0] waiting_in;
  logic             p1_free;
  logic             p1_load;

  // The P1 hold decision comes late, so both outcomes of the count are
  // ready before it.
  assign next_ptr = {read_ptr[ENTRIES-2:0], read_ptr[ENTRIES-1]};
  assign p1_free = !p1_valid || take;
  assign p1_load = p1_free && ((waiting != '0) || in_valid);
  assign waiting_in = waiting + PTR_W'(in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= ENTRIES'(1) << (ENTRIES - 1);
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
      if (p1_load) begin
        waiting <= waiting_in - 1'b1;
        in_ready <= (waiting_in == PTR_W'(1));
      end else begin
        waiting <= waiting_in;
        in_ready <= (waiting_in == '0);
      end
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
      p1_payload = p1_payload | (entry[e][BEAT_W-1:CTRL_W] & {(BEAT_W - CTRL_W){read_ptr[e]}});
      next_ctrl = next_ctrl | (entry[e][CTRL_W-1:0] & {CTRL_W{next_ptr[e]}});
    end
  end

  // P1 register: the beat's control fields
  logic [CTRL_W-1:0] p1_ctrl;

  logic [CTRL_W-1:0] load_ctrl;

  assign load_ctrl = (waiting != '0) ? next_ctrl : in_beat[CTRL_W-1:0];
  assign load_flow = load_ctrl[FLOW_W-1:0];

  always_ff @(posedge clk) begin
    if (p1_load) begin
      p1_ctrl <= load_ctrl;
    end
  end

  assign {p1_policy, p1_fin, p1_syn, p1_sop, p1_keep_end, p1_seq, p1_flow} = p1_ctrl;
  assign {p1_keep, p1_data} = p1_payload;

endmodule
