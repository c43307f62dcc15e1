// Types shared by the delivery proofs
package delivery_proof_pkg;
  import reasm_pkg::*;

  // inputs of a delivery, apart from its clock and reset
  typedef struct packed {
    logic [SLICES*NOTICE_W-1:0] notice_reads;
    logic [SLICES-1:0]          rd_valid;
    logic [SLICES*FLOW_W-1:0]   rd_flow;
    logic [SLICES*32-1:0]       rd_seq;
    logic [SLICES*COUNT_W-1:0]  rd_bytes;
    logic [SLICES-1:0]          rd_fin;
    logic [SLICES*READ_W-1:0]   rd_data;
    logic                       m_axis_tready;
  } delivery_inputs_t;

  // One bit for each register of the delivery, set where the two copies agree.
  // The output registers are included so that one struct covers the power-up
  // state.
  typedef struct packed {
    logic       rd_grant;
    logic       last;
    logic       read_valid;
    logic       read_flow;
    logic       read_seq;
    logic       read_bytes;
    logic       read_fin;
    logic       read_data;
    logic [4:0] fifo;
    logic       write_pointer;
    logic       read_pointer;
    logic       fill;
    logic       outstanding;
    logic       m_axis_tvalid;
    logic       m_axis_tdata;
    logic       m_axis_tkeep;
    logic       m_axis_tuser;
  } delivery_registers_t;

endpackage
