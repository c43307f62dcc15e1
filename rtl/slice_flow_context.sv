// Flow contexts of the slice, one clock gate per flow. Writers: the opening
// syn and the fin offset (a cycle after P1), row summaries (P3), head advance
// and fin state (P4), and the read-out (gap, row clear, close). Each flow
// works out from its own flops what a read of it would take, so that a grant
// only selects the flow and no value passes through a flow mux.
module slice_flow_context
  import reasm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // opening syn and fin offset, a cycle after P1
  input  logic                           open_write,
  input  logic [FLOW_W-1:0]              open_flow,
  input  logic [31:0]                    open_seq,
  input  logic                           open_policy,
  input  logic                           fin_write,
  input  logic [FLOW_W-1:0]              fin_flow,
  input  logic [31:0]                    fin_value,

  // row summaries
  input  logic                           p3_touch,
  input  logic [FLOW_W-1:0]              p3_flow,
  input  logic                           row_a_write,
  input  logic [ROW_W-1:0]               row_a,
  input  logic [COUNT_W-1:0]             row_a_lead,
  input  logic                           row_b_write,
  input  logic [ROW_W-1:0]               row_b,
  input  logic [COUNT_W-1:0]             row_b_lead,

  // head advance
  input  logic                           p4_touch,
  input  logic [FLOWS-1:0]               p4_flow_onehot,
  input  logic [31:0]                    new_head,
  input  logic [9:0]                     new_gap,
  input  logic                           new_fin_due,
  input  logic                           new_fin_below,

  // read-out
  input  logic                           read_touch,
  input  logic [FLOWS-1:0]               read_pick,

  output logic [FLOWS-1:0]               open,
  output logic [FLOWS-1:0][31:0]         head,
  output logic [FLOWS-1:0][9:0]          gap,
  output logic [FLOWS-1:0][9:0]          tail,
  output logic [FLOWS-1:0]               fin_known,
  output logic [FLOWS-1:0][31:0]         fin_seq,
  output logic [FLOWS-1:0]               fin_due,
  output logic [FLOWS-1:0]               fin_below,
  output logic [FLOWS-1:0][RING_ROWS-1:0] current,
  output logic [FLOWS-1:0][RING_ROWS-1:0][COUNT_W-1:0] lead,

  // what a read of each flow would take
  output logic [FLOWS-1:0][COUNT_W-1:0]  read_bytes,
  output logic [FLOWS-1:0][9:0]          read_gap,
  output logic [FLOWS-1:0][LANE_W-1:0]   read_tail,
  output logic [FLOWS-1:0]               read_fin,

  // state at the next edge apart from the writes of P4 and the read-out
  output logic [FLOWS-1:0]               next_open,
  output logic [FLOWS-1:0]               next_policy,
  output logic [FLOWS-1:0][31:0]         next_head,
  output logic [FLOWS-1:0][9:0]          next_gap,
  output logic [FLOWS-1:0][LANE_W-1:0]   next_tail_lane,
  output logic [FLOWS-1:0]               next_fin_known,
  output logic [FLOWS-1:0][31:0]         next_fin_seq
);

  for (genvar f = 0; f < FLOWS; f++) begin : g_flow
    logic flow_clk;
    logic at_p3;
    logic at_p4;
    logic at_read;
    logic opening;
    logic at_fin;
    logic                                open_q;
    logic                                policy_q;
    logic [31:0]                         head_q;
    logic [9:0]                          gap_q;
    logic [9:0]                          tail_q;
    logic                                fin_known_q;
    logic [31:0]                         fin_seq_q;
    logic                                fin_due_q;
    logic                                fin_below_q;
    logic [RING_ROWS-1:0]                current_q;
    logic [RING_ROWS-1:0][COUNT_W-1:0]   lead_q;

    assign at_p3 = p3_touch && (p3_flow == FLOW_W'(f));
    assign at_p4 = p4_touch && p4_flow_onehot[f];
    assign at_read = read_touch && read_pick[f];
    assign opening = open_write && (open_flow == FLOW_W'(f));
    assign at_fin = fin_write && (fin_flow == FLOW_W'(f));

    // read of this flow: up to 64 bytes from the tail
    logic [COUNT_W-1:0] bytes;
    logic               close;
    logic               leaves_row;
    logic [9:0]         gap_left;

    assign bytes = (gap_q > 10'd64) ? 7'd64 : gap_q[6:0];
    assign gap_left = gap_q - 10'(bytes);
    assign close = fin_below_q || (fin_due_q && (gap_q <= 10'd64));
    assign leaves_row = ((7'(tail_q[5:0]) + bytes) > 7'd63);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || opening || at_fin || at_p3 || at_p4 || at_read),
      .test_enable (scan_en),
      .gated_clk   (flow_clk)
    );

    // State at the next edge apart from the writes of P4 and the read-out,
    // which come late. P1 reads it a cycle ahead and adds those itself.
    logic        open_next;
    logic        policy_next;
    logic [31:0] head_next;
    logic [9:0]  gap_next;
    logic [9:0]  tail_next;
    logic        fin_known_next;
    logic [31:0] fin_seq_next;

    assign open_next = opening || open_q;
    assign policy_next = opening ? open_policy : policy_q;
    assign head_next = opening ? open_seq : head_q;
    assign gap_next = opening ? '0 : gap_q;
    assign tail_next = opening ? open_seq[9:0] : tail_q;
    assign fin_known_next = at_fin || (!opening && fin_known_q);
    assign fin_seq_next = at_fin ? fin_value : fin_seq_q;

    // open and policy
    always_ff @(posedge flow_clk) begin
      if (!rst_n) begin
        open_q <= 1'b0;
      end else begin
        open_q <= open_next && !(at_read && close);
      end
    end

    always_ff @(posedge flow_clk) begin
      policy_q <= policy_next;
    end

    // head and gap to tail
    always_ff @(posedge flow_clk) begin
      head_q <= (at_p4 && !opening) ? new_head : head_next;
      gap_q <= (at_p4 && !opening) ? new_gap : (at_read ? gap_left : gap_next);
    end

    // low tail bits, kept beside the gap for the read addresses and the
    // window end
    always_ff @(posedge flow_clk) begin
      tail_q <= at_read ? (tail_q + 10'(bytes)) : tail_next;
    end

    // fin offset
    always_ff @(posedge flow_clk) begin
      fin_known_q <= fin_known_next;
      fin_seq_q <= fin_seq_next;
    end

    always_ff @(posedge flow_clk) begin
      if (opening) begin
        fin_due_q <= 1'b0;
        fin_below_q <= 1'b0;
      end else if (at_p4) begin
        fin_due_q <= new_fin_due;
        fin_below_q <= new_fin_below;
      end
    end

    // row summaries; a read that leaves a row wins over a P3 update of it
    for (genvar r = 0; r < RING_ROWS; r++) begin : g_row
      logic set_a;
      logic set_b;
      logic clear;

      assign set_a = at_p3 && row_a_write && (row_a == ROW_W'(r));
      assign set_b = at_p3 && row_b_write && (row_b == ROW_W'(r));
      assign clear = at_read && leaves_row && (tail_q[8:6] == ROW_W'(r));

      // An opening clears every row. Its head row turns current when the syn
      // beat writes that row's word in P3, before any later beat of the flow
      // can look at the summary instead of the forwarded word.
      always_ff @(posedge flow_clk) begin
        if (opening) begin
          current_q[r] <= 1'b0;
        end else if (clear) begin
          current_q[r] <= 1'b0;
        end else if (set_a || set_b) begin
          current_q[r] <= 1'b1;
        end
      end

      always_ff @(posedge flow_clk) begin
        if (set_a) begin
          lead_q[r] <= row_a_lead;
        end else if (set_b) begin
          lead_q[r] <= row_b_lead;
        end
      end
    end

    assign open[f] = open_q;
    assign head[f] = head_q;
    assign gap[f] = gap_q;
    assign tail[f] = tail_q;
    assign fin_known[f] = fin_known_q;
    assign fin_seq[f] = fin_seq_q;
    assign fin_due[f] = fin_due_q;
    assign fin_below[f] = fin_below_q;
    assign current[f] = current_q;
    assign lead[f] = lead_q;
    assign read_bytes[f] = bytes;
    assign read_gap[f] = gap_left;
    assign read_tail[f] = tail_q[5:0] + 6'(bytes);
    assign next_open[f] = open_next;
    assign next_policy[f] = policy_next;
    assign next_head[f] = head_next;
    assign next_gap[f] = gap_next;
    assign next_tail_lane[f] = tail_next[5:0];
    assign next_fin_known[f] = fin_known_next;
    assign next_fin_seq[f] = fin_seq_next;
    assign read_fin[f] = close;
  end

endmodule
