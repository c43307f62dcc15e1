// Flow contexts of the slice, one clock gate per flow.
// Writers: the opening syn and the fin offset (P1), row summaries (P3), head
// advance and fin state (P4), and the read-out (gap, row clear, close).
module slice_flow_context
  import reasm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // opening syn and fin offset
  input  logic                           p1_touch,
  input  logic [FLOW_W-1:0]              p1_flow,
  input  logic                           open_write,
  input  logic [31:0]                    open_seq,
  input  logic                           open_policy,
  input  logic                           fin_write,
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
  input  logic [FLOW_W-1:0]              p4_flow,
  input  logic [31:0]                    new_head,
  input  logic [9:0]                     new_gap,
  input  logic                           new_fin_due,
  input  logic                           new_fin_below,

  // read-out
  input  logic                           read_touch,
  input  logic [FLOW_W-1:0]              read_flow,
  input  logic [9:0]                     read_gap,
  input  logic [9:0]                     read_tail,
  input  logic                           read_leaves_row,
  input  logic [ROW_W-1:0]               read_row,
  input  logic                           read_close,

  output logic [FLOWS-1:0]               open,
  output logic [FLOWS-1:0]               policy,
  output logic [FLOWS-1:0][31:0]         head,
  output logic [FLOWS-1:0][9:0]          gap,
  output logic [FLOWS-1:0][9:0]          tail,
  output logic [FLOWS-1:0]               fin_known,
  output logic [FLOWS-1:0][31:0]         fin_seq,
  output logic [FLOWS-1:0]               fin_due,
  output logic [FLOWS-1:0]               fin_below,
  output logic [FLOWS-1:0][RING_ROWS-1:0] current,
  output logic [FLOWS-1:0][RING_ROWS-1:0][COUNT_W-1:0] lead
);

  for (genvar f = 0; f < FLOWS; f++) begin : g_flow
    logic flow_clk;
    logic at_p1;
    logic at_p3;
    logic at_p4;
    logic at_read;
    logic opening;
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

    assign at_p1 = p1_touch && (p1_flow == FLOW_W'(f));
    assign at_p3 = p3_touch && (p3_flow == FLOW_W'(f));
    assign at_p4 = p4_touch && (p4_flow == FLOW_W'(f));
    assign at_read = read_touch && (read_flow == FLOW_W'(f));
    assign opening = at_p1 && open_write;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || at_p1 || at_p3 || at_p4 || at_read),
      .test_enable (scan_en),
      .gated_clk   (flow_clk)
    );

    // open and policy
    always_ff @(posedge flow_clk) begin
      if (!rst_n) begin
        open_q <= 1'b0;
      end else if (opening) begin
        open_q <= 1'b1;
      end else if (at_read && read_close) begin
        open_q <= 1'b0;
      end
    end

    always_ff @(posedge flow_clk) begin
      if (opening) begin
        policy_q <= open_policy;
      end
    end

    // head and gap to tail
    always_ff @(posedge flow_clk) begin
      if (opening) begin
        head_q <= open_seq;
      end else if (at_p4) begin
        head_q <= new_head;
      end
    end

    always_ff @(posedge flow_clk) begin
      if (opening) begin
        gap_q <= '0;
      end else if (at_p4) begin
        gap_q <= new_gap;
      end else if (at_read) begin
        gap_q <= read_gap;
      end
    end

    // low tail bits, kept beside the gap for the read addresses and the
    // window end
    always_ff @(posedge flow_clk) begin
      if (opening) begin
        tail_q <= open_seq[9:0];
      end else if (at_read) begin
        tail_q <= read_tail;
      end
    end

    // fin offset
    always_ff @(posedge flow_clk) begin
      if (at_p1 && fin_write) begin
        fin_known_q <= 1'b1;
      end else if (opening) begin
        fin_known_q <= 1'b0;
      end
    end

    always_ff @(posedge flow_clk) begin
      if (at_p1 && fin_write) begin
        fin_seq_q <= fin_value;
      end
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
      assign clear = at_read && read_leaves_row && (read_row == ROW_W'(r));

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
    assign policy[f] = policy_q;
    assign head[f] = head_q;
    assign gap[f] = gap_q;
    assign tail[f] = tail_q;
    assign fin_known[f] = fin_known_q;
    assign fin_seq[f] = fin_seq_q;
    assign fin_due[f] = fin_due_q;
    assign fin_below[f] = fin_below_q;
    assign current[f] = current_q;
    assign lead[f] = lead_q;
  end

endmodule
