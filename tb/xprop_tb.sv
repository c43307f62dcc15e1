// Reset check of a netlist in four states: no control output stays unknown
`timescale 1ns/1ps

module xprop_tb;

  `include "harness.svh"

  int reset_cycles;
  int check_cycles;
  int failed_cycles;

  // clocks at their own periods
  for (genvar i = 0; i < CLOCKS; i++) begin : g_clock
    initial begin
      clock[i] = 1'b0;
      forever #(CLOCK_PERIOD_NS[i] / 2) clock[i] = ~clock[i];
    end
  end

  // Every reset is held for the same number of cycles of the slowest clock
  // and then released at a falling edge of its own domain's clock, so that
  // no release meets a capturing edge. The design description lists each
  // domain's reset in the same place as its clock.
  initial begin
    real slowest_ns;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 200;

    slowest_ns = 0.0;
    for (int i = 0; i < CLOCKS; i++)
      if (CLOCK_PERIOD_NS[i] > slowest_ns)
        slowest_ns = CLOCK_PERIOD_NS[i];

    reset_active = '1;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    scan_in      = '0;
    #(reset_cycles * slowest_ns);
    for (int i = 0; i < RESETS; i++)
      release_reset(i);
  end

  task automatic release_reset(input int index);
    fork
      begin
        @(negedge clock[index < CLOCKS ? index : 0]);
        reset_active[index] = 1'b0;
      end
    join_none
  endtask

  // control outputs from the end of reset on
  initial begin
    failed_cycles = 0;
    wait (reset_active == '0);
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge clock[0]);
      if (unknown_controls(0) != 0) begin
        if (failed_cycles == 0) begin
          $display("XPROP at cycle %0d after reset (%.3f ns):", cycle, $realtime);
          void'(unknown_controls(1));
        end
        failed_cycles++;
      end
    end

    if (failed_cycles != 0) begin
      $error("XPROP FAIL: %0d of %0d cycles after reset have an unknown control output", failed_cycles,
             check_cycles);
    end else begin
      $display("XPROP PASS: %0d control outputs known for %0d cycles after reset", CONTROLS, check_cycles);
    end
    $finish;
  end

endmodule
