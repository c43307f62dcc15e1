// Delivery mutant 106 against the original, both driven alike. The rule
// assumed is that a slice answers every grant with bytes or with fin, which
// is how the slice's read-out is specified (Release and read-out: a read
// without bytes and fin needs a grant that finds nothing ready, and delivery
// grants only reads that the notices show).
module delivery_106_proof
  import reasm_pkg::*;
  import delivery_proof_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  delivery_inputs_t  inputs
);

  logic                 first;
  delivery_registers_t  agree;

  delivery_pair u_pair (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .copy_inputs ('{inputs, inputs}),
    .may_differ  ('0),
    .first       (first),
    .agree       (agree)
  );

  // the rule: every read returns bytes or fin
`ifndef WITHOUT_RULE
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      assume (!inputs.rd_valid[s] || (inputs.rd_bytes[s*COUNT_W +: COUNT_W] != '0) || inputs.rd_fin[s]);
    end
  end

  // Strengthening: the registered read has bytes or fin, so neither copy
  // discards.
  always_comb begin
    if (!first) begin
      assert (!u_pair.g_copy[0].g_unit.u_delivery.u_merge.read_valid
              || (u_pair.g_copy[0].g_unit.u_delivery.u_merge.read_bytes != '0)
              || u_pair.g_copy[0].g_unit.u_delivery.u_merge.read_fin);
    end
  end
`endif

endmodule
