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

  // one ingress behind each table
  logic                 ready_original;
  logic                 ready_mutant;
  logic [SLICES-1:0]    valid_original;
  logic [SLICES-1:0]    valid_mutant;
  logic [FLOW_W-1:0]    flow_original;
  logic [FLOW_W-1:0]    flow_mutant;
  logic [31:0]          seq_original;
  logic [31:0]          seq_mutant;
  logic [DATA_W-1:0]    data_original;
  logic [DATA_W-1:0]    data_mutant;
  logic [KEEP_W-1:0]    keep_original;
  logic [KEEP_W-1:0]    keep_mutant;
  logic [2:0]           flags_original;
  logic [2:0]           flags_mutant;
  logic                 policy_original;
  logic                 policy_mutant;

  top_ingress u_ingress_original (
    .core_clk      (core_clk),
    .core_rst_n    (copy_rst_n[0]),
    .ready_rst_n   (early_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (ready_original),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .policy_table  (table_original),
    .table_loaded  (loaded_original),
    .in_ready      (in_ready),
    .in_valid      (valid_original),
    .in_flow       (flow_original),
    .in_seq        (seq_original),
    .in_data       (data_original),
    .in_keep       (keep_original),
    .in_sop        (flags_original[0]),
    .in_syn        (flags_original[1]),
    .in_fin        (flags_original[2]),
    .in_policy     (policy_original)
  );

  top_ingress u_ingress_mutant (
    .core_clk      (core_clk),
    .core_rst_n    (copy_rst_n[0]),
    .ready_rst_n   (early_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (ready_mutant),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .policy_table  (table_mutant),
    .table_loaded  (loaded_mutant),
    .in_ready      (in_ready),
    .in_valid      (valid_mutant),
    .in_flow       (flow_mutant),
    .in_seq        (seq_mutant),
    .in_data       (data_mutant),
    .in_keep       (keep_mutant),
    .in_sop        (flags_mutant[0]),
    .in_syn        (flags_mutant[1]),
    .in_fin        (flags_mutant[2]),
    .in_policy     (policy_mutant)
  );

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
      assume (u_ingress_original.t0_valid == u_ingress_mutant.t0_valid);
      assume (u_ingress_original.t0_data == u_ingress_mutant.t0_data);
      assume (u_ingress_original.t0_keep == u_ingress_mutant.t0_keep);
      assume (u_ingress_original.t0_last == u_ingress_mutant.t0_last);
      assume (u_ingress_original.t0_user == u_ingress_mutant.t0_user);
      assume (ready_original == ready_mutant);
      assume (u_ingress_original.in_segment == u_ingress_mutant.in_segment);
      assume (u_ingress_original.segment_fin == u_ingress_mutant.segment_fin);
      assume (u_ingress_original.segment_flow == u_ingress_mutant.segment_flow);
      assume (seq_original == seq_mutant);
      assume (valid_original == valid_mutant);
      assume (data_original == data_mutant);
      assume (keep_original == keep_mutant);
      assume (flags_original == flags_mutant);
      assume (policy_original == policy_mutant);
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
    assert (ready_original == ready_mutant);
    assert (valid_original == valid_mutant);
    assert (flow_original == flow_mutant);
    assert (seq_original == seq_mutant);
    assert (data_original == data_mutant);
    assert (keep_original == keep_mutant);
    assert (flags_original == flags_mutant);
    if (valid_original != '0) begin
      assert (policy_original == policy_mutant);
    end
  end

  // strengthening: the tables agree once loaded, and the ingress state agrees
  always_comb begin
    if (loaded_original) begin
      assert (table_original == table_mutant);
    end
    assert (u_table_original.u_request_sync.stage1 == u_table_mutant.u_request_sync.stage1);
    assert (u_table_original.u_request_sync.stage2 == u_table_mutant.u_request_sync.stage2);
    assert (u_ingress_original.t0_valid == u_ingress_mutant.t0_valid);
    assert (u_ingress_original.t0_user == u_ingress_mutant.t0_user);
    assert (u_ingress_original.t0_last == u_ingress_mutant.t0_last);
    assert (u_ingress_original.in_segment == u_ingress_mutant.in_segment);
    assert (u_ingress_original.segment_fin == u_ingress_mutant.segment_fin);
    assert (u_ingress_original.segment_flow == u_ingress_mutant.segment_flow);
  end

endmodule
