module small_block (clk, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire q0;
  wire q1;
  wire q2;
  wire repeated;
  wire gated_clk;
  wire \leaf[0] ;

  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(\leaf[0] ));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(\leaf[0] ), .ENA(data_in), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R first (.CLK(\leaf[0] ), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  HB1xp67_ASAP7_75t_R hold_delay (.A(q0), .Y(repeated));
  SDFHx1_ASAP7_75t_SL second (.CLK(gated_clk), .D(q0), .SE(scan_en), .SI(repeated), .QN(q1));
  INVx1_ASAP7_75t_R output_inverter (.A(q1), .Y(scan_out[0]));
  DFFHQNx1_ASAP7_75t_R third (.CLK(clk), .D(q1), .QN(q2));
  BUFx2_ASAP7_75t_R feed (.A(scan_in[1]), .Y(scan_out[1]));
  NAND2xp5_ASAP7_75t_R logic (.A(q2), .B(q0), .Y(data_out));
endmodule
