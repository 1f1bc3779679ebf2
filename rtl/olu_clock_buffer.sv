// Clock buffer from the kit, kept as an instance so the flow can find it.
module olu_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_R u_buffer (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
