// Ingress registers, segment framing and steering to the slices. T0 registers
// the s_axis ports. T1 keeps the framing of the current segment (flow, fin
// and the running sequence number, 64 more per beat), looks up the flow's
// policy and drives one copy of the beat to every slice with a valid per
// slice. Beats are discarded from reset until a beat with sop, and from a
// beat without sop that follows the end of a segment until the next sop.
module top_ingress
  import reasm_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ready_rst_n,

  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic [DATA_W-1:0]     s_axis_tdata,
  input  logic [KEEP_W-1:0]     s_axis_tkeep,
  input  logic                  s_axis_tlast,
  input  logic [S_TUSER_W-1:0]  s_axis_tuser,

  input  logic [SLICES*FLOWS-1:0] policy_table,
  input  logic                  table_loaded,

  input  logic [SLICES-1:0]     in_ready,
  output logic [SLICES-1:0]     in_valid,
  output logic [FLOW_W-1:0]     in_flow,
  output logic [31:0]           in_seq,
  output logic [DATA_W-1:0]     in_data,
  output logic [KEEP_W-1:0]     in_keep,
  output logic                  in_sop,
  output logic                  in_syn,
  output logic                  in_fin,
  output logic                  in_policy
);

  logic                 t0_valid;
  logic [DATA_W-1:0]    t0_data;
  logic [KEEP_W-1:0]    t0_keep;
  logic                 t0_last;
  logic [S_TUSER_W-1:0] t0_user;

  logic                 t0_sop;
  logic                 t0_fin;
  logic                 t0_syn;
  logic [31:0]          t0_seq;
  logic [GFLOW_W-1:0]   t0_flow;

  logic                 in_segment;
  logic                 segment_fin;
  logic [GFLOW_W-1:0]   segment_flow;
  logic [GFLOW_W-1:0]   flow;
  logic                 accept;

  // T0
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      t0_valid <= 1'b0;
    end else begin
      t0_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  always_ff @(posedge core_clk) begin
    t0_data <= s_axis_tdata;
    t0_keep <= s_axis_tkeep;
    t0_last <= s_axis_tlast;
    t0_user <= s_axis_tuser;
  end

  // Ready takes the reset a cycle ahead of T0, so that no beat is accepted
  // at the edge that clears T0. It also stays low while the ingress copy of
  // the reset is low, which moves with the copy that clears table_loaded, so
  // a reset seen at one edge only cannot raise ready on a stale table_loaded.
  always_ff @(posedge core_clk) begin
    if (!ready_rst_n || !core_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= table_loaded && (&in_ready);
    end
  end

  // T1 framing
  assign {t0_sop, t0_fin, t0_syn, t0_seq, t0_flow} = t0_user;
  assign accept = t0_valid && (t0_sop || in_segment);
  assign flow = t0_sop ? t0_flow : segment_flow;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_segment <= 1'b0;
    end else if (t0_valid) begin
      in_segment <= accept && !t0_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept && t0_sop) begin
      segment_fin <= t0_fin;
      segment_flow <= t0_flow;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      in_seq <= t0_sop ? t0_seq : in_seq + 32'd64;
    end
  end

  // T1 steering
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        in_valid[s] <= accept && flow[SLICE_W-1:0] == SLICE_W'(s);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    in_data <= t0_data;
    in_keep <= t0_keep;
    in_sop <= t0_sop;
    in_syn <= t0_sop && t0_syn;
    in_fin <= t0_last && (t0_sop ? t0_fin : segment_fin);
    in_policy <= policy_table[flow];
  end

  assign in_flow = segment_flow[GFLOW_W-1:SLICE_W];

endmodule
