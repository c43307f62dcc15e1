// Netlist for the test of scripts/check_targets.py
module reasm_slice(core_clk);
  input core_clk;
  wire n1;
  fakeregfile_128x64 \u_bank.u_ram  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_core.state[0]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_core.state[1]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  BUFx2_ASAP7_75t_L _b0 (
    .A(n1),
    .Y(n1)
  );
  BUFx2_ASAP7_75t_L _b1 (
    .A(n1),
    .Y(n1)
  );
  INVx1_ASAP7_75t_L _i0 (
    .A(n1),
    .Y(n1)
  );
  NAND2x1_ASAP7_75t_L _n0 (
    .A(n1),
    .Y(n1)
  );
endmodule
