// Read-out of released bytes. The flow for the next grant is picked one
// cycle ahead, round-robin over the flows with reads ready; on a grant the
// slice reads up to 64 bytes from its tail, moves the tail at once and
// returns 71 bytes from the start of the tail's ring word two cycles later.
// notice_reads comes from a running count of the reads ready over all flows,
// which P4 and the reads adjust in the cycle they change a flow, so a release
// reaches delivery one cycle after P4.
module slice_readout
  import reasm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // running count of the reads ready, and its next value from P4 without
  // and with a read in this cycle
  output logic [FLOW_W+3:0]               reads_total,
  input  logic [FLOW_W+3:0]               total_idle,
  input  logic [FLOW_W+3:0]               total_read,

  // flow context
  input  logic [FLOWS-1:0]                ctx_open,
  input  logic [FLOWS-1:0][31:0]          ctx_head,
  input  logic [FLOWS-1:0][9:0]           ctx_gap,
  input  logic [FLOWS-1:0][9:0]           ctx_tail,
  input  logic [FLOWS-1:0]                ctx_fin_due,
  input  logic [FLOWS-1:0]                ctx_fin_below,
  input  logic [FLOWS-1:0][COUNT_W-1:0]   ctx_read_bytes,
  input  logic [FLOWS-1:0]                ctx_read_fin,

  // read of this cycle
  output logic                            read_touch,
  output logic [FLOWS-1:0]                read_pick,
  output logic                            picked_p3,
  output logic                            picked_p4,

  // flows of P2 and P3, which move to P3 and P4 at the next edge
  input  logic [FLOW_W-1:0]               p2_flow,
  input  logic [FLOW_W-1:0]               p3_flow,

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

  localparam int SUM_W = FLOW_W + 4;

  // first flow of a set after the one marked in last, wrapping round to it
  function automatic logic [FLOWS-1:0] next_after(input logic [FLOWS-1:0] ready, input logic [FLOWS-1:0] last);
    logic [FLOWS-1:0] above;
    logic [FLOWS-1:0] search;
    logic [FLOWS-1:0] choice;
    for (int f = 0; f < FLOWS; f++) begin
      above[f] = ((last & FLOWS'((1 << f) - 1)) != '0);
    end
    search = ((ready & above) != '0) ? (ready & above) : ready;
    for (int f = 0; f < FLOWS; f++) begin
      choice[f] = search[f] && ((search & FLOWS'((1 << f) - 1)) == '0);
    end
    return choice;
  endfunction

  function automatic logic [NOTICE_W-1:0] saturate(input logic [SUM_W-1:0] count);
    return (count > SUM_W'(7)) ? 3'd7 : count[NOTICE_W-1:0];
  endfunction

  // flows with a read ready, and with one left after a read
  logic [FLOWS-1:0] ready;
  logic [FLOWS-1:0] more;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      ready[f] = ctx_open[f] && ((ctx_gap[f] != '0) || ctx_fin_due[f] || ctx_fin_below[f]);
      more[f] = ctx_open[f] && (ctx_gap[f] > 10'd64) && !ctx_fin_below[f];
    end
  end

  // picked flow, one-hot
  logic              pick_valid;
  logic [FLOWS-1:0]  pick;
  logic [FLOWS-1:0]  last_pick;
  logic [FLOW_W-1:0] pick_flow;
  logic              granted;

  always_comb begin
    pick_flow = '0;
    for (int f = 0; f < FLOWS; f++) begin
      pick_flow = pick_flow | (FLOW_W'(f) & {FLOW_W{pick[f]}});
    end
  end

  // pick is all zero when no flow is picked, so what is written for one flow
  // needs only the grant, and only the pick state itself waits for pick_valid.
  assign granted = rd_grant && pick_valid;
  assign read_touch = rd_grant;
  assign read_pick = pick;

  // the picked flow's read
  logic [8:3]         tail;
  logic [COUNT_W-1:0] bytes;
  logic               fin;

  always_comb begin
    tail = '0;
    bytes = '0;
    fin = 1'b0;
    for (int f = 0; f < FLOWS; f++) begin
      tail = tail | (ctx_tail[f][8:3] & {6{pick[f]}});
      bytes = bytes | (ctx_read_bytes[f] & {COUNT_W{pick[f]}});
      fin = fin || (ctx_read_fin[f] && pick[f]);
    end
  end

  assign payload_read = rd_grant;
  assign payload_row_a = {pick_flow, tail[8:6]};
  assign payload_row_b = {pick_flow, tail[8:6] + 3'd1};

  // next pick, for both outcomes of the grant
  logic [FLOWS-1:0] ready_after;
  logic [FLOWS-1:0] pick_granted;
  logic [FLOWS-1:0] pick_idle;

  assign ready_after = (ready & ~pick) | (more & pick);
  assign pick_granted = next_after(ready_after, pick);
  assign pick_idle = next_after(ready, last_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick <= '0;
      last_pick <= FLOWS'(1);
    end else if (granted) begin
      pick_valid <= (ready_after != '0);
      pick <= pick_granted;
      last_pick <= pick;
    end else begin
      pick_valid <= (ready != '0);
      pick <= pick_idle;
    end
  end

  // Whether the next pick is the flow that enters P3 or P4 at the same
  // edge, so that P3 and P4 learn of a read of their flow without a flow
  // compare behind the pick register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_p3 <= 1'b0;
      picked_p4 <= 1'b0;
    end else if (granted) begin
      picked_p3 <= pick_granted[p2_flow];
      picked_p4 <= pick_granted[p3_flow];
    end else begin
      picked_p3 <= pick_idle[p2_flow];
      picked_p4 <= pick_idle[p3_flow];
    end
  end

  // running count of the reads ready, kept up to date by P4
  logic [SUM_W-1:0] total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
      notice_reads <= '0;
    end else if (granted) begin
      total <= total_read;
      notice_reads <= saturate(total_read);
    end else begin
      total <= total_idle;
      notice_reads <= saturate(total_idle);
    end
  end

  assign reads_total = total;

  // read stage 1: the macros are read
  logic               read_valid;
  logic [FLOWS-1:0]   read_pick_1;
  logic [COUNT_W-1:0] read_bytes_1;
  logic               read_fin_1;
  logic [2:0]         read_word_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bytes_1 <= '0;
      read_fin_1 <= 1'b0;
    end else begin
      read_valid <= rd_grant;
      read_bytes_1 <= bytes;
      read_fin_1 <= rd_grant && fin;
    end
  end

  always_ff @(posedge clk) begin
    read_pick_1 <= pick;
    read_word_1 <= tail[5:3];
  end

  // The read's first byte is the tail before the read. A cycle after the
  // grant the flow's head less its gap is the tail after it, since P4 moves
  // head and gap together, and the flow reads at most once a cycle; the
  // read's bytes then come off too.
  logic [31:0]       read_head;
  logic [9:0]        read_gap;
  logic [FLOW_W-1:0] read_flow;
  logic [10:0]       read_back;

  always_comb begin
    read_head = '0;
    read_gap = '0;
    read_flow = '0;
    for (int f = 0; f < FLOWS; f++) begin
      read_head = read_head | (ctx_head[f] & {32{read_pick_1[f]}});
      read_gap = read_gap | (ctx_gap[f] & {10{read_pick_1[f]}});
      read_flow = read_flow | (FLOW_W'(f) & {FLOW_W{read_pick_1[f]}});
    end
  end

  assign read_back = 11'(read_gap) + 11'(read_bytes_1);

  // The close event and the fin of the read are the same register.
  assign ev_closed = read_fin_1;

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
      rd_bytes <= read_valid ? read_bytes_1 : '0;
      rd_fin <= read_fin_1;
    end
  end

  always_ff @(posedge clk) begin
    rd_flow <= read_flow;
    rd_seq <= read_head - 32'(read_back);
    rd_data <= READ_W'(rows >> {read_word_1, 6'd0});
  end

endmodule
