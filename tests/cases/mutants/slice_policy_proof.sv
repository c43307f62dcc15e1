// The slice reads in_policy only with in_valid: two copies of its input
// queue, the slice's only reader of in_policy, take the same inputs but for
// in_policy, which may differ wherever in_valid is low. Every output must
// still agree. This carries top mutant 17 from the top's ports to the slices.
module slice_policy_proof
  import reasm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [FLOW_W-1:0]    in_flow,
  input  logic [31:0]          in_seq,
  input  logic [DATA_W-1:0]    in_data,
  input  logic [KEEP_W-1:0]    in_keep,
  input  logic                 in_sop,
  input  logic                 in_syn,
  input  logic                 in_fin,
  input  logic                 in_policy,
  input  logic                 in_policy_other,
  input  logic                 take
);

  localparam int OUT_W = 2 + FLOW_W + FLOW_W + 32 + DATA_W + KEEP_W + COUNT_W + 4;

  logic [OUT_W-1:0] out_original;
  logic [OUT_W-1:0] out_other;

  slice_input_queue u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_flow     (in_flow),
    .in_seq      (in_seq),
    .in_data     (in_data),
    .in_keep     (in_keep),
    .in_sop      (in_sop),
    .in_syn      (in_syn),
    .in_fin      (in_fin),
    .in_policy   (in_policy),
    .in_ready    (out_original[0]),
    .take        (take),
    .load_flow   (out_original[1 +: FLOW_W]),
    .p1_valid    (out_original[1 + FLOW_W]),
    .p1_flow     (out_original[2 + FLOW_W +: FLOW_W]),
    .p1_seq      (out_original[2 + 2*FLOW_W +: 32]),
    .p1_data     (out_original[34 + 2*FLOW_W +: DATA_W]),
    .p1_keep     (out_original[34 + 2*FLOW_W + DATA_W +: KEEP_W]),
    .p1_keep_end (out_original[34 + 2*FLOW_W + DATA_W + KEEP_W +: COUNT_W]),
    .p1_sop      (out_original[OUT_W-4]),
    .p1_syn      (out_original[OUT_W-3]),
    .p1_fin      (out_original[OUT_W-2]),
    .p1_policy   (out_original[OUT_W-1])
  );

  slice_input_queue u_other (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_flow     (in_flow),
    .in_seq      (in_seq),
    .in_data     (in_data),
    .in_keep     (in_keep),
    .in_sop      (in_sop),
    .in_syn      (in_syn),
    .in_fin      (in_fin),
    .in_policy   (in_policy_other),
    .in_ready    (out_other[0]),
    .take        (take),
    .load_flow   (out_other[1 +: FLOW_W]),
    .p1_valid    (out_other[1 + FLOW_W]),
    .p1_flow     (out_other[2 + FLOW_W +: FLOW_W]),
    .p1_seq      (out_other[2 + 2*FLOW_W +: 32]),
    .p1_data     (out_other[34 + 2*FLOW_W +: DATA_W]),
    .p1_keep     (out_other[34 + 2*FLOW_W + DATA_W +: KEEP_W]),
    .p1_keep_end (out_other[34 + 2*FLOW_W + DATA_W + KEEP_W +: COUNT_W]),
    .p1_sop      (out_other[OUT_W-4]),
    .p1_syn      (out_other[OUT_W-3]),
    .p1_fin      (out_other[OUT_W-2]),
    .p1_policy   (out_other[OUT_W-1])
  );

  // Both copies power up alike and are reset at the first edge.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (u_original.write_ptr == u_other.write_ptr);
      assume (u_original.read_ptr == u_other.read_ptr);
      assume (u_original.waiting == u_other.waiting);
      assume (u_original.in_ready == u_other.in_ready);
      assume (u_original.p1_valid == u_other.p1_valid);
      assume (u_original.p1_ctrl == u_other.p1_ctrl);
      for (int e = 0; e < 6; e++) begin
        assume (u_original.entry[e] == u_other.entry[e]);
      end
    end
  end

  // in_policy differs only without in_valid
`ifndef WITHOUT_RULE
  always_comb begin
    if (in_valid) begin
      assume (in_policy_other == in_policy);
    end
  end
`endif

  // ports, and strengthening: the copies agree in every register
  always_comb begin
    assert (out_original == out_other);
    if (!first) begin
      assert (u_original.write_ptr == u_other.write_ptr);
      assert (u_original.read_ptr == u_other.read_ptr);
      assert (u_original.waiting == u_other.waiting);
      assert (u_original.p1_ctrl == u_other.p1_ctrl);
      for (int e = 0; e < 6; e++) begin
        assert (u_original.entry[e] == u_other.entry[e]);
      end
    end
  end

endmodule
