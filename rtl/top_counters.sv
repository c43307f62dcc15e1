// Event counters and flags of the slices, and their snapshot for the AHB
// side. Slice events are registered first. Each 32-bit counter adds in two
// halves, with the carry out of the low half registered and added into the
// high half a cycle later, so the true count is {high, low} plus the pending
// carry at bit 16. A snapshot request, synchronized from hclk, copies every
// counter (carry included) and flag in one cycle and is then acknowledged.
// With the held clear bit the counters restart from the events of that cycle.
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

  localparam int BYTE_COUNTERS = 4;
  localparam int PULSE_COUNTERS = COUNTERS - BYTE_COUNTERS;

  logic [COUNT_W-1:0] byte_events [SLICES][BYTE_COUNTERS];
  logic [PULSE_COUNTERS-1:0] pulse_events [SLICES];
  logic [15:0]        event_count [SLICES][COUNTERS];
  logic [15:0]        count_low [SLICES][COUNTERS];
  logic [15:0]        count_high [SLICES][COUNTERS];
  logic               carry [SLICES][COUNTERS];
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
      byte_events[s][0] <= ev_accepted[s*COUNT_W +: COUNT_W];
      byte_events[s][1] <= ev_duplicate[s*COUNT_W +: COUNT_W];
      byte_events[s][2] <= ev_beyond[s*COUNT_W +: COUNT_W];
      byte_events[s][3] <= ev_overwritten[s*COUNT_W +: COUNT_W];
      pulse_events[s] <= {ev_rejected_closed[s], ev_rejected_syn[s], ev_closed[s], ev_opened[s], ev_notice[s]};
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < BYTE_COUNTERS; c++) begin
        event_count[s][c] = 16'(byte_events[s][c]);
      end
      for (int c = 0; c < PULSE_COUNTERS; c++) begin
        event_count[s][BYTE_COUNTERS + c] = 16'(pulse_events[s][c]);
      end
    end
  end

  // counters in two halves
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (!core_rst_n) begin
          carry[s][c] <= 1'b0;
          count_low[s][c] <= '0;
          count_high[s][c] <= '0;
        end else if (restart) begin
          carry[s][c] <= 1'b0;
          count_low[s][c] <= event_count[s][c];
          count_high[s][c] <= '0;
        end else begin
          {carry[s][c], count_low[s][c]} <= 17'(count_low[s][c]) + 17'(event_count[s][c]);
          count_high[s][c] <= count_high[s][c] + 16'(carry[s][c]);
        end
      end
    end
  end

  // flags: beyond-window drop, rejected syn, rejected closed-flow segment
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      flag_events[s] = byte_events[s][2] != '0;
      flag_events[SLICES + s] = pulse_events[s][3];
      flag_events[2*SLICES + s] = pulse_events[s][4];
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
          snapshot_counts[(s*COUNTERS + c)*32 +: 32] <= {count_high[s][c] + 16'(carry[s][c]), count_low[s][c]};
        end
      end
      snapshot_flags <= flags;
    end
  end

endmodule
