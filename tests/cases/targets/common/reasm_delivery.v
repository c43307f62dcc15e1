// Netlist for the test of scripts/check_targets.py
module reasm_delivery(core_clk);
  input core_clk;
  wire n1;
  DFFHQNx1_ASAP7_75t_L \u_skid.data[0]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_skid.data[1]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_skid.data[2]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_skid.data[3]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_skid.data[4]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_skid.data[5]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_skid.data[6]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_skid.data[7]$_DFF_P_  (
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
endmodule
