// Slice mutant 13 changes rd_seq only in cycles without rd_valid. Two copies
// of the original delivery take the same inputs, but for rd_seq, which may
// differ wherever rd_valid is low: the outputs must still agree.
module slice_13_proof
  import reasm_pkg::*;
  import delivery_proof_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  delivery_inputs_t      inputs,
  input  logic [SLICES*32-1:0]  rd_seq_other
);

  delivery_inputs_t  inputs_other;

  always_comb begin
    inputs_other = inputs;
    inputs_other.rd_seq = rd_seq_other;
  end

  delivery_pair #(
    .MUTANT (1'b0)
  ) u_pair (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .copy_inputs ('{inputs, inputs_other}),
    .may_differ  ('0),
    .first       (),
    .agree       ()
  );

  // rd_seq differs only without rd_valid
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
`ifndef WITHOUT_RULE
      if (inputs.rd_valid[s]) begin
        assume (rd_seq_other[32*s +: 32] == inputs.rd_seq[32*s +: 32]);
      end
`else
      if (inputs.rd_valid[s] && (s != 0)) begin
        assume (rd_seq_other[32*s +: 32] == inputs.rd_seq[32*s +: 32]);
      end
`endif
    end
  end

endmodule
