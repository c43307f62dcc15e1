// Read-out of released bytes. The flow for the next grant is picked one
// cycle ahead, round-robin over the flows with reads ready; on a grant the
// slice reads up to 64 bytes from its tail, moves the tail at once and
// returns nine 8-byte words two cycles later. notice_reads counts the reads
// ready over all flows, with the head that P4 writes and net of the grant of
// the current cycle, so that a release reaches delivery one cycle after P4.
module slice_readout
  import reasm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // head update of P4 in this cycle
  input  logic                            p4_valid,
  input  logic [FLOW_W-1:0]               p4_flow,
  input  logic [9:0]                      new_gap,
  input  logic                            new_fin_due,
  input  logic                            new_fin_below,

  // flow context
  input  logic [FLOWS-1:0]                ctx_open,
  input  logic [FLOWS-1:0][31:0]          ctx_head,
  input  logic [FLOWS-1:0][9:0]           ctx_gap,
  input  logic [FLOWS-1:0][9:0]           ctx_tail,
  input  logic [FLOWS-1:0]                ctx_fin_due,
  input  logic [FLOWS-1:0]                ctx_fin_below,

  // context update of the read
  output logic                            read_touch,
  output logic [FLOW_W-1:0]               read_flow,
  output logic [COUNT_W-1:0]              read_bytes,
  output logic [9:0]                      read_gap,
  output logic [9:0]                      read_tail,
  output logic                            read_leaves_row,
  output logic [ROW_W-1:0]                read_row,
  output logic                            read_close,

  // payload reads
  output logic                            payload_read,
  output logic [FLOW_W+ROW_W-1:0]         payload_row_a,
  output logic [FLOW_W+ROW_W-1:0]         payload_row_b,
  input  logic [DATA_W-1:0]               payload_data_a,
  input  logic [DATA_W-1:0]               payload_data_b,

  // delivery port
  output logic [NOTICE_W-1:0]             notice_reads,
  input  logic                            rd_grant,
  output logic                            rd_valid,
  output logic [FLOW_W-1:0]               rd_flow,
  output logic [31:0]                     rd_seq,
  output logic [COUNT_W-1:0]              rd_bytes,
  output logic                            rd_fin,
  output logic [READ_W-1:0]               rd_data,
  output logic                            ev_closed
);


  // first flow of a set after a given one, wrapping round to it last
  function automatic logic [FLOW_W-1:0] next_after(input logic [FLOWS-1:0] ready, input logic [FLOW_W-1:0] last);
    logic [FLOWS-1:0]  later;
    logic [FLOWS-1:0]  search;
    logic [FLOW_W-1:0] choice;
    for (int f = 0; f < FLOWS; f++) begin
      later[f] = ready[f] && (FLOW_W'(f) > last);
    end
    search = (later != '0) ? later : ready;
    choice = '0;
    for (int f = FLOWS - 1; f >= 0; f--) begin
      if (search[f]) begin
        choice = FLOW_W'(f);
      end
    end
    return choice;
  endfunction

  localparam int SUM_W = FLOW_W + 4;

  function automatic logic [3:0] reads_of(input logic [9:0] gap, input logic fin_due, input logic fin_below);
    if (fin_below) begin
      return 4'd1;
    end
    if (gap == '0) begin
      return 4'(fin_due);
    end
    return gap[9:6] + 4'(gap[5:0] != '0);
  endfunction

  // reads ready for each flow, and whether one is left after a read
  logic [FLOWS-1:0]            ready;
  logic [FLOWS-1:0]            more;
  logic [FLOWS-1:0][3:0]       reads;
  logic [SUM_W-1:0]            total;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      ready[f] = ctx_open[f] && ((ctx_gap[f] != '0) || ctx_fin_due[f] || ctx_fin_below[f]);
      more[f] = ctx_open[f] && (ctx_gap[f] > 10'd64) && !ctx_fin_below[f];
      reads[f] = ctx_open[f] ? reads_of(ctx_gap[f], ctx_fin_due[f], ctx_fin_below[f]) : 4'd0;
    end
  end

  // balanced sum over the flows
  logic [2*FLOWS-2:0][SUM_W-1:0] partial;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      partial[FLOWS - 1 + f] = SUM_W'(reads[f]);
    end
    for (int n = FLOWS - 2; n >= 0; n--) begin
      partial[n] = partial[2*n + 1] + partial[2*n + 2];
    end
  end

  assign total = partial[0];

  // read of the picked flow
  logic              pick_valid;
  logic [FLOW_W-1:0] pick_flow;
  logic [FLOW_W-1:0] last_flow;
  logic [9:0]        gap;
  logic [9:0]        tail;
  logic [COUNT_W-1:0] bytes;
  logic              fin;
  logic              granted;

  assign gap = ctx_gap[pick_flow];
  assign tail = ctx_tail[pick_flow];
  assign bytes = (gap > 10'd64) ? 7'd64 : gap[6:0];
  assign fin = ctx_fin_below[pick_flow] || (ctx_fin_due[pick_flow] && (gap <= 10'd64));
  assign granted = rd_grant && pick_valid;

  assign read_touch = granted;
  assign read_flow = pick_flow;
  assign read_bytes = bytes;
  assign read_gap = gap - 10'(bytes);
  assign read_tail = tail + 10'(bytes);
  assign read_leaves_row = ((7'(tail[5:0]) + bytes) > 7'd63);
  assign read_row = tail[8:6];
  assign read_close = fin;

  assign payload_read = granted;
  assign payload_row_a = {pick_flow, tail[8:6]};
  assign payload_row_b = {pick_flow, tail[8:6] + 3'd1};

  // next pick, for both outcomes of the grant
  logic [FLOWS-1:0]  ready_after;
  logic [FLOW_W-1:0] pick_granted;
  logic [FLOW_W-1:0] pick_idle;
  logic [SUM_W-1:0]  total_others;
  logic [3:0]        reads_moved;
  logic              read_other;
  logic [SUM_W-1:0]  total_after;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      ready_after[f] = (pick_flow == FLOW_W'(f)) ? more[f] : ready[f];
    end
  end

  assign pick_granted = next_after(ready_after, pick_flow);
  assign pick_idle = next_after(ready, last_flow);
  // The flow in P4 counts with its new gap and fin state; that gap already
  // holds a read of the same flow in this cycle.
  assign total_others = total - SUM_W'(reads[p4_flow]);
  assign reads_moved = (!ctx_open[p4_flow] || (granted && fin && (pick_flow == p4_flow))) ? 4'd0
                     : reads_of(new_gap, new_fin_due, new_fin_below);
  assign read_other = granted && !(p4_valid && (pick_flow == p4_flow));
  assign total_after = (p4_valid ? (total_others + SUM_W'(reads_moved)) : total) - SUM_W'(read_other);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_flow <= '0;
      last_flow <= '0;
      notice_reads <= '0;
    end else begin
      if (granted) begin
        pick_valid <= (ready_after != '0);
        pick_flow <= pick_granted;
        last_flow <= pick_flow;
      end else begin
        pick_valid <= (ready != '0);
        pick_flow <= pick_idle;
      end
      notice_reads <= (total_after > SUM_W'(7)) ? 3'd7 : total_after[NOTICE_W-1:0];
    end
  end

  // read stage 1: the macros are read
  logic              read_valid;
  logic [FLOW_W-1:0] read_flow_1;
  logic [31:0]       read_head_1;
  logic [9:0]        read_gap_1;
  logic [COUNT_W-1:0] read_bytes_1;
  logic              read_fin_1;
  logic [2:0]        read_word_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bytes_1 <= '0;
      read_fin_1 <= 1'b0;
      ev_closed <= 1'b0;
    end else begin
      read_valid <= rd_grant;
      read_bytes_1 <= granted ? bytes : '0;
      read_fin_1 <= granted && fin;
      ev_closed <= granted && fin;
    end
  end

  always_ff @(posedge clk) begin
    read_flow_1 <= pick_flow;
    read_head_1 <= ctx_head[pick_flow];
    read_gap_1 <= gap;
    read_word_1 <= tail[5:3];
  end

  // read stage 2: the east-edge registers
  logic [2*DATA_W-1:0] rows;

  assign rows = {payload_data_b, payload_data_a};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_bytes <= '0;
      rd_fin <= 1'b0;
    end else begin
      rd_valid <= read_valid;
      rd_bytes <= read_bytes_1;
      rd_fin <= read_fin_1;
    end
  end

  always_ff @(posedge clk) begin
    rd_flow <= read_flow_1;
    rd_seq <= read_head_1 - 32'(read_gap_1);
    rd_data <= READ_W'(rows >> {read_word_1, 6'd0});
  end

endmodule
