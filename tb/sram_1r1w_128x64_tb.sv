// Testbench of the 128x64 1R1W memory wrapper
`timescale 1ns/1ps

module sram_1r1w_128x64_tb;

  logic clk = 0;
  logic rd_en = 0;
  logic [6:0] rd_addr = '0;
  logic [63:0] rd_data;
  logic wr_en = 0;
  logic [6:0] wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic [63:0] wr_mask = '0;

  sram_1r1w_128x64 dut (
    .clk     (clk),
    .scan_en (1'b0),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask)
  );

  always #0.5 clk = ~clk;

  logic [63:0] reference [0:127];
  logic [63:0] expected;
  bit expect_valid = 0;
  int errors = 0;
  int reads = 0;
  int same_address = 0;
  bit [63:0] state = 64'h0123_4567_89AB_CDEF;

  function automatic bit [63:0] random64();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  // Inputs change on the falling edge; the read of the last rising edge is checked there too.
  task automatic cycle(bit read, bit [6:0] raddr, bit write, bit [6:0] waddr, bit [63:0] data, bit [63:0] mask);
    @(negedge clk);
    if (expect_valid) begin
      reads++;
      if (rd_data !== expected) begin
        errors++;
        if (errors <= 10)
          $display("BENCH ERROR read data %h, expected %h", rd_data, expected);
      end
    end
    rd_en = read;
    rd_addr = raddr;
    wr_en = write;
    wr_addr = waddr;
    wr_data = data;
    wr_mask = mask;

    // the read sees the word before this edge's write
    expect_valid = read;
    if (read)
      expected = reference[raddr];
    if (read && write && raddr == waddr)
      same_address++;
    if (write)
      reference[waddr] = (reference[waddr] & ~mask) | (data & mask);
  endtask

  initial begin
    bit [63:0] mask;
    bit [63:0] data;
    bit read;
    bit write;

    // fill every word, then read it back
    for (int a = 0; a < 128; a++)
      cycle(0, 0, 1, 7'(a), random64(), '1);
    for (int a = 0; a < 128; a++)
      cycle(1, 7'(a), 0, 0, 0, 0);

    // byte and bit masks
    for (int a = 0; a < 128; a++) begin
      mask = '0;
      mask[8 * (a % 8) +: 8] = 8'hFF;
      cycle(0, 0, 1, 7'(a), random64(), mask);
      data = random64();
      mask = random64();
      cycle(0, 0, 1, 7'(a), data, mask);
      cycle(1, 7'(a), 1, 7'(a), random64(), 64'h0);
      cycle(1, 7'(a), 0, 0, 0, 0);
    end

    // write enable low writes nothing
    for (int a = 0; a < 16; a++)
      cycle(0, 0, 0, 7'(a), random64(), '1);
    for (int a = 0; a < 16; a++)
      cycle(1, 7'(a), 0, 0, 0, 0);

    // read of the word being written returns the old word, the next read the new one
    for (int a = 0; a < 128; a++) begin
      data = random64();
      mask = random64();
      cycle(1, 7'(a), 1, 7'(a), data, mask);
      cycle(1, 7'(a), 0, 0, 0, 0);
    end

    // random traffic, often on one address
    for (int i = 0; i < 4000; i++) begin
      bit [6:0] raddr;
      bit [6:0] waddr;
      raddr = 7'(random64());
      waddr = (random64() % 3 == 0) ? raddr : 7'(random64());
      read = random64() % 4 != 0;
      write = random64() % 2 == 0;
      data = random64();
      mask = random64();
      cycle(read, raddr, write, waddr, data, mask);
    end
    cycle(0, 0, 0, 0, 0, 0);
    cycle(0, 0, 0, 0, 0, 0);

    $display("sram: %0d reads checked, %0d on the address being written, %0d errors", reads, same_address, errors);
    if (errors == 0 && same_address > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
