// First cycle of a proof: both copies power up alike and are reset
module proof_start #(
  parameter int WIDTH = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [WIDTH-1:0]  agree,
  output logic              first
);

  initial first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (agree == '1);
    end
  end

endmodule
