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
  logic                 handshake;
  logic                 output_free;
  logic                 fifo_empty;
  logic                 load_from_fifo;
  logic                 load_direct;
  logic                 write_fifo;
  logic [KEEP_W-1:0]    head_keep;
  logic [KEEP_W-1:0]    incoming_keep;
  logic [KEEP_W-1:0]    loaded_keep;

  // beats with nothing to carry
  assign discard = beat_valid && beat_bytes == '0 && !beat_fin;
  assign push = beat_valid && !discard;

  assign handshake = m_axis_tvalid && m_axis_tready;
  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign fifo_empty = fill == '0;
  assign load_from_fifo = output_free && !fifo_empty;
  assign load_direct = output_free && fifo_empty && push;
  assign write_fifo = push && !load_direct;

  // reads in flight
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + LEVEL_W'(granting) - LEVEL_W'(handshake) - LEVEL_W'(discard);
    end
  end

  assign space = outstanding < LEVEL_W'(READS_IN_FLIGHT);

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

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (write_fifo) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (load_from_fifo) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + LEVEL_W'(write_fifo) - LEVEL_W'(load_from_fifo);
    end
  end

  // Output register, with TKEEP decoded ahead of the choice. The choice
  // depends on the FIFO alone and m_axis_tready only enables the load.
  always_comb begin
    for (int lane = 0; lane < KEEP_W; lane++) begin
      head_keep[lane] = head[M_TUSER_W +: COUNT_W] > COUNT_W'(lane);
      incoming_keep[lane] = beat_bytes > COUNT_W'(lane);
    end
  end

  assign loaded = fifo_empty ? incoming : head;
  assign loaded_keep = fifo_empty ? incoming_keep : head_keep;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= load_from_fifo || push;
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_free) begin
      m_axis_tdata <= loaded[ENTRY_W-1 -: DATA_W];
      m_axis_tuser <= loaded[M_TUSER_W-1:0];
      m_axis_tkeep <= loaded_keep;
    end
  end

  // every read leaves as a packet of one beat
  assign m_axis_tlast = m_axis_tvalid;

endmodule
