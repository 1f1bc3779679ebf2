module olu_top (clk, scan_en, scan_in, scan_out, data_in);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input data_in;
  wire q0;
  wire q1;
  wire next;
  wire link0;
  wire link1;
  wire link2;
  wire crossed;
  wire inverted;
  wire restored;

  SDFHx1_ASAP7_75t_R \u_unit.first$_DFF_P_  (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(q0));
  BUFx2_ASAP7_75t_R hold1 (.A(q0), .Y(link0));
  BUFx3_ASAP7_75t_R rebuffer7 (.A(link0), .Y(link1));
  HB1xp67_ASAP7_75t_R hold2 (.A(link1), .Y(link2));
  INVx1_ASAP7_75t_R _12_ (.A(q0), .Y(next));
  SDFHx1_ASAP7_75t_R \u_unit.second$_DFF_P_  (.CLK(clk), .D(next), .SE(scan_en), .SI(link2), .QN(q1));

  // The inverter pair is not a buffer, so hold3's chain ends at the first inverter.
  BUFx2_ASAP7_75t_R hold3 (.A(q1), .Y(crossed));
  INVx1_ASAP7_75t_R _13_ (.A(crossed), .Y(inverted));
  INVx1_ASAP7_75t_R _14_ (.A(inverted), .Y(restored));
  SDFHx1_ASAP7_75t_R \u_unit.third$_DFF_P_  (.CLK(clk), .D(q1), .SE(scan_en), .SI(restored), .QN(scan_out));
endmodule
