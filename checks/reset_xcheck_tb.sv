// Four-state check that no control output of the unit is unknown after both resets.
`timescale 1ps/1ps
module reset_xcheck_tb;
  import olu_pkg::*;

  localparam int CORE_HALF_PS = 555;
  localparam int CORE_RESET_CYCLES = 160;
  localparam int AXI_RESET_EDGES = 4;
  localparam int WATCH_CYCLES = 64;
  localparam logic [31:0] ID_VALUE = 32'h4F4C_0001;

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

  int misses = 0;
  int checked = 0;
  bit watching = 1'b0;
  int first_known_cycle = -1;
  int core_cycle = 0;

  always @(negedge clk) begin
    string controls;
    string data;
    core_cycle++;
    controls = unknown_controls();
    if (first_known_cycle < 0 && controls == "") first_known_cycle = core_cycle;
    if (watching) begin
      data = unknown_data();
      checked++;
      if (controls != "" || data != "") begin
        misses++;
        if (misses <= 10) $display("MISS cycle %0d: unknown%s%s", core_cycle, controls, data);
      end
    end
  end

  // SEQUENCE
  initial begin
    int axi_edges;
    logic [31:0] read_value;
    logic [1:0] read_response;

    // Core reset: exactly 160 edges sample rst_n low.
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CORE_HALF_PS / 2) rst_n = 1'b1;

    // AXI reset: 4 edges of axi_clk_out sample it low with rst_n high.
    axi_edges = 0;
    while (axi_edges < AXI_RESET_EDGES) begin
      @(posedge axi_clk_out);
      if (axi_clk_out === 1'b1) axi_edges++;
    end
    #(CORE_HALF_PS / 2) s_axi_aresetn = 1'b1;
    watching = 1'b1;

    // First access after reset: read ID.
    repeat (4) @(posedge axi_clk_out);
    #(CORE_HALF_PS / 2);
    s_axi_araddr = 8'h40;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do @(posedge axi_clk_out); while (s_axi_arready !== 1'b1);
    #(CORE_HALF_PS / 2) s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge axi_clk_out);
      if (checked > WATCH_CYCLES * 4) break;
    end
    read_value = s_axi_rdata;
    read_response = s_axi_rresp;
    @(posedge axi_clk_out);
    #(CORE_HALF_PS / 2) s_axi_rready = 1'b0;
    if (read_value !== ID_VALUE || read_response !== 2'b00) begin
      misses++;
      $display("MISS ID read gave %h with response %b", read_value, read_response);
    end

    repeat (WATCH_CYCLES) @(posedge clk);
    $display("FIGURE reset_core_cycles %0d", CORE_RESET_CYCLES);
    $display("FIGURE reset_axi_edges %0d", AXI_RESET_EDGES);
    $display("FIGURE reset_first_known_cycle %0d", first_known_cycle);
    $display("FIGURE reset_cycles_watched %0d", checked);
    $display("FIGURE reset_unknown_cycles %0d", misses);
    if (misses == 0 && checked > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
