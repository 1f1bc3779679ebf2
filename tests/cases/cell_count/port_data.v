module goby_olu (clk, scan_en, frag_data, launch, status, bank_scan_in);
  input clk;
  input scan_en;
  input frag_data;
  output launch;
  output status;
  input bank_scan_in;
  wire data_buffered;
  wire data_held;
  wire q0;
  wire q0_far;
  wire q0_farther;
  wire launch_early;
  wire enable_buffered;
  wire enable_tree;
  wire tie_high;
  wire bank_scan_held;
  wire bank_scan_out;
  wire bank_idle;
  wire spare;

  // INTAKE
  BUFx2_ASAP7_75t_R input1 (.A(frag_data), .Y(data_buffered));
  BUFx2_ASAP7_75t_R hold4 (.A(data_buffered), .Y(data_held));
  SDFHx1_ASAP7_75t_R \u_intake.data_q$_DFF_P_  (.CLK(clk), .D(data_held), .SE(enable_tree), .SI(bank_scan_out), .QN(q0));

  // LAUNCH
  BUFx4_ASAP7_75t_R load_slew12 (.A(q0), .Y(q0_far));
  BUFx2_ASAP7_75t_R max_length3 (.A(q0_far), .Y(q0_farther));
  TIEHIx1_ASAP7_75t_R \u_intake.data_q$_DFF_P__1  (.H(tie_high));
  AND3x1_ASAP7_75t_R _20_ (.A(q0_far), .B(q0_farther), .C(tie_high), .Y(launch_early));
  BUFx2_ASAP7_75t_R output2 (.A(launch_early), .Y(launch));
  BUFx2_ASAP7_75t_R mystery9 (.A(launch_early), .Y(spare));

  // SCAN ENABLE
  BUFx2_ASAP7_75t_R input3 (.A(scan_en), .Y(enable_buffered));
  BUFx4_ASAP7_75t_R rebuffer5 (.A(enable_buffered), .Y(enable_tree));

  // PARTITION
  BUFx2_ASAP7_75t_R hold6 (.A(bank_scan_in), .Y(bank_scan_held));
  olu_bank u_bank0 (.clk(clk), .scan_en(enable_tree), .scan_in(bank_scan_held), .scan_out(bank_scan_out),
    .idle(bank_idle));
  BUFx2_ASAP7_75t_R hold7 (.A(bank_idle), .Y(status));
endmodule
