// The slice reads in_policy only with in_valid: two copies of its input
// queue, the slice's only reader of in_policy, take the same inputs but for
// in_policy, which may differ wherever in_valid is low. Every output must
// still agree. This carries top mutant 17 from the top's ports to the slices.
module slice_policy_proof
  import reasm_pkg::*;
(
  input  logic                 clk, rst_n,
  input  logic                 in_valid, in_sop, in_syn, in_fin, take,
  input  logic                 in_policy, in_policy_other,
  input  logic [FLOW_W-1:0]    in_flow,
  input  logic [31:0]          in_seq,
  input  logic [DATA_W-1:0]    in_data,
  input  logic [KEEP_W-1:0]    in_keep
);

  localparam int OUT_W = 2 + FLOW_W + FLOW_W + 32 + DATA_W + KEEP_W + COUNT_W + 4;

  // Copy 0 takes in_policy and copy 1 in_policy_other. The other inputs
  // connect by name.
  logic             policy [2];
  logic [OUT_W-1:0] out [2];

  assign policy[0] = in_policy;
  assign policy[1] = in_policy_other;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    slice_input_queue u_queue (
      .*,
      .scan_en     (1'b0),
      .in_policy   (policy[c]),
      .in_ready    (out[c][0]),
      .load_flow   (out[c][1 +: FLOW_W]),
      .p1_valid    (out[c][1 + FLOW_W]),
      .p1_flow     (out[c][2 + FLOW_W +: FLOW_W]),
      .p1_seq      (out[c][2 + 2*FLOW_W +: 32]),
      .p1_data     (out[c][34 + 2*FLOW_W +: DATA_W]),
      .p1_keep     (out[c][34 + 2*FLOW_W + DATA_W +: KEEP_W]),
      .p1_keep_end (out[c][34 + 2*FLOW_W + DATA_W + KEEP_W +: COUNT_W]),
      .p1_sop      (out[c][OUT_W-4]),
      .p1_syn      (out[c][OUT_W-3]),
      .p1_fin      (out[c][OUT_W-2]),
      .p1_policy   (out[c][OUT_W-1])
    );
  end

  // register agreement, the six queue entries last
  logic [11:0] agree;

  always_comb begin
    agree[0] = g_copy[0].u_queue.write_ptr == g_copy[1].u_queue.write_ptr;
    agree[1] = g_copy[0].u_queue.read_ptr == g_copy[1].u_queue.read_ptr;
    agree[2] = g_copy[0].u_queue.waiting == g_copy[1].u_queue.waiting;
    agree[3] = g_copy[0].u_queue.in_ready == g_copy[1].u_queue.in_ready;
    agree[4] = g_copy[0].u_queue.p1_valid == g_copy[1].u_queue.p1_valid;
    agree[5] = g_copy[0].u_queue.p1_ctrl == g_copy[1].u_queue.p1_ctrl;
    for (int e = 0; e < 6; e++) begin
      agree[6 + e] = g_copy[0].u_queue.entry[e] == g_copy[1].u_queue.entry[e];
    end
  end

  logic first;

  proof_start #(
    .WIDTH (12)
  ) u_start (
    .clk   (clk),
    .rst_n (rst_n),
    .agree (agree),
    .first (first)
  );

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
    assert (out[0] == out[1]);
    if (!first) begin
      for (int i = 0; i < 12; i++) begin
        assert (agree[i]);
      end
    end
  end

endmodule
