// Two deliveries, compared at every port and register
module delivery_pair
  import reasm_pkg::*;
  import delivery_proof_pkg::*;
#(
  parameter bit MUTANT = 1'b1
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  delivery_inputs_t     copy_inputs [2],
  input  delivery_registers_t  may_differ,
  output logic                 first,
  output delivery_registers_t  agree
);

  // Copy 0 is the original. Copy 1 is the mutant, or the original again
  // where only the inputs differ. Each copy connects by name to its own
  // signals below.
  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic [SLICES*NOTICE_W-1:0]  notice_reads;
    logic [SLICES-1:0]           rd_grant, rd_valid, rd_fin;
    logic [SLICES*FLOW_W-1:0]    rd_flow;
    logic [SLICES*32-1:0]        rd_seq;
    logic [SLICES*COUNT_W-1:0]   rd_bytes;
    logic [SLICES*READ_W-1:0]    rd_data;
    logic                        m_axis_tvalid, m_axis_tready, m_axis_tlast;
    logic [DATA_W-1:0]           m_axis_tdata;
    logic [KEEP_W-1:0]           m_axis_tkeep;
    logic [M_TUSER_W-1:0]        m_axis_tuser;
    logic                        scan_en, scan_mode;
    logic [DELIVERY_CHAINS-1:0]  scan_in, scan_out;

    assign {notice_reads, rd_valid, rd_flow, rd_seq, rd_bytes, rd_fin, rd_data, m_axis_tready} = copy_inputs[c];
    assign scan_en = 1'b0;
    assign scan_mode = 1'b0;
    assign scan_in = '0;

    if (c == 1 && MUTANT) begin : g_unit
      reasm_delivery_mutant u_delivery (.*);
    end else begin : g_unit
      reasm_delivery u_delivery (.*);
    end
  end

  // register agreement
  always_comb begin
    agree.rd_grant = g_copy[0].rd_grant == g_copy[1].rd_grant;
    agree.last = g_copy[0].g_unit.u_delivery.u_arbiter.last == g_copy[1].g_unit.u_delivery.u_arbiter.last;
    agree.read_valid = g_copy[0].g_unit.u_delivery.u_merge.read_valid == g_copy[1].g_unit.u_delivery.u_merge.read_valid;
    agree.read_flow = g_copy[0].g_unit.u_delivery.u_merge.read_flow == g_copy[1].g_unit.u_delivery.u_merge.read_flow;
    agree.read_seq = g_copy[0].g_unit.u_delivery.u_merge.read_seq == g_copy[1].g_unit.u_delivery.u_merge.read_seq;
    agree.read_bytes = g_copy[0].g_unit.u_delivery.u_merge.read_bytes == g_copy[1].g_unit.u_delivery.u_merge.read_bytes;
    agree.read_fin = g_copy[0].g_unit.u_delivery.u_merge.read_fin == g_copy[1].g_unit.u_delivery.u_merge.read_fin;
    agree.read_data = g_copy[0].g_unit.u_delivery.u_merge.read_data == g_copy[1].g_unit.u_delivery.u_merge.read_data;
    for (int i = 0; i < 5; i++) begin
      agree.fifo[i] = g_copy[0].g_unit.u_delivery.u_skid.fifo[i] == g_copy[1].g_unit.u_delivery.u_skid.fifo[i];
    end
    agree.write_pointer = g_copy[0].g_unit.u_delivery.u_skid.write_pointer == g_copy[1].g_unit.u_delivery.u_skid.write_pointer;
    agree.read_pointer = g_copy[0].g_unit.u_delivery.u_skid.read_pointer == g_copy[1].g_unit.u_delivery.u_skid.read_pointer;
    agree.fill = g_copy[0].g_unit.u_delivery.u_skid.fill == g_copy[1].g_unit.u_delivery.u_skid.fill;
    agree.outstanding = g_copy[0].g_unit.u_delivery.u_skid.outstanding == g_copy[1].g_unit.u_delivery.u_skid.outstanding;
    agree.m_axis_tvalid = g_copy[0].m_axis_tvalid == g_copy[1].m_axis_tvalid;
    agree.m_axis_tdata = g_copy[0].m_axis_tdata == g_copy[1].m_axis_tdata;
    agree.m_axis_tkeep = g_copy[0].m_axis_tkeep == g_copy[1].m_axis_tkeep;
    agree.m_axis_tuser = g_copy[0].m_axis_tuser == g_copy[1].m_axis_tuser;
  end

  // power-up and reset
  proof_start #(
    .WIDTH ($bits(agree))
  ) u_start (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .agree (agree),
    .first (first)
  );

  // ports
  always_comb begin
    assert (g_copy[0].rd_grant == g_copy[1].rd_grant);
    assert (g_copy[0].m_axis_tvalid == g_copy[1].m_axis_tvalid);
    assert (g_copy[0].m_axis_tdata == g_copy[1].m_axis_tdata);
    assert (g_copy[0].m_axis_tkeep == g_copy[1].m_axis_tkeep);
    assert (g_copy[0].m_axis_tlast == g_copy[1].m_axis_tlast);
    assert (g_copy[0].m_axis_tuser == g_copy[1].m_axis_tuser);
  end

  // Strengthening for the induction: after the first cycle the copies agree
  // in every register that may_differ leaves out. Without the rule only the
  // ports are checked, so that a failing trace ends in a difference at the
  // outputs rather than in a register.
`ifndef WITHOUT_RULE
  always_comb begin
    if (!first) begin
      for (int i = 0; i < $bits(agree); i++) begin
        assert (agree[i] || may_differ[i]);
      end
    end
  end
`endif

endmodule
