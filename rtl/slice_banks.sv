// Payload and bitmap banks. Global row 8 * flow + ring row sits in bank
// (row mod BANKS) at address (row div BANKS); the two rows of one access are
// consecutive, so they always fall into different banks.
module slice_banks
  import reasm_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,

  // bitmap reads of P1, words in P2
  input  logic                         bitmap_read,
  input  logic [FLOW_W+ROW_W-1:0]      bitmap_read_row_a,
  input  logic [FLOW_W+ROW_W-1:0]      bitmap_read_row_b,
  output logic [MACRO_W-1:0]           bitmap_word_a,
  output logic [MACRO_W-1:0]           bitmap_word_b,

  // bitmap writes of P3
  input  logic [FLOW_W+ROW_W-1:0]      write_row_a,
  input  logic [FLOW_W+ROW_W-1:0]      write_row_b,
  input  logic                         row_a_write,
  input  logic                         row_b_write,
  input  logic [MACRO_W-1:0]           bitmap_data_a,
  input  logic [MACRO_W-1:0]           bitmap_data_b,

  // payload writes of P4
  input  logic [FLOW_W+ROW_W-1:0]      payload_write_row_a,
  input  logic [FLOW_W+ROW_W-1:0]      payload_write_row_b,
  input  logic [KEEP_W-1:0]            payload_lanes_a,
  input  logic [KEEP_W-1:0]            payload_lanes_b,
  input  logic [DATA_W-1:0]            payload_data,

  // payload reads of the read-out, rows in the next cycle
  input  logic                         payload_read,
  input  logic [FLOW_W+ROW_W-1:0]      payload_row_a,
  input  logic [FLOW_W+ROW_W-1:0]      payload_row_b,
  output logic [DATA_W-1:0]            payload_data_a,
  output logic [DATA_W-1:0]            payload_data_b
);

  localparam int ROWS_W = FLOW_W + ROW_W;
  localparam int SELECT_W = (BANKS > 2) ? BANK_W : 1;
  localparam int PAYLOAD_MACROS = DATA_W / MACRO_W;

  function automatic logic [SELECT_W-1:0] bank_of(input logic [ROWS_W-1:0] row);
    return SELECT_W'(row % BANKS);
  endfunction

  function automatic logic [MACRO_ADDR_W-1:0] address_of(input logic [ROWS_W-1:0] row);
    return MACRO_ADDR_W'(row / BANKS);
  endfunction

  // bank of each row read, for the data in the next cycle
  logic [SELECT_W-1:0] bitmap_bank_a;
  logic [SELECT_W-1:0] bitmap_bank_b;
  logic [SELECT_W-1:0] payload_bank_a;
  logic [SELECT_W-1:0] payload_bank_b;

  always_ff @(posedge clk) begin
    bitmap_bank_a <= bank_of(bitmap_read_row_a);
    bitmap_bank_b <= bank_of(bitmap_read_row_b);
    payload_bank_a <= bank_of(payload_row_a);
    payload_bank_b <= bank_of(payload_row_b);
  end

  logic [BANKS-1:0][MACRO_W-1:0] bitmap_out;
  logic [BANKS-1:0][DATA_W-1:0]  payload_out;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                    read_a;
    logic                    read_b;
    logic                    write_a;
    logic                    write_b;
    logic                    take_a;
    logic                    take_b;
    logic                    payload_a;
    logic                    payload_b;
    logic [MACRO_ADDR_W-1:0] payload_address;
    logic [KEEP_W-1:0]       lanes;

    assign read_a = (bank_of(bitmap_read_row_a) == SELECT_W'(b));
    assign read_b = (bank_of(bitmap_read_row_b) == SELECT_W'(b));
    assign write_a = (bank_of(write_row_a) == SELECT_W'(b));
    assign write_b = (bank_of(write_row_b) == SELECT_W'(b));
    assign take_a = (bank_of(payload_row_a) == SELECT_W'(b));
    assign take_b = (bank_of(payload_row_b) == SELECT_W'(b));
    assign payload_a = (bank_of(payload_write_row_a) == SELECT_W'(b));
    assign payload_b = (bank_of(payload_write_row_b) == SELECT_W'(b));
    assign payload_address = payload_a ? address_of(payload_write_row_a) : address_of(payload_write_row_b);
    assign lanes = (payload_a ? payload_lanes_a : '0) | (payload_b ? payload_lanes_b : '0);

    // bitmap
    sram_1r1w_128x64 u_bitmap (
      .clk     (clk),
      .scan_en (scan_en),
      .rd_en   (bitmap_read && (read_a || read_b)),
      .rd_addr (read_a ? address_of(bitmap_read_row_a) : address_of(bitmap_read_row_b)),
      .rd_data (bitmap_out[b]),
      .wr_en   ((write_a && row_a_write) || (write_b && row_b_write)),
      .wr_addr (write_a ? address_of(write_row_a) : address_of(write_row_b)),
      .wr_data (write_a ? bitmap_data_a : bitmap_data_b),
      .wr_mask ({MACRO_W{1'b1}})
    );

    // payload, eight byte lanes a macro
    for (genvar k = 0; k < PAYLOAD_MACROS; k++) begin : g_macro
      logic [MACRO_W-1:0] bit_mask;

      for (genvar i = 0; i < 8; i++) begin : g_lane
        assign bit_mask[8*i +: 8] = {8{lanes[8*k + i]}};
      end

      sram_1r1w_128x64 u_payload (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (payload_read && (take_a || take_b)),
        .rd_addr (take_a ? address_of(payload_row_a) : address_of(payload_row_b)),
        .rd_data (payload_out[b][MACRO_W*k +: MACRO_W]),
        .wr_en   (lanes[8*k +: 8] != 8'd0),
        .wr_addr (payload_address),
        .wr_data (payload_data[MACRO_W*k +: MACRO_W]),
        .wr_mask (bit_mask)
      );
    end
  end

  assign bitmap_word_a = bitmap_out[bitmap_bank_a];
  assign bitmap_word_b = bitmap_out[bitmap_bank_b];
  assign payload_data_a = payload_out[payload_bank_a];
  assign payload_data_b = payload_out[payload_bank_b];

endmodule
