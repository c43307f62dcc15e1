// Delivery mutant 108 against the original, both driven alike as the engine
// drives the delivery. The rule assumed is that every core reset lasts at
// least two cycles (Resets), and the engine adds that the slices' rd_valid is
// low in every cycle after a reset cycle, because the slices' read-out flops
// take an equal copy of the same reset register.
module delivery_108_proof
  import reasm_pkg::*;
  import delivery_proof_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  delivery_inputs_t  inputs
);

  logic                 first;
  delivery_registers_t  may_differ;
  delivery_registers_t  agree;

  delivery_pair u_pair (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .copy_inputs ('{inputs, inputs}),
    .may_differ  (may_differ),
    .first       (first),
    .agree       (agree)
  );

  // reset as sampled at the last two edges; the block was running before
  logic rst_last = 1'b1;
  logic rst_before = 1'b1;

  always_ff @(posedge core_clk) begin
    rst_last <= core_rst_n;
    rst_before <= rst_last;
  end

  // the slices' read-out flops are reset with the delivery
  always_comb begin
    if (!rst_last) begin
      assume (inputs.rd_valid == '0);
    end
  end

  // the rule: a core reset lasts two cycles or more
`ifndef WITHOUT_RULE
  always_comb begin
    assume (!(rst_before && !rst_last && core_rst_n));
  end
`endif

  // Strengthening: the copies differ only in read_valid in the first cycle of
  // a reset, and in FIFO entry 0 while the FIFO is empty and its write
  // pointer is at 0, which the next beat overwrites before it can be read.
  logic read_valid_original;
  logic read_valid_mutant;
  logic fifo_empty_at_0;

  assign read_valid_original = u_pair.g_copy[0].g_unit.u_delivery.u_merge.read_valid;
  assign read_valid_mutant = u_pair.g_copy[1].g_unit.u_delivery.u_merge.read_valid;
  assign fifo_empty_at_0 = u_pair.g_copy[0].g_unit.u_delivery.u_skid.write_pointer == '0
                           && u_pair.g_copy[0].g_unit.u_delivery.u_skid.fill == '0;

  always_comb begin
    may_differ = '0;
    may_differ.read_valid = !rst_last && rst_before;
    may_differ.fifo[0] = fifo_empty_at_0;
  end

  always_comb begin
    if (!first) begin
      assert (!read_valid_original || read_valid_mutant);
    end
  end

endmodule
