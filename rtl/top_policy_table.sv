// Core copy of the policy table, loaded from the AHB side's held copy
module top_policy_table
  import reasm_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic                      table_request,
  input  logic [SLICES*FLOWS-1:0]   table_held,
  output logic                      table_acknowledge,

  output logic [SLICES*FLOWS-1:0]   policy_table,
  output logic                      table_loaded
);

  logic request;
  logic armed;
  logic take;

  sync_cell u_request_sync (
    .clk (core_clk),
    .d   (table_request),
    .q   (request)
  );

  // A request still high as the core leaves reset was raised before the
  // reset ended and may hold a table without the writes made during it. We
  // acknowledge it without taking it, so the table is loaded only from a
  // request raised after the core has seen the line low.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!request) begin
      armed <= 1'b1;
    end
  end

  // four-phase: take the held table once per request, acknowledge until it drops
  assign take = request && !table_acknowledge && armed;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      table_acknowledge <= 1'b0;
      table_loaded <= 1'b0;
      policy_table <= '0;
    end else begin
      table_acknowledge <= request;
      if (take) begin
        table_loaded <= 1'b1;
        policy_table <= table_held;
      end
    end
  end

endmodule
