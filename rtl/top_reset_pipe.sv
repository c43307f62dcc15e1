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

  sync_cell u_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (synced_rst_n)
  );

  // one register per destination, so each can sit next to its partition
  always_ff @(posedge core_clk) begin
    early_rst_n <= synced_rst_n;
    copy_rst_n <= {COPIES{early_rst_n}};
  end

endmodule
