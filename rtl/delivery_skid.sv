// Output register and skid buffer of the delivery stream. Every granted read
// is counted as outstanding from its grant until its beat leaves on m_axis
// (or is discarded), and the arbiter may grant only while fewer than
// READS_IN_FLIGHT are outstanding, so the output register and the FIFO
// behind it always have room for every read in flight when m_axis_tready
// falls. Six covers the five cycles from a grant decision to its beat's
// handshake, so one beat a cycle is sustained.
module delivery_skid
  import reasm_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  logic                   granting,
  output logic                   space,

  input  logic                   beat_valid,
  input  logic [DATA_W-1:0]      beat_data,
  input  logic [COUNT_W-1:0]     beat_bytes,
  input  logic                   beat_fin,
  input  logic [31:0]            beat_seq,
  input  logic [GFLOW_W-1:0]     beat_flow,

  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic [DATA_W-1:0]      m_axis_tdata,
  output logic [KEEP_W-1:0]      m_axis_tkeep,
  output logic                   m_axis_tlast,
  output logic [M_TUSER_W-1:0]   m_axis_tuser
);

  localparam int READS_IN_FLIGHT = 6;
  localparam int DEPTH = READS_IN_FLIGHT - 1;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int LEVEL_W = $clog2(READS_IN_FLIGHT + 1);
  localparam int ENTRY_W = DATA_W + COUNT_W + M_TUSER_W;

  typedef logic [ENTRY_W-1:0] entry_t;

  entry_t               fifo [DEPTH];
  entry_t               incoming;
  entry_t               head;
  entry_t               loaded;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [LEVEL_W-1:0]   fill;
  logic [LEVEL_W-1:0]   outstanding;
  logic                 discard;
  logic                 push;
  logic                 fifo_empty;
  logic [KEEP_W-1:0]    head_keep;
  logic [KEEP_W-1:0]    incoming_keep;
  logic [KEEP_W-1:0]    loaded_keep;

  // next state with m_axis_tready low (index 0) and high (index 1)
  logic [1:0]           output_free;
  logic [1:0]           load_from_fifo;
  logic [1:0]           write_fifo;
  logic [1:0]           valid_next;
  logic [POINTER_W-1:0] write_pointer_next [2];
  logic [POINTER_W-1:0] read_pointer_next [2];
  logic [LEVEL_W-1:0]   fill_next [2];
  logic [LEVEL_W-1:0]   outstanding_kept [2];
  logic [LEVEL_W-1:0]   outstanding_next [2];
  logic                 output_load;
  logic                 output_clk;

  // beats with nothing to carry
  assign discard = beat_valid && beat_bytes == '0 && !beat_fin;
  assign push = beat_valid && !discard;
  assign fifo_empty = fill == '0;

  // FIFO
  assign incoming = {beat_data, beat_bytes, beat_fin, beat_seq, beat_flow};
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        head = fifo[i];
      end
    end
  end

  // Every beat is written at the write pointer, which moves only when the
  // beat has to wait. This keeps m_axis_tready off the FIFO's enables.
  always_ff @(posedge core_clk) begin
    if (beat_valid) begin
      fifo[write_pointer] <= incoming;
    end
  end

  // Output register contents, with TKEEP decoded ahead of the choice. The
  // choice depends on the FIFO alone.
  always_comb begin
    for (int lane = 0; lane < KEEP_W; lane++) begin
      head_keep[lane] = head[M_TUSER_W +: COUNT_W] > COUNT_W'(lane);
      incoming_keep[lane] = beat_bytes > COUNT_W'(lane);
    end
  end

  assign loaded = fifo_empty ? incoming : head;
  assign loaded_keep = fifo_empty ? incoming_keep : head_keep;

  // m_axis_tready comes late in the cycle, so each control register that
  // depends on it takes both outcomes from this block and uses m_axis_tready
  // only as the select of its last multiplexer.
  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      output_free[ready] = !m_axis_tvalid || ready != 0;
      load_from_fifo[ready] = output_free[ready] && !fifo_empty;
      write_fifo[ready] = push && !(output_free[ready] && fifo_empty);
      valid_next[ready] = output_free[ready] ? (!fifo_empty || push) : 1'b1;

      write_pointer_next[ready] = write_pointer;
      if (write_fifo[ready]) begin
        write_pointer_next[ready] = (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      read_pointer_next[ready] = read_pointer;
      if (load_from_fifo[ready]) begin
        read_pointer_next[ready] = (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill_next[ready] = fill + LEVEL_W'(write_fifo[ready]) - LEVEL_W'(load_from_fifo[ready]);

      // reads in flight, from grant to handshake or discard, with the late grant added last
      outstanding_kept[ready] = outstanding - LEVEL_W'(discard) - LEVEL_W'(m_axis_tvalid && ready != 0);
      outstanding_next[ready] = granting ? outstanding_kept[ready] + 1'b1 : outstanding_kept[ready];
    end
  end

  assign space = outstanding < LEVEL_W'(READS_IN_FLIGHT);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      outstanding <= '0;
      m_axis_tvalid <= 1'b0;
    end else begin
      write_pointer <= m_axis_tready ? write_pointer_next[1] : write_pointer_next[0];
      read_pointer <= m_axis_tready ? read_pointer_next[1] : read_pointer_next[0];
      fill <= m_axis_tready ? fill_next[1] : fill_next[0];
      outstanding <= m_axis_tready ? outstanding_next[1] : outstanding_next[0];
      m_axis_tvalid <= m_axis_tready ? valid_next[1] : valid_next[0];
    end
  end

  // The output data registers load through a clock gate, so that
  // m_axis_tready meets one gate and the gate's enable rather than the
  // select of some 600 multiplexers spread along the east edge.
  assign output_load = !m_axis_tvalid || m_axis_tready;

  clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= loaded[ENTRY_W-1 -: DATA_W];
    m_axis_tkeep <= loaded_keep;
    m_axis_tuser <= loaded[M_TUSER_W-1:0];
  end

  // every read leaves as a packet of one beat
  assign m_axis_tlast = m_axis_tvalid;

endmodule
