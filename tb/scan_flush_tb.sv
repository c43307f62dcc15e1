// Scan flush of a routed netlist: a random pattern is shifted through every chain
`timescale 1ns/1ps

module scan_flush_tb;

  `include "harness.svh"

  int  cycles;
  int  seed;
  real period_ns;
  logic shift_clock;

  // Every clock runs at the shift period and in phase, because each chain
  // stays in one clock domain.
  assign clock = {CLOCKS{shift_clock}};

  // shift and record
  // Each line holds the outputs seen before the coming edge and the bits
  // sent at it, so an output equals the bit sent as many lines earlier as
  // its chain holds registers.
  initial begin
    logic [CHAINS-1:0] seen;

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 640;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("shift_period_ns=%f", period_ns))
      period_ns = 10.0;
    void'($urandom(seed));

    shift_clock  = 1'b0;
    reset_active = '0;
    scan_mode    = 1'b1;
    scan_en      = 1'b1;
    scan_in      = '0;
    fork
      forever #(period_ns / 2) shift_clock = ~shift_clock;
    join_none

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      seen = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $urandom_range(1);
      $display("SHIFT %0d IN %b OUT %b", cycle, scan_in, seen);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
