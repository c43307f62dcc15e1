// Delivery mutant 108 against the original, both driven alike as the engine
// drives the delivery. The rule assumed is that every core reset lasts at
// least two cycles (Resets), and the engine adds that the slices' rd_valid is
// low in every cycle after a reset cycle, because the slices' read-out flops
// take an equal copy of the same reset register.
module delivery_108_proof
  import reasm_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic [SLICES*NOTICE_W-1:0]   notice_reads,
  input  logic [SLICES-1:0]            rd_valid,
  input  logic [SLICES*FLOW_W-1:0]     rd_flow,
  input  logic [SLICES*32-1:0]         rd_seq,
  input  logic [SLICES*COUNT_W-1:0]    rd_bytes,
  input  logic [SLICES-1:0]            rd_fin,
  input  logic [SLICES*READ_W-1:0]     rd_data,
  input  logic                         m_axis_tready
);

  logic [SLICES-1:0]          grant_original;
  logic [SLICES-1:0]          grant_mutant;
  logic                       valid_original;
  logic                       valid_mutant;
  logic [DATA_W-1:0]          data_original;
  logic [DATA_W-1:0]          data_mutant;
  logic [KEEP_W-1:0]          keep_original;
  logic [KEEP_W-1:0]          keep_mutant;
  logic                       last_original;
  logic                       last_mutant;
  logic [M_TUSER_W-1:0]       user_original;
  logic [M_TUSER_W-1:0]       user_mutant;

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

  reasm_delivery_mutant u_mutant (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .notice_reads  (notice_reads),
    .rd_grant      (grant_mutant),
    .rd_valid      (rd_valid),
    .rd_flow       (rd_flow),
    .rd_seq        (rd_seq),
    .rd_bytes      (rd_bytes),
    .rd_fin        (rd_fin),
    .rd_data       (rd_data),
    .m_axis_tvalid (valid_mutant),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (data_mutant),
    .m_axis_tkeep  (keep_mutant),
    .m_axis_tlast  (last_mutant),
    .m_axis_tuser  (user_mutant),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // reset as sampled at the last two edges; the block was running before
  logic first = 1'b1;
  logic rst_last = 1'b1;
  logic rst_before = 1'b1;

  always_ff @(posedge core_clk) begin
    first <= 1'b0;
    rst_last <= core_rst_n;
    rst_before <= rst_last;
  end

  // Both copies power up alike and are reset at the first edge.
  always_comb begin
    if (first) begin
      assume (!core_rst_n);
      assume (u_original.u_arbiter.rd_grant == u_mutant.u_arbiter.rd_grant);
      assume (u_original.u_arbiter.last == u_mutant.u_arbiter.last);
      assume (u_original.u_merge.read_valid == u_mutant.u_merge.read_valid);
      assume (u_original.u_merge.read_flow == u_mutant.u_merge.read_flow);
      assume (u_original.u_merge.read_seq == u_mutant.u_merge.read_seq);
      assume (u_original.u_merge.read_bytes == u_mutant.u_merge.read_bytes);
      assume (u_original.u_merge.read_fin == u_mutant.u_merge.read_fin);
      assume (u_original.u_merge.read_data == u_mutant.u_merge.read_data);
      for (int i = 0; i < 5; i++) begin
        assume (u_original.u_skid.fifo[i] == u_mutant.u_skid.fifo[i]);
      end
      assume (u_original.u_skid.write_pointer == u_mutant.u_skid.write_pointer);
      assume (u_original.u_skid.read_pointer == u_mutant.u_skid.read_pointer);
      assume (u_original.u_skid.fill == u_mutant.u_skid.fill);
      assume (u_original.u_skid.outstanding == u_mutant.u_skid.outstanding);
      assume (valid_original == valid_mutant);
      assume (data_original == data_mutant);
      assume (keep_original == keep_mutant);
      assume (user_original == user_mutant);
    end
  end

  // the slices' read-out flops are reset with the delivery
  always_comb begin
    if (!rst_last) begin
      assume (rd_valid == '0);
    end
  end

  // the rule: a core reset lasts two cycles or more
`ifndef WITHOUT_RULE
  always_comb begin
    assume (!(rst_before && !rst_last && core_rst_n));
  end
`endif

  // ports
  always_comb begin
    assert (grant_original == grant_mutant);
    assert (valid_original == valid_mutant);
    assert (data_original == data_mutant);
    assert (keep_original == keep_mutant);
    assert (last_original == last_mutant);
    assert (user_original == user_mutant);
  end

  // Strengthening: the copies differ only in read_valid in the first cycle of
  // a reset, and in FIFO entry 0 while the FIFO is empty and its write
  // pointer is at 0, which the next beat overwrites before it can be read.
  logic [2:0] write_pointer;

  assign write_pointer = u_original.u_skid.write_pointer;

  always_comb begin
    if (!first) begin
      assert ((u_original.u_merge.read_valid == u_mutant.u_merge.read_valid) || (!rst_last && rst_before));
      assert (!u_original.u_merge.read_valid || u_mutant.u_merge.read_valid);
      assert (u_original.u_arbiter.last == u_mutant.u_arbiter.last);
      assert (u_original.u_merge.read_flow == u_mutant.u_merge.read_flow);
      assert (u_original.u_merge.read_seq == u_mutant.u_merge.read_seq);
      assert (u_original.u_merge.read_bytes == u_mutant.u_merge.read_bytes);
      assert (u_original.u_merge.read_fin == u_mutant.u_merge.read_fin);
      assert (u_original.u_merge.read_data == u_mutant.u_merge.read_data);
      assert (write_pointer == u_mutant.u_skid.write_pointer);
      assert (u_original.u_skid.read_pointer == u_mutant.u_skid.read_pointer);
      assert (u_original.u_skid.fill == u_mutant.u_skid.fill);
      assert (u_original.u_skid.outstanding == u_mutant.u_skid.outstanding);
      for (int i = 0; i < 5; i++) begin
        assert ((u_original.u_skid.fifo[i] == u_mutant.u_skid.fifo[i])
                || (i == 0 && write_pointer == '0 && u_original.u_skid.fill == '0));
      end
    end
  end

endmodule
