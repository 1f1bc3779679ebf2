module goby_olu (clk, scan_en, scan_in, scan_out, data_in);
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
