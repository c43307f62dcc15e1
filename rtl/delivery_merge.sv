// Slice read-out merge and its register. Each slice's fields are ANDed with
// its rd_valid and ORed in two chains, slices 0 and 1 from the north and
// slices 2 and 3 from the south, which meet at the register in the middle
// of the strip. Only one slice returns a read in any cycle.
module delivery_merge
  import reasm_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic [SLICES-1:0]         rd_valid,
  input  logic [SLICES*FLOW_W-1:0]  rd_flow,
  input  logic [SLICES*32-1:0]      rd_seq,
  input  logic [SLICES*COUNT_W-1:0] rd_bytes,
  input  logic [SLICES-1:0]         rd_fin,
  input  logic [SLICES*READ_W-1:0]  rd_data,

  output logic                      read_valid,
  output logic [GFLOW_W-1:0]        read_flow,
  output logic [31:0]               read_seq,
  output logic [COUNT_W-1:0]        read_bytes,
  output logic                      read_fin,
  output logic [READ_W-1:0]         read_data
);

  localparam int HALF = SLICES / 2;

  logic [1:0]               chain_valid;
  logic [FLOW_W-1:0]        chain_flow  [2];
  logic [31:0]              chain_seq   [2];
  logic [COUNT_W-1:0]       chain_bytes [2];
  logic [1:0]               chain_fin;
  logic [READ_W-1:0]        chain_data  [2];
  logic [SLICE_W-1:0]       chain_slice [2];

  // north chain (c = 0) and south chain (c = 1)
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      chain_valid[c] = 1'b0;
      chain_flow[c] = '0;
      chain_seq[c] = '0;
      chain_bytes[c] = '0;
      chain_fin[c] = 1'b0;
      chain_data[c] = '0;
      chain_slice[c] = '0;
      for (int k = 0; k < HALF; k++) begin
        chain_valid[c] = chain_valid[c] | rd_valid[c*HALF + k];
        chain_flow[c] = chain_flow[c] | (rd_flow[(c*HALF + k)*FLOW_W +: FLOW_W] & {FLOW_W{rd_valid[c*HALF + k]}});
        chain_seq[c] = chain_seq[c] | (rd_seq[(c*HALF + k)*32 +: 32] & {32{rd_valid[c*HALF + k]}});
        chain_bytes[c] = chain_bytes[c] | (rd_bytes[(c*HALF + k)*COUNT_W +: COUNT_W] & {COUNT_W{rd_valid[c*HALF + k]}});
        chain_fin[c] = chain_fin[c] | (rd_fin[c*HALF + k] & rd_valid[c*HALF + k]);
        chain_data[c] = chain_data[c] | (rd_data[(c*HALF + k)*READ_W +: READ_W] & {READ_W{rd_valid[c*HALF + k]}});
        chain_slice[c] = chain_slice[c] | (SLICE_W'(c*HALF + k) & {SLICE_W{rd_valid[c*HALF + k]}});
      end
    end
  end

  // chains meet
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= chain_valid[0] | chain_valid[1];
    end
  end

  always_ff @(posedge core_clk) begin
    read_flow <= {chain_flow[0] | chain_flow[1], chain_slice[0] | chain_slice[1]};
    read_seq <= chain_seq[0] | chain_seq[1];
    read_bytes <= chain_bytes[0] | chain_bytes[1];
    read_fin <= chain_fin[0] | chain_fin[1];
    read_data <= chain_data[0] | chain_data[1];
  end

endmodule
