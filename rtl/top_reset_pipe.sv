// Core reset synchronizer and its pipelined copies, one for each destination
module top_reset_pipe #(
  parameter int COPIES = 1
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  output logic              early_rst_n,
  output logic [COPIES-1:0] copy_rst_n
);

  logic synced_rst_n;
  logic synced_last_rst_n;

  sync_cell u_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (synced_rst_n)
  );

  // A pulse that the synchronizer sees at one edge only is stretched to two
  // cycles, the shortest reset that the core is built for. Every copy then
  // overlaps every other, so no partition leaves reset before the counters.
  always_ff @(posedge core_clk) begin
    synced_last_rst_n <= synced_rst_n;
    early_rst_n <= synced_rst_n & synced_last_rst_n;
  end

  // The copies are equal registers on purpose. Each is placed next to its
  // partition to cut the reset fan-out, so synthesis must not merge them.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic copy;

    always_ff @(posedge core_clk) begin
      copy <= early_rst_n;
    end

    assign copy_rst_n[i] = copy;
  end

endmodule
