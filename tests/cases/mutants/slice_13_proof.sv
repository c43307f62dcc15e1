// Slice mutant 13 changes rd_seq only in cycles without rd_valid. Two copies
// of the original delivery take the same inputs, but for rd_seq, which may
// differ wherever rd_valid is low: the outputs must still agree.
module slice_13_proof
  import reasm_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic [SLICES*NOTICE_W-1:0]   notice_reads,
  input  logic [SLICES-1:0]            rd_valid,
  input  logic [SLICES*FLOW_W-1:0]     rd_flow,
  input  logic [SLICES*32-1:0]         rd_seq,
  input  logic [SLICES*32-1:0]         rd_seq_other,
  input  logic [SLICES*COUNT_W-1:0]    rd_bytes,
  input  logic [SLICES-1:0]            rd_fin,
  input  logic [SLICES*READ_W-1:0]     rd_data,
  input  logic                         m_axis_tready
);

  logic [SLICES-1:0]          grant_original;
  logic [SLICES-1:0]          grant_other;
  logic                       valid_original;
  logic                       valid_other;
  logic [DATA_W-1:0]          data_original;
  logic [DATA_W-1:0]          data_other;
  logic [KEEP_W-1:0]          keep_original;
  logic [KEEP_W-1:0]          keep_other;
  logic                       last_original;
  logic                       last_other;
  logic [M_TUSER_W-1:0]       user_original;
  logic [M_TUSER_W-1:0]       user_other;

  reasm_delivery u_original (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .notice_reads  (notice_reads),
    .rd_grant      (grant_original),
    .rd_valid      (rd_valid),
    .rd_flow       (rd_flow),
    .rd_seq        (rd_seq),
    .rd_bytes      (rd_bytes),
    .rd_fin        (rd_fin),
    .rd_data       (rd_data),
    .m_axis_tvalid (valid_original),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (data_original),
    .m_axis_tkeep  (keep_original),
    .m_axis_tlast  (last_original),
    .m_axis_tuser  (user_original),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  reasm_delivery u_other (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .notice_reads  (notice_reads),
    .rd_grant      (grant_other),
    .rd_valid      (rd_valid),
    .rd_flow       (rd_flow),
    .rd_seq        (rd_seq_other),
    .rd_bytes      (rd_bytes),
    .rd_fin        (rd_fin),
    .rd_data       (rd_data),
    .m_axis_tvalid (valid_other),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (data_other),
    .m_axis_tkeep  (keep_other),
    .m_axis_tlast  (last_other),
    .m_axis_tuser  (user_other),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  logic first = 1'b1;

  always_ff @(posedge core_clk) begin
    first <= 1'b0;
  end

  // Both copies power up alike and are reset at the first edge.
  always_comb begin
    if (first) begin
      assume (!core_rst_n);
      assume (u_original.u_arbiter.rd_grant == u_other.u_arbiter.rd_grant);
      assume (u_original.u_arbiter.last == u_other.u_arbiter.last);
      assume (u_original.u_merge.read_valid == u_other.u_merge.read_valid);
      assume (u_original.u_merge.read_flow == u_other.u_merge.read_flow);
      assume (u_original.u_merge.read_seq == u_other.u_merge.read_seq);
      assume (u_original.u_merge.read_bytes == u_other.u_merge.read_bytes);
      assume (u_original.u_merge.read_fin == u_other.u_merge.read_fin);
      assume (u_original.u_merge.read_data == u_other.u_merge.read_data);
      for (int i = 0; i < 5; i++) begin
        assume (u_original.u_skid.fifo[i] == u_other.u_skid.fifo[i]);
      end
      assume (u_original.u_skid.write_pointer == u_other.u_skid.write_pointer);
      assume (u_original.u_skid.read_pointer == u_other.u_skid.read_pointer);
      assume (u_original.u_skid.fill == u_other.u_skid.fill);
      assume (u_original.u_skid.outstanding == u_other.u_skid.outstanding);
      assume (valid_original == valid_other);
      assume (data_original == data_other);
      assume (keep_original == keep_other);
      assume (user_original == user_other);
    end
  end

  // rd_seq differs only without rd_valid
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
`ifndef WITHOUT_RULE
      if (rd_valid[s]) begin
        assume (rd_seq_other[32*s +: 32] == rd_seq[32*s +: 32]);
      end
`else
      if (rd_valid[s] && (s != 0)) begin
        assume (rd_seq_other[32*s +: 32] == rd_seq[32*s +: 32]);
      end
`endif
    end
  end

  // ports
  always_comb begin
    assert (grant_original == grant_other);
    assert (valid_original == valid_other);
    assert (data_original == data_other);
    assert (keep_original == keep_other);
    assert (last_original == last_other);
    assert (user_original == user_other);
  end

  // strengthening: the copies agree in every register
  always_comb begin
    if (!first) begin
      assert (u_original.u_merge.read_valid == u_other.u_merge.read_valid);
      assert (u_original.u_arbiter.last == u_other.u_arbiter.last);
      assert (u_original.u_merge.read_flow == u_other.u_merge.read_flow);
`ifndef WITHOUT_RULE
      assert (u_original.u_merge.read_seq == u_other.u_merge.read_seq);
`endif
      assert (u_original.u_merge.read_bytes == u_other.u_merge.read_bytes);
      assert (u_original.u_merge.read_fin == u_other.u_merge.read_fin);
      assert (u_original.u_merge.read_data == u_other.u_merge.read_data);
      assert (u_original.u_skid.write_pointer == u_other.u_skid.write_pointer);
      assert (u_original.u_skid.read_pointer == u_other.u_skid.read_pointer);
      assert (u_original.u_skid.fill == u_other.u_skid.fill);
      assert (u_original.u_skid.outstanding == u_other.u_skid.outstanding);
      for (int i = 0; i < 5; i++) begin
        assert (u_original.u_skid.fifo[i] == u_other.u_skid.fifo[i]);
      end
    end
  end

endmodule
