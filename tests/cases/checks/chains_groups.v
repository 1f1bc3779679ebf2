module two_groups (clk, scan_clk0, scan_clk1, scan_mode, scan_en, scan_in, scan_out);
  input clk;
  input scan_clk0;
  input scan_clk1;
  input scan_mode;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire mode_n;
  wire group0_clk;
  wire group1_clk;
  wire q0;
  wire q1;
  wire held;

  INVx2_ASAP7_75t_R \u_clock_reset.u_group0_mode_mux.u_select_inv  (.A(scan_mode), .Y(mode_n));
  AO22x2_ASAP7_75t_R \u_clock_reset.u_group0_mode_mux.u_and_or  (.A1(scan_clk0), .A2(scan_mode), .B1(clk), .B2(mode_n), .Y(group0_clk));
  AO22x2_ASAP7_75t_R \u_clock_reset.g_group[1].u_mode_mux.u_and_or  (.A1(scan_clk1), .A2(scan_mode), .B1(clk), .B2(mode_n), .Y(group1_clk));
  SDFHx1_ASAP7_75t_R early (.CLK(group0_clk), .D(q1), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  DLLx1_ASAP7_75t_R lockup (.CLK(group0_clk), .D(q0), .Q(held));
  SDFHx1_ASAP7_75t_R late (.CLK(group1_clk), .D(q0), .SE(scan_en), .SI(held), .QN(q1));
  assign scan_out[0] = q1;
endmodule
