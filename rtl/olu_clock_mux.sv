// Two-input clock multiplexer built from kit cells for a static select.
module olu_clock_mux (
  input  logic clk0,      // taken while select is low
  input  logic clk1,      // taken while select is high
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_and_or (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
