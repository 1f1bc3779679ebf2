// Clock entry, stagger-group clock muxes, AXI clock divider and reset pipeline.
module olu_clock_reset
  import olu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   s_axi_aresetn,
  input  logic [NUM_COLUMNS-1:0] scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  output logic [NUM_COLUMNS-1:0] group_clk,
  output logic                   axi_clk,
  output logic                   axi_clk_out,
  output logic                   axi_edge_next,
  output logic                   axi_ports_enable,
  output logic                   bank_rst_n,
  output logic                   core_rst_n
);

  // GROUP CLOCKS
  // In capture every group takes scan_clk0; in shift each group takes its own
  // staggered clock.
  olu_clock_mux u_group0_mode_mux (
    .clk0    (clk),
    .clk1    (scan_clk[0]),
    .select  (scan_mode),
    .clk_out (group_clk[0])
  );

  for (genvar k = 1; k < NUM_COLUMNS; k++) begin : g_group
    logic scan_group_clk;

    olu_clock_mux u_shift_mux (
      .clk0    (scan_clk[0]),
      .clk1    (scan_clk[k]),
      .select  (scan_en),
      .clk_out (scan_group_clk)
    );

    olu_clock_mux u_mode_mux (
      .clk0    (clk),
      .clk1    (scan_group_clk),
      .select  (scan_mode),
      .clk_out (group_clk[k])
    );
  end

  // RESET PIPELINE
  // Three stages at the corner. The fourth is each bank's own input
  // register, and core_rst_n is the matching stage for the top's logic, so
  // every part leaves reset on the same edge.
  logic [2:0] reset_stage;

  always_ff @(posedge group_clk[0]) begin
    reset_stage <= {reset_stage[1:0], rst_n};
    core_rst_n  <= reset_stage[2];
  end

  assign bank_rst_n = reset_stage[2];

  // AXI CLOCK
  // The divider stops while the core is in reset, which freezes the control
  // logic and its master instead of resetting them. It has a clock mux of its
  // own so that the layout can clock it early in func, where the AXI registers
  // behind it must line up with the core's, and with the rest of group 0 in
  // the scan modes, where it is an ordinary scan register.
  logic divider_clk;
  logic axi_divide;

  olu_clock_mux u_divider_mux (
    .clk0    (group_clk[0]),
    .clk1    (group_clk[0]),
    .select  (scan_mode),
    .clk_out (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (!core_rst_n) begin
      axi_divide <= 1'b0;
    end else begin
      axi_divide <= !axi_divide;
    end
  end

  // In func the next core edge raises the AXI clock
  assign axi_edge_next = core_rst_n && !axi_divide;

  // AXI PORT ENABLE
  // Gates the AXI handshake outputs through a core reset. In the reset it
  // loads only while core_rst_n, the divider and reset_stage[2] are all low, so
  // core_rst_n is still low one cycle later and the divider cannot rise at the
  // next edge. It falls once the divider has stopped. It rises two core cycles
  // before the divider's first rising edge, so that a transfer frozen by the
  // reset shows at that edge as before, unless the AXI reset is asserted too.
  // Then the slave's registers are only reset at that edge, and the enable
  // rises with it. Every change therefore leaves the AXI ports a whole AXI
  // cycle, which the constraints state as a multicycle path.
  always_ff @(posedge group_clk[0]) begin
    if (!core_rst_n && !axi_divide && !reset_stage[2]) begin
      axi_ports_enable <= reset_stage[1] && s_axi_aresetn;
    end else if (core_rst_n && !axi_divide) begin
      axi_ports_enable <= 1'b1;
    end
  end

  olu_clock_mux u_axi_mux (
    .clk0    (axi_divide),
    .clk1    (scan_clk[0]),
    .select  (scan_mode),
    .clk_out (axi_clk)
  );

  olu_clock_buffer u_axi_out_buffer (
    .clk_in  (axi_clk),
    .clk_out (axi_clk_out)
  );

endmodule
