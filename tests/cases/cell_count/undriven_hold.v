module goby_olu (clk, scan_en, data_in, data_out);
  input clk;
  input scan_en;
  input data_in;
  output data_out;
  wire floating;
  wire held;

  BUFx2_ASAP7_75t_R hold1 (.A(floating), .Y(held));
  SDFHx1_ASAP7_75t_R _10_ (.CLK(clk), .D(held), .SE(scan_en), .SI(data_in), .QN(data_out));
endmodule
