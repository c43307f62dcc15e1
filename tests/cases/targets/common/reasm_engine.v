// Netlist for the test of scripts/check_targets.py
module reasm_engine(core_clk);
  input core_clk;
  wire n1;
  reasm_slice \g_slice[0].u_slice  (
    .A(n1),
    .Y(n1)
  );
  reasm_slice \g_slice[1].u_slice  (
    .A(n1),
    .Y(n1)
  );
  reasm_slice \g_slice[2].u_slice  (
    .A(n1),
    .Y(n1)
  );
  reasm_delivery u_delivery (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_ingress.beat[0]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_ingress.beat[1]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_ingress.beat[2]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_ingress.beat[3]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_ingress.beat[4]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_ingress.beat[5]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_ingress.beat[6]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_ingress.beat[7]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_ingress.beat[8]$_DFF_P_  (
    .A(n1),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_ingress.beat[9]$_DFF_P_  (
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
  BUFx2_ASAP7_75t_L _b2 (
    .A(n1),
    .Y(n1)
  );
endmodule
