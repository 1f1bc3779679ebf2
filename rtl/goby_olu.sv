// Pixel ordering and warp repack unit: top level with its eight pending-table banks.
module goby_olu
  import olu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // FRAGMENTS
  input  logic [NUM_LANES-1:0]          frag_valid,
  output logic [NUM_LANES-1:0]          frag_ready,
  input  logic [NUM_LANES*FRAG_W-1:0]   frag_data,

  // RELEASES
  input  logic [NUM_RELEASE-1:0]        rel_valid,
  output logic [NUM_RELEASE-1:0]        rel_ready,
  input  logic [NUM_RELEASE*REL_W-1:0]  rel_data,

  // WARP LAUNCH
  output logic                          launch_valid,
  input  logic                          launch_ready,
  output logic [WARP_LANES-1:0]         launch_mask,
  output logic [WARP_LANES*FRAG_W-1:0]  launch_data,

  // CONTROL
  input  logic                          s_axi_aresetn,
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [7:0]                    s_axi_awaddr,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  output logic [1:0]                    s_axi_bresp,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  input  logic [7:0]                    s_axi_araddr,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,
  output logic                          axi_clk_out,

  // TEST
  input  logic                          scan_clk0,
  input  logic                          scan_clk1,
  input  logic                          scan_clk2,
  input  logic                          scan_clk3,
  input  logic                          scan_mode,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  localparam int TOP_CHAIN_FIRST = NUM_BANKS * BANK_SCAN_CHAINS;

  // CLOCKS AND RESETS
  logic [NUM_COLUMNS-1:0]               group_clk;
  logic                                 bank_rst_n;
  logic                                 core_clk;
  logic                                 core_rst_n;
  logic                                 axi_clk;
  logic                                 axi_ports_enable;
  logic                                 axi_edge_next;

  // CONFIGURATION
  logic [SEED_W-1:0]                    seed;
  logic                                 intake_enable;
  logic                                 flush_enable;
  logic                                 flush_timeout_zero;
  logic [15:0]                          flush_timeout_less_one;

  // INTAKE TO CROSSBAR
  logic [NUM_LANES-1:0]                 lane_valid;
  logic [NUM_LANES-1:0][FRAG_W-1:0]     lane_fragment;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0]  lane_bank;
  logic [NUM_LANES-1:0][SET_W-1:0]      lane_set;
  logic [NUM_LANES-1:0]                 lane_taken;

  // BANK PORTS
  logic [NUM_BANKS-1:0]                 lookup_valid;
  logic [NUM_BANKS-1:0][FRAG_W-1:0]     lookup_data;
  logic [NUM_BANKS-1:0][SET_W-1:0]      lookup_set;
  logic [NUM_BANKS-1:0]                 lookup_credit;
  logic [NUM_BANKS-1:0]                 release_valid;
  logic [NUM_BANKS-1:0][REL_W-1:0]      release_data;
  logic [NUM_BANKS-1:0][SET_W-1:0]      release_set;
  logic [NUM_BANKS-1:0]                 wake_valid;
  logic [NUM_BANKS-1:0][FRAG_W-1:0]     wake_data;
  logic [NUM_BANKS-1:0]                 wake_credit;
  logic [NUM_BANKS-1:0]                 stat_idle;
  logic [NUM_BANKS-1:0]                 stat_full;
  logic [NUM_BANKS-1:0]                 stat_lookup;       // not counted; the intake counts fragments
  logic [NUM_BANKS-1:0]                 stat_chain;
  logic [NUM_BANKS-1:0]                 stat_retry;
  logic [NUM_BANKS-1:0]                 stat_drop;
  logic [NUM_BANKS-1:0][REL_W-1:0]      stat_drop_data;

  // GATHER TO REPACKER
  logic [2:0]                           lane_limit;
  logic [$clog2(MERGE_WIDTH)-1:0]       lane_rotate;
  logic [MERGE_WIDTH-1:0]               merge_valid;
  logic [2:0]                           merge_count;
  logic [MERGE_WIDTH-1:0][FRAG_W-1:0]   merge_data;

  // EVENTS AND STATE
  logic [NUM_LANES-1:0]                 fragment_event;
  logic [NUM_LANES-1:0]                 lane_error_event;
  logic [NUM_LANES-1:0][KEY_W-1:0]      lane_key;
  logic [NUM_RELEASE-1:0]               release_event;
  logic                                 warp_event;
  logic [WARP_COUNT_W-1:0]              warp_lanes;
  logic                                 intake_empty;
  logic                                 xbar_empty;
  logic                                 router_empty;
  logic                                 gather_empty;
  logic                                 repacker_empty;
  logic                                 unused_inputs;

  // CLOCK ENTRY
  olu_clock_reset u_clock_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axi_aresetn    (s_axi_aresetn),
    .scan_clk         ({scan_clk3, scan_clk2, scan_clk1, scan_clk0}),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .group_clk        (group_clk),
    .axi_clk          (axi_clk),
    .axi_clk_out      (axi_clk_out),
    .axi_edge_next    (axi_edge_next),
    .axi_ports_enable (axi_ports_enable),
    .bank_rst_n       (bank_rst_n),
    .core_rst_n       (core_rst_n)
  );

  assign core_clk = group_clk[0];

  // INTAKE
  olu_intake u_intake (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (rst_n),
    .scan_en          (scan_en),
    .intake_enable    (intake_enable),
    .seed             (seed),
    .frag_valid       (frag_valid),
    .frag_ready       (frag_ready),
    .frag_data        (frag_data),
    .lane_valid       (lane_valid),
    .lane_fragment    (lane_fragment),
    .lane_bank        (lane_bank),
    .lane_set         (lane_set),
    .lane_taken       (lane_taken),
    .fragment_event   (fragment_event),
    .lane_error_event (lane_error_event),
    .lane_key         (lane_key),
    .empty            (intake_empty)
  );

  // CROSSBAR
  olu_xbar u_xbar (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_fragment (lane_fragment),
    .lane_bank     (lane_bank),
    .lane_set      (lane_set),
    .lane_taken    (lane_taken),
    .lookup_valid  (lookup_valid),
    .lookup_data   (lookup_data),
    .lookup_set    (lookup_set),
    .lookup_credit (lookup_credit),
    .empty         (xbar_empty)
  );

  // RELEASE ROUTER
  olu_router u_router (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .seed          (seed),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_data      (rel_data),
    .release_valid (release_valid),
    .release_data  (release_data),
    .release_set   (release_set),
    .release_event (release_event),
    .empty         (router_empty)
  );

  // BANKS
  // Column k holds u_bank{2k} in the south row and u_bank{2k+1} in the north
  // row, both on stagger group k.
  olu_bank u_bank0 (
    .clk            (group_clk[0]),
    .rst_n          (bank_rst_n),
    .lookup_valid   (lookup_valid[0]),
    .lookup_data    (lookup_data[0]),
    .lookup_set     (lookup_set[0]),
    .lookup_credit  (lookup_credit[0]),
    .release_valid  (release_valid[0]),
    .release_data   (release_data[0]),
    .release_set    (release_set[0]),
    .wake_valid     (wake_valid[0]),
    .wake_data      (wake_data[0]),
    .wake_credit    (wake_credit[0]),
    .stat_idle      (stat_idle[0]),
    .stat_full      (stat_full[0]),
    .stat_lookup    (stat_lookup[0]),
    .stat_chain     (stat_chain[0]),
    .stat_retry     (stat_retry[0]),
    .stat_drop      (stat_drop[0]),
    .stat_drop_data (stat_drop_data[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  olu_bank u_bank1 (
    .clk            (group_clk[0]),
    .rst_n          (bank_rst_n),
    .lookup_valid   (lookup_valid[1]),
    .lookup_data    (lookup_data[1]),
    .lookup_set     (lookup_set[1]),
    .lookup_credit  (lookup_credit[1]),
    .release_valid  (release_valid[1]),
    .release_data   (release_data[1]),
    .release_set    (release_set[1]),
    .wake_valid     (wake_valid[1]),
    .wake_data      (wake_data[1]),
    .wake_credit    (wake_credit[1]),
    .stat_idle      (stat_idle[1]),
    .stat_full      (stat_full[1]),
    .stat_lookup    (stat_lookup[1]),
    .stat_chain     (stat_chain[1]),
    .stat_retry     (stat_retry[1]),
    .stat_drop      (stat_drop[1]),
    .stat_drop_data (stat_drop_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  olu_bank u_bank2 (
    .clk            (group_clk[1]),
    .rst_n          (bank_rst_n),
    .lookup_valid   (lookup_valid[2]),
    .lookup_data    (lookup_data[2]),
    .lookup_set     (lookup_set[2]),
    .lookup_credit  (lookup_credit[2]),
    .release_valid  (release_valid[2]),
    .release_data   (release_data[2]),
    .release_set    (release_set[2]),
    .wake_valid     (wake_valid[2]),
    .wake_data      (wake_data[2]),
    .wake_credit    (wake_credit[2]),
    .stat_idle      (stat_idle[2]),
    .stat_full      (stat_full[2]),
    .stat_lookup    (stat_lookup[2]),
    .stat_chain     (stat_chain[2]),
    .stat_retry     (stat_retry[2]),
    .stat_drop      (stat_drop[2]),
    .stat_drop_data (stat_drop_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  olu_bank u_bank3 (
    .clk            (group_clk[1]),
    .rst_n          (bank_rst_n),
    .lookup_valid   (lookup_valid[3]),
    .lookup_data    (lookup_data[3]),
    .lookup_set     (lookup_set[3]),
    .lookup_credit  (lookup_credit[3]),
    .release_valid  (release_valid[3]),
    .release_data   (release_data[3]),
    .release_set    (release_set[3]),
    .wake_valid     (wake_valid[3]),
    .wake_data      (wake_data[3]),
    .wake_credit    (wake_credit[3]),
    .stat_idle      (stat_idle[3]),
    .stat_full      (stat_full[3]),
    .stat_lookup    (stat_lookup[3]),
    .stat_chain     (stat_chain[3]),
    .stat_retry     (stat_retry[3]),
    .stat_drop      (stat_drop[3]),
    .stat_drop_data (stat_drop_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  olu_bank u_bank4 (
    .clk            (group_clk[2]),
    .rst_n          (bank_rst_n),
    .lookup_valid   (lookup_valid[4]),
    .lookup_data    (lookup_data[4]),
    .lookup_set     (lookup_set[4]),
    .lookup_credit  (lookup_credit[4]),
    .release_valid  (release_valid[4]),
    .release_data   (release_data[4]),
    .release_set    (release_set[4]),
    .wake_valid     (wake_valid[4]),
    .wake_data      (wake_data[4]),
    .wake_credit    (wake_credit[4]),
    .stat_idle      (stat_idle[4]),
    .stat_full      (stat_full[4]),
    .stat_lookup    (stat_lookup[4]),
    .stat_chain     (stat_chain[4]),
    .stat_retry     (stat_retry[4]),
    .stat_drop      (stat_drop[4]),
    .stat_drop_data (stat_drop_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (scan_out[4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  olu_bank u_bank5 (
    .clk            (group_clk[2]),
    .rst_n          (bank_rst_n),
    .lookup_valid   (lookup_valid[5]),
    .lookup_data    (lookup_data[5]),
    .lookup_set     (lookup_set[5]),
    .lookup_credit  (lookup_credit[5]),
    .release_valid  (release_valid[5]),
    .release_data   (release_data[5]),
    .release_set    (release_set[5]),
    .wake_valid     (wake_valid[5]),
    .wake_data      (wake_data[5]),
    .wake_credit    (wake_credit[5]),
    .stat_idle      (stat_idle[5]),
    .stat_full      (stat_full[5]),
    .stat_lookup    (stat_lookup[5]),
    .stat_chain     (stat_chain[5]),
    .stat_retry     (stat_retry[5]),
    .stat_drop      (stat_drop[5]),
    .stat_drop_data (stat_drop_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (scan_out[5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  olu_bank u_bank6 (
    .clk            (group_clk[3]),
    .rst_n          (bank_rst_n),
    .lookup_valid   (lookup_valid[6]),
    .lookup_data    (lookup_data[6]),
    .lookup_set     (lookup_set[6]),
    .lookup_credit  (lookup_credit[6]),
    .release_valid  (release_valid[6]),
    .release_data   (release_data[6]),
    .release_set    (release_set[6]),
    .wake_valid     (wake_valid[6]),
    .wake_data      (wake_data[6]),
    .wake_credit    (wake_credit[6]),
    .stat_idle      (stat_idle[6]),
    .stat_full      (stat_full[6]),
    .stat_lookup    (stat_lookup[6]),
    .stat_chain     (stat_chain[6]),
    .stat_retry     (stat_retry[6]),
    .stat_drop      (stat_drop[6]),
    .stat_drop_data (stat_drop_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (scan_out[6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  olu_bank u_bank7 (
    .clk            (group_clk[3]),
    .rst_n          (bank_rst_n),
    .lookup_valid   (lookup_valid[7]),
    .lookup_data    (lookup_data[7]),
    .lookup_set     (lookup_set[7]),
    .lookup_credit  (lookup_credit[7]),
    .release_valid  (release_valid[7]),
    .release_data   (release_data[7]),
    .release_set    (release_set[7]),
    .wake_valid     (wake_valid[7]),
    .wake_data      (wake_data[7]),
    .wake_credit    (wake_credit[7]),
    .stat_idle      (stat_idle[7]),
    .stat_full      (stat_full[7]),
    .stat_lookup    (stat_lookup[7]),
    .stat_chain     (stat_chain[7]),
    .stat_retry     (stat_retry[7]),
    .stat_drop      (stat_drop[7]),
    .stat_drop_data (stat_drop_data[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (scan_out[7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // GATHER
  olu_gather u_gather (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .wake_valid  (wake_valid),
    .wake_data   (wake_data),
    .wake_credit (wake_credit),
    .lane_limit  (lane_limit),
    .lane_rotate (lane_rotate),
    .merge_valid (merge_valid),
    .merge_count (merge_count),
    .merge_data  (merge_data),
    .empty       (gather_empty)
  );

  // REPACKER
  olu_repacker u_repacker (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .port_rst_n             (rst_n),
    .scan_en                (scan_en),
    .flush_enable           (flush_enable),
    .flush_timeout_zero     (flush_timeout_zero),
    .flush_timeout_less_one (flush_timeout_less_one),
    .bank_full              (stat_full),
    .merge_valid            (merge_valid),
    .merge_count            (merge_count),
    .merge_data             (merge_data),
    .lane_limit             (lane_limit),
    .lane_rotate            (lane_rotate),
    .launch_valid           (launch_valid),
    .launch_ready           (launch_ready),
    .launch_mask            (launch_mask),
    .launch_data            (launch_data),
    .warp_event             (warp_event),
    .warp_lanes             (warp_lanes),
    .empty                  (repacker_empty)
  );

  // CONTROL REGISTERS
  olu_csr u_csr (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .axi_clk                (axi_clk),
    .axi_ports_enable       (axi_ports_enable),
    .axi_edge_next          (axi_edge_next),
    .scan_en                (scan_en),
    .s_axi_aresetn          (s_axi_aresetn),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .seed                   (seed),
    .intake_enable          (intake_enable),
    .flush_enable           (flush_enable),
    .flush_timeout_zero     (flush_timeout_zero),
    .flush_timeout_less_one (flush_timeout_less_one),
    .fragment_event         (fragment_event),
    .lane_error_event       (lane_error_event),
    .lane_key               (lane_key),
    .release_event          (release_event),
    .warp_event             (warp_event),
    .warp_lanes             (warp_lanes),
    .stat_chain             (stat_chain),
    .stat_retry             (stat_retry),
    .stat_drop              (stat_drop),
    .stat_drop_data         (stat_drop_data),
    .stat_idle              (stat_idle),
    .intake_empty           (intake_empty),
    .xbar_empty             (xbar_empty),
    .router_empty           (router_empty),
    .gather_empty           (gather_empty),
    .repacker_empty         (repacker_empty)
  );

  // TOP SCAN CHAINS
  // The chains of the top's own registers are stitched in layout.
  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN_FIRST] = '0;
  assign unused_inputs = &{1'b0, scan_in[SCAN_CHAINS-1:TOP_CHAIN_FIRST], stat_lookup};

endmodule
