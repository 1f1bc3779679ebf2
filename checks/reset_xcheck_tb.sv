// Four-state check of the control outputs through both resets at power-up and through core resets.
`timescale 1ps/1ps
module reset_xcheck_tb;
  import olu_pkg::*;

  localparam int CORE_HALF_PS = 555;
  localparam int CORE_RESET_CYCLES = 160;
  localparam int AXI_RESET_EDGES = 4;
  localparam int WATCH_CYCLES = 64;
  localparam logic [7:0] FLUSH_TIMEOUT_ADDRESS = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h4F4C_0002;
  localparam logic [31:0] FLUSH_TIMEOUT_RESET = 32'd32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  logic [NUM_LANES-1:0]                 frag_valid = '0;
  logic [NUM_LANES-1:0]                 frag_ready;
  logic [NUM_LANES*FRAG_W-1:0]          frag_data = '0;
  logic [NUM_RELEASE-1:0]               rel_valid = '0;
  logic [NUM_RELEASE-1:0]               rel_ready;
  logic [NUM_RELEASE*REL_W-1:0]         rel_data = '0;
  logic                                 launch_valid;
  logic                                 launch_ready = 1'b1;
  logic [WARP_LANES-1:0]                launch_mask;
  logic [WARP_LANES*FRAG_W-1:0]         launch_data;
  logic                                 s_axi_awvalid = 1'b0;
  logic                                 s_axi_awready;
  logic [7:0]                           s_axi_awaddr = '0;
  logic                                 s_axi_wvalid = 1'b0;
  logic                                 s_axi_wready;
  logic [31:0]                          s_axi_wdata = '0;
  logic [3:0]                           s_axi_wstrb = '0;
  logic                                 s_axi_bvalid;
  logic                                 s_axi_bready = 1'b0;
  logic [1:0]                           s_axi_bresp;
  logic                                 s_axi_arvalid = 1'b0;
  logic                                 s_axi_arready;
  logic [7:0]                           s_axi_araddr = '0;
  logic                                 s_axi_rvalid;
  logic                                 s_axi_rready = 1'b0;
  logic [31:0]                          s_axi_rdata;
  logic [1:0]                           s_axi_rresp;
  logic                                 axi_clk_out;
  logic                                 scan_clk0 = 1'b0;
  logic                                 scan_clk1 = 1'b0;
  logic                                 scan_clk2 = 1'b0;
  logic                                 scan_clk3 = 1'b0;
  logic                                 scan_mode = 1'b0;
  logic                                 scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]               scan_in = '0;
  logic [SCAN_CHAINS-1:0]               scan_out;

  goby_olu dut (.*);

  always #(CORE_HALF_PS) clk = !clk;

  int misses = 0;

  function automatic void miss(input string message);
    misses++;
    if (misses <= 12) $display("MISS %s", message);
  endfunction

  // CONTROL OUTPUTS
  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(frag_ready))    names = {names, " frag_ready"};
    if ($isunknown(rel_ready))     names = {names, " rel_ready"};
    if ($isunknown(launch_valid))  names = {names, " launch_valid"};
    if ($isunknown(launch_mask))   names = {names, " launch_mask"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready))  names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_bvalid))  names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_rvalid))  names = {names, " s_axi_rvalid"};
    if ($isunknown(s_axi_bresp))   names = {names, " s_axi_bresp"};
    if ($isunknown(s_axi_rresp))   names = {names, " s_axi_rresp"};
    if ($isunknown(axi_clk_out))   names = {names, " axi_clk_out"};
    return names;
  endfunction

  // Lanes inside the mask must be known while a warp is offered, and read
  // data while rvalid is high. Everywhere else the data outputs may be X.
  function automatic string unknown_data();
    string names = "";
    if (launch_valid === 1'b1) begin
      for (int lane = 0; lane < WARP_LANES; lane++) begin
        if (launch_mask[lane] === 1'b1 && $isunknown(launch_data[lane*FRAG_W +: FRAG_W]))
          names = {names, $sformatf(" launch_data[lane %0d]", lane)};
      end
    end
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) names = {names, " s_axi_rdata"};
    return names;
  endfunction

  function automatic logic [4:0] axi_handshake();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
  endfunction

  // RESET EDGES
  int low_edges = 0;
  int high_edges = 0;
  int axi_reset_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      low_edges <= low_edges + 1;
      high_edges <= 0;
    end else begin
      low_edges <= 0;
      high_edges <= high_edges + 1;
    end
  end

  always @(posedge axi_clk_out) begin
    axi_reset_edges <= s_axi_aresetn ? 0 : axi_reset_edges + 1;
  end

  // JUDGEMENT
  // Every control output must be known once both resets have ended. During
  // a core reset the fragment, release and launch handshakes are 0 after
  // the first edge that samples rst_n low, and the AXI handshakes after the
  // sixth, and they stay 0 until the third edge that samples rst_n high.
  // After that, until s_axi_aresetn is released, the AXI handshakes are 0
  // at every AXI edge the master sees.
  int checked = 0;
  int first_known_cycle = -1;
  int core_cycle = 0;
  int axi_zero_cycles = 0;
  bit watching = 1'b0;
  bit in_axi_reset = 1'b1;

  always @(negedge clk) begin
    string controls;
    string data;
    core_cycle++;
    controls = unknown_controls();
    if (first_known_cycle < 0 && controls == "") first_known_cycle = core_cycle;

    if (low_edges >= 1 && {frag_ready, rel_ready, launch_valid} !== '0)
      miss($sformatf("cycle %0d, edge %0d of the core reset: frag_ready %b rel_ready %b launch_valid %b",
                     core_cycle, low_edges, frag_ready, rel_ready, launch_valid));
    if (low_edges >= 6 || (high_edges >= 1 && high_edges <= 2)) begin
      axi_zero_cycles++;
      if (axi_handshake() !== 5'b0)
        miss($sformatf("cycle %0d, %0d edges into the core reset and %0d after it: AXI handshakes %b",
                       core_cycle, low_edges, high_edges, axi_handshake()));
    end
    if (in_axi_reset && high_edges >= 1 && axi_handshake() !== 5'b0)
      miss($sformatf("cycle %0d, %0d edges after the core reset, s_axi_aresetn low: AXI handshakes %b",
                     core_cycle, high_edges, axi_handshake()));

    if (watching) begin
      data = unknown_data();
      checked++;
      if (controls != "" || data != "") miss($sformatf("cycle %0d: unknown%s%s", core_cycle, controls, data));
    end
  end

  // PORT ENABLE TIMING
  // The multicycle path from the AXI port enable to the five AXI outputs
  // holds only if the enable never changes on an edge that is followed one
  // core cycle later by a rising edge of the AXI clock.
  // Sampled between edges: a change seen here happened at the last edge, and
  // the divider and core reset seen here are what the next edge samples.
  logic enable_before = 1'bx;
  int enable_changes = 0;

  always @(negedge clk) begin
    if (dut.u_clock_reset.axi_ports_enable !== enable_before) begin
      enable_changes++;
      if (!(dut.u_clock_reset.axi_divide === 1'b1 || dut.u_clock_reset.core_rst_n === 1'b0))
        miss($sformatf("cycle %0d: axi_ports_enable changed one core cycle before a rising edge of the AXI clock",
                       core_cycle));
    end
    enable_before = dut.u_clock_reset.axi_ports_enable;
  end

  // AXI MASTER
  task automatic axi_step();
    @(posedge axi_clk_out);
    #(CORE_HALF_PS / 2);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value,
                               output logic [1:0] response);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do @(posedge axi_clk_out); while (s_axi_arready !== 1'b1);
    #(CORE_HALF_PS / 2) s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) @(posedge axi_clk_out);
    value = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge axi_clk_out);
    #(CORE_HALF_PS / 2) s_axi_rready = 1'b0;
  endtask

  // A core reset of minimum length whose first low edge comes a given
  // number of core cycles after a rising edge of the AXI clock, so both
  // phases of the divider are met.
  task automatic core_reset(input int phase);
    @(posedge axi_clk_out);
    repeat (phase) @(posedge clk);
    #(CORE_HALF_PS / 2) rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CORE_HALF_PS / 2) rst_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    int axi_edges;
    logic [31:0] read_value;
    logic [1:0] read_response;

    // Both resets at power-up: exactly 160 edges sample rst_n low, then 4
    // edges of axi_clk_out sample s_axi_aresetn low with rst_n high.
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CORE_HALF_PS / 2) rst_n = 1'b1;
    axi_edges = 0;
    while (axi_edges < AXI_RESET_EDGES) begin
      @(posedge axi_clk_out);
      if (axi_clk_out === 1'b1) axi_edges++;
    end
    #(CORE_HALF_PS / 2) s_axi_aresetn = 1'b1;
    in_axi_reset = 1'b0;
    watching = 1'b1;

    // First access after reset: read ID.
    repeat (4) axi_step();
    read_register(8'h40, read_value, read_response);
    if (read_value !== ID_VALUE || read_response !== 2'b00)
      miss($sformatf("ID read gave %h with response %b", read_value, read_response));

    // Core resets alone, in both phases of the AXI clock, with a read held
    // in the slave: the address is taken and rready stays low, so rvalid is
    // frozen high through the reset and must be seen again after it.
    for (int phase = 0; phase < 2; phase++) begin
      axi_step();
      s_axi_araddr = FLUSH_TIMEOUT_ADDRESS;
      s_axi_arvalid = 1'b1;
      do @(posedge axi_clk_out); while (s_axi_arready !== 1'b1);
      #(CORE_HALF_PS / 2) s_axi_arvalid = 1'b0;
      repeat (4) axi_step();
      if (s_axi_rvalid !== 1'b1) miss("rvalid did not rise before the core reset");
      core_reset(phase);
      repeat (8) axi_step();
      if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== FLUSH_TIMEOUT_RESET)
        miss($sformatf("read held through a core reset: rvalid %b, data %h", s_axi_rvalid, s_axi_rdata));
      s_axi_rready = 1'b1;
      axi_step();
      s_axi_rready = 1'b0;
    end

    repeat (WATCH_CYCLES) @(posedge clk);
    $display("FIGURE reset_core_cycles %0d", CORE_RESET_CYCLES);
    $display("FIGURE reset_axi_edges %0d", AXI_RESET_EDGES);
    $display("FIGURE reset_first_known_cycle %0d", first_known_cycle);
    $display("FIGURE reset_cycles_watched %0d", checked);
    $display("FIGURE reset_axi_zero_cycles %0d", axi_zero_cycles);
    $display("FIGURE reset_port_enable_changes %0d", enable_changes);
    $display("FIGURE reset_misses %0d", misses);
    if (misses == 0 && checked > 0 && enable_changes >= 5) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("control outputs unknown or wrong through the resets");
    end
    $finish;
  end

endmodule
