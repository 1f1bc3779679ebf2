module goby_olu (clk, scan_en, data_in, data_out);
  input clk;
  input scan_en;
  input data_in;
  output data_out;
  wire held;

  BUFx2_ASAP7_75t_R hold1 (.A(data_in), .Y(held));
  SDFHx1_ASAP7_75t_R _10_ (clk, held, scan_en, data_in, data_out);
endmodule
