// Event counters and flags of the slices, and their snapshot for the AHB
// side. Slice events are registered first, then added into 32-bit counters.
// A snapshot request, synchronized from hclk, copies every counter and flag
// into the held snapshot in one cycle and is then acknowledged. With the
// held clear bit the counters restart from the events of that cycle.
module top_counters
  import reasm_pkg::*;
#(
  localparam int COUNTERS = 9,
  localparam int FLAGS_W = 3 * SLICES
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic [SLICES*COUNT_W-1:0]   ev_accepted,
  input  logic [SLICES*COUNT_W-1:0]   ev_duplicate,
  input  logic [SLICES*COUNT_W-1:0]   ev_beyond,
  input  logic [SLICES*COUNT_W-1:0]   ev_overwritten,
  input  logic [SLICES-1:0]           ev_notice,
  input  logic [SLICES-1:0]           ev_opened,
  input  logic [SLICES-1:0]           ev_closed,
  input  logic [SLICES-1:0]           ev_rejected_syn,
  input  logic [SLICES-1:0]           ev_rejected_closed,

  input  logic                        snapshot_request,
  input  logic                        snapshot_clear,
  output logic                        snapshot_acknowledge,
  output logic [SLICES*COUNTERS*32-1:0] snapshot_counts,
  output logic [FLAGS_W-1:0]          snapshot_flags
);

  logic [COUNT_W-1:0] event_count [SLICES][COUNTERS];
  logic [31:0]        count [SLICES][COUNTERS];
  logic [FLAGS_W-1:0] flags;
  logic [FLAGS_W-1:0] flag_events;
  logic               request;
  logic               take;
  logic               restart;

  sync_cell u_request_sync (
    .clk (core_clk),
    .d   (snapshot_request),
    .q   (request)
  );

  assign take = request && !snapshot_acknowledge;
  assign restart = take && snapshot_clear;

  // slice events, registered at the top
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      event_count[s][0] <= ev_accepted[s*COUNT_W +: COUNT_W];
      event_count[s][1] <= ev_duplicate[s*COUNT_W +: COUNT_W];
      event_count[s][2] <= ev_beyond[s*COUNT_W +: COUNT_W];
      event_count[s][3] <= ev_overwritten[s*COUNT_W +: COUNT_W];
      event_count[s][4] <= COUNT_W'(ev_notice[s]);
      event_count[s][5] <= COUNT_W'(ev_opened[s]);
      event_count[s][6] <= COUNT_W'(ev_closed[s]);
      event_count[s][7] <= COUNT_W'(ev_rejected_syn[s]);
      event_count[s][8] <= COUNT_W'(ev_rejected_closed[s]);
    end
  end

  // counters
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (!core_rst_n) begin
          count[s][c] <= '0;
        end else if (restart) begin
          count[s][c] <= 32'(event_count[s][c]);
        end else begin
          count[s][c] <= count[s][c] + 32'(event_count[s][c]);
        end
      end
    end
  end

  // flags: beyond-window drop, rejected syn, rejected closed-flow segment
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      flag_events[s] = event_count[s][2] != '0;
      flag_events[SLICES + s] = event_count[s][7][0];
      flag_events[2*SLICES + s] = event_count[s][8][0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flags <= '0;
    end else if (restart) begin
      flags <= flag_events;
    end else begin
      flags <= flags | flag_events;
    end
  end

  // snapshot handshake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= request;
    end
  end

  // held snapshot, no reset
  always_ff @(posedge core_clk) begin
    if (take) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < COUNTERS; c++) begin
          snapshot_counts[(s*COUNTERS + c)*32 +: 32] <= count[s][c];
        end
      end
      snapshot_flags <= flags;
    end
  end

endmodule
