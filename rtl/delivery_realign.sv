// Byte realigner: moves the read's first byte to lane 0
module delivery_realign
  import reasm_pkg::*;
(
  input  logic [READ_W-1:0] read_data,
  input  logic [2:0]        offset,
  output logic [DATA_W-1:0] beat_data
);

  logic [READ_W-1:0] by_one;
  logic [READ_W-1:0] by_two;
  logic [READ_W-1:0] by_four;

  // three levels of byte shift
  assign by_one = offset[0] ? {8'h00, read_data[READ_W-1:8]} : read_data;
  assign by_two = offset[1] ? {16'h0000, by_one[READ_W-1:16]} : by_one;
  assign by_four = offset[2] ? {32'h0000_0000, by_two[READ_W-1:32]} : by_two;

  assign beat_data = by_four[DATA_W-1:0];

endmodule
