// Top mutant 17 against the original: the core copy of the policy table and
// the ingress that reads it, each once as written and once with the mutated
// table, behind one reset pipe. The slices take in_policy only with in_valid,
// so in_policy is compared only then. The rule assumed is that every core
// reset lasts at least two cycles (Resets).
module top_17_proof
  import reasm_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      table_request,
  input  logic [SLICES*FLOWS-1:0]   table_held,
  input  logic                      s_axis_tvalid,
  input  logic [DATA_W-1:0]         s_axis_tdata,
  input  logic [KEEP_W-1:0]         s_axis_tkeep,
  input  logic                      s_axis_tlast,
  input  logic [S_TUSER_W-1:0]      s_axis_tuser,
  input  logic [SLICES-1:0]         in_ready
);

  logic       early_rst_n;
  logic [0:0] copy_rst_n;

  top_reset_pipe #(
    .COPIES (1)
  ) u_reset_pipe (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .early_rst_n (early_rst_n),
    .copy_rst_n  (copy_rst_n)
  );

  // original and mutated policy table
  logic                    acknowledge_original;
  logic                    acknowledge_mutant;
  logic [SLICES*FLOWS-1:0] table_original;
  logic [SLICES*FLOWS-1:0] table_mutant;
  logic                    loaded_original;
  logic                    loaded_mutant;

  top_policy_table u_table_original (
    .core_clk          (core_clk),
    .core_rst_n        (copy_rst_n[0]),
    .table_request     (table_request),
    .table_held        (table_held),
    .table_acknowledge (acknowledge_original),
    .policy_table      (table_original),
    .table_loaded      (loaded_original)
  );

  top_policy_table_mutant u_table_mutant (
    .core_clk          (core_clk),
    .core_rst_n        (copy_rst_n[0]),
    .table_request     (table_request),
    .table_held        (table_held),
    .table_acknowledge (acknowledge_mutant),
    .policy_table      (table_mutant),
    .table_loaded      (loaded_mutant)
  );

  // one ingress behind each table, copy 0 behind the original
  logic [SLICES*FLOWS-1:0] table_copy [2];
  logic                    loaded_copy [2];
  logic                    ready [2];
  logic [SLICES-1:0]       valid [2];
  logic [FLOW_W-1:0]       flow [2];
  logic [31:0]             seq [2];
  logic [DATA_W-1:0]       data [2];
  logic [KEEP_W-1:0]       keep [2];
  logic [2:0]              flags [2];
  logic                    policy [2];

  assign table_copy[0] = table_original;
  assign table_copy[1] = table_mutant;
  assign loaded_copy[0] = loaded_original;
  assign loaded_copy[1] = loaded_mutant;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    top_ingress u_ingress (
      .core_clk      (core_clk),
      .core_rst_n    (copy_rst_n[0]),
      .ready_rst_n   (early_rst_n),
      .s_axis_tvalid (s_axis_tvalid),
      .s_axis_tready (ready[c]),
      .s_axis_tdata  (s_axis_tdata),
      .s_axis_tkeep  (s_axis_tkeep),
      .s_axis_tlast  (s_axis_tlast),
      .s_axis_tuser  (s_axis_tuser),
      .policy_table  (table_copy[c]),
      .table_loaded  (loaded_copy[c]),
      .in_ready      (in_ready),
      .in_valid      (valid[c]),
      .in_flow       (flow[c]),
      .in_seq        (seq[c]),
      .in_data       (data[c]),
      .in_keep       (keep[c]),
      .in_sop        (flags[c][0]),
      .in_syn        (flags[c][1]),
      .in_fin        (flags[c][2]),
      .in_policy     (policy[c])
    );
  end

  // ingress register agreement
  logic [5:0] ingress_agree;

  always_comb begin
    ingress_agree[0] = g_copy[0].u_ingress.t0_valid == g_copy[1].u_ingress.t0_valid;
    ingress_agree[1] = g_copy[0].u_ingress.t0_user == g_copy[1].u_ingress.t0_user;
    ingress_agree[2] = g_copy[0].u_ingress.t0_last == g_copy[1].u_ingress.t0_last;
    ingress_agree[3] = g_copy[0].u_ingress.in_segment == g_copy[1].u_ingress.in_segment;
    ingress_agree[4] = g_copy[0].u_ingress.segment_fin == g_copy[1].u_ingress.segment_fin;
    ingress_agree[5] = g_copy[0].u_ingress.segment_flow == g_copy[1].u_ingress.segment_flow;
  end

  // reset history
  logic first = 1'b1;
  logic rst_last;
  logic rst_before;

  always_ff @(posedge core_clk) begin
    first <= 1'b0;
    rst_last <= core_rst_n;
    rst_before <= rst_last;
  end

  // Both copies power up alike, and the reset input was steady before the
  // first cycle, so the pipe holds no pulse of its own.
  always_comb begin
    if (first) begin
      assume (rst_before == rst_last);
      assume (u_reset_pipe.u_sync.stage1 == rst_last);
      assume (u_reset_pipe.u_sync.stage2 == rst_last);
      assume (u_reset_pipe.early_rst_n == rst_last);
      assume (u_reset_pipe.g_copy[0].copy == rst_last);
      assume (u_table_original.u_request_sync.stage1 == u_table_mutant.u_request_sync.stage1);
      assume (u_table_original.u_request_sync.stage2 == u_table_mutant.u_request_sync.stage2);
      assume (acknowledge_original == acknowledge_mutant);
      assume (loaded_original == loaded_mutant);
      assume (table_original == table_mutant);
      assume (ingress_agree == '1);
      assume (g_copy[0].u_ingress.t0_data == g_copy[1].u_ingress.t0_data);
      assume (g_copy[0].u_ingress.t0_keep == g_copy[1].u_ingress.t0_keep);
      assume (ready[0] == ready[1]);
      assume (seq[0] == seq[1]);
      assume (valid[0] == valid[1]);
      assume (data[0] == data[1]);
      assume (keep[0] == keep[1]);
      assume (flags[0] == flags[1]);
      assume (policy[0] == policy[1]);
    end
  end

  // the rule: a core reset lasts two cycles or more
`ifndef WITHOUT_RULE
  always_comb begin
    if (!first) begin
      assume (!(rst_before && !rst_last && core_rst_n));
    end
  end
`endif

  // what the slices and the AHB side see
  always_comb begin
    assert (acknowledge_original == acknowledge_mutant);
    assert (loaded_original == loaded_mutant);
    assert (ready[0] == ready[1]);
    assert (valid[0] == valid[1]);
    assert (flow[0] == flow[1]);
    assert (seq[0] == seq[1]);
    assert (data[0] == data[1]);
    assert (keep[0] == keep[1]);
    assert (flags[0] == flags[1]);
    if (valid[0] != '0) begin
      assert (policy[0] == policy[1]);
    end
  end

  // strengthening: the tables agree once loaded, and the ingress state agrees
  always_comb begin
    if (loaded_original) begin
      assert (table_original == table_mutant);
    end
    assert (u_table_original.u_request_sync.stage1 == u_table_mutant.u_request_sync.stage1);
    assert (u_table_original.u_request_sync.stage2 == u_table_mutant.u_request_sync.stage2);
    for (int i = 0; i < 6; i++) begin
      assert (ingress_agree[i]);
    end
  end

endmodule
