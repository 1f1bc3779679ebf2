// Fragment lanes: port skid buffers, lane check, hash and bank decode.
module olu_intake
  import olu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  port_rst_n,      // rst_n as it arrives at the port
  input  logic                                  scan_en,
  input  logic                                  intake_enable,
  input  logic [SEED_W-1:0]                     seed,

  // FRAGMENT PORT
  input  logic [NUM_LANES-1:0]                  frag_valid,
  output logic [NUM_LANES-1:0]                  frag_ready,
  input  logic [NUM_LANES*FRAG_W-1:0]           frag_data,

  // TO THE CROSSBAR
  output logic [NUM_LANES-1:0]                  lane_valid,
  output logic [NUM_LANES-1:0][FRAG_W-1:0]      lane_fragment,
  output logic [NUM_LANES-1:0][NUM_BANKS-1:0]   lane_bank,       // one-hot
  output logic [NUM_LANES-1:0][SET_W-1:0]       lane_set,
  input  logic [NUM_LANES-1:0]                  lane_taken,

  // EVENTS
  output logic [NUM_LANES-1:0]                  fragment_event,
  output logic [NUM_LANES-1:0]                  lane_error_event,
  output logic [NUM_LANES-1:0][KEY_W-1:0]       lane_key,
  output logic                                  empty
);

  logic [NUM_LANES-1:0] lane_busy;

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    logic                 ready_q;
    logic                 main_valid;
    logic                 skid_valid;
    logic [FRAG_W-1:0]    main_data;
    logic [FRAG_W-1:0]    skid_data;
    logic [FRAG_W-1:0]    port_data;
    logic                 accept;
    logic                 pop;
    logic                 main_from_skid;
    logic                 main_load;
    logic                 skid_load;
    logic                 main_valid_next;
    logic                 skid_valid_next;
    logic                 main_clk;
    logic                 skid_clk;

    logic                 accept_event;
    logic                 lane_error;
    logic                 in_skid;
    logic                 hash_valid;
    logic [FRAG_W-1:0]    hash_fragment;
    logic [NUM_BANKS-1:0] hash_bank;
    logic [SET_W-1:0]     hash_set;
    logic [INDEX_W-1:0]   index;
    logic                 hash_clk;

    assign port_data = frag_data[i*FRAG_W +: FRAG_W];

    // SKID BUFFER
    // frag_ready comes straight from a register, so a second entry catches the
    // fragment that arrives in the cycle the lane stalls.
    assign accept         = frag_valid[i] && ready_q;
    assign pop            = main_valid && (!hash_valid || lane_taken[i]);
    assign main_from_skid = pop && skid_valid;
    assign main_load      = main_from_skid || (accept && (!main_valid || pop));
    assign skid_load      = accept && main_valid && !pop;

    assign main_valid_next = main_load || (main_valid && !pop);
    assign skid_valid_next = skid_load || (skid_valid && !pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        main_valid <= main_valid_next;
        skid_valid <= skid_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      ready_q <= port_rst_n && rst_n && intake_enable && !skid_valid_next;
    end

    // HANDSHAKE EVENTS
    // Lane i carries pixels with {y[0], x[0]} == i; a stray one is counted
    // and still processed. Its key is read from whichever entry took it.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accept_event <= 1'b0;
        lane_error   <= 1'b0;
      end else begin
        accept_event <= accept;
        lane_error   <= accept && {port_data[12], port_data[0]} != LANE_W'(i);
      end
    end

    always_ff @(posedge clk) begin
      in_skid <= skid_load;
    end

    olu_clock_gate u_main_gate (
      .clk       (clk),
      .enable    (main_load),
      .scan_en   (scan_en),
      .gated_clk (main_clk)
    );

    olu_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_load),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    // With the skid entry full the port is stalled, so the skid entry is
    // the only source and the select needs no handshake.
    always_ff @(posedge main_clk) begin
      main_data <= skid_valid ? skid_data : port_data;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= port_data;
    end

    // HASH STAGE
    assign index = pixel_index(main_data[KEY_W-1:0], seed);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hash_valid <= 1'b0;
      end else begin
        hash_valid <= pop || (hash_valid && !lane_taken[i]);
      end
    end

    olu_clock_gate u_hash_gate (
      .clk       (clk),
      .enable    (pop),
      .scan_en   (scan_en),
      .gated_clk (hash_clk)
    );

    always_ff @(posedge hash_clk) begin
      hash_fragment <= main_data;
      hash_bank     <= NUM_BANKS'(1) << index[BANK_W-1:0];
      hash_set      <= index[INDEX_W-1:BANK_W];
    end

    assign frag_ready[i]       = ready_q;
    assign lane_valid[i]       = hash_valid;
    assign lane_fragment[i]    = hash_fragment;
    assign lane_bank[i]        = hash_bank;
    assign lane_set[i]         = hash_set;
    assign fragment_event[i]   = accept_event;
    assign lane_error_event[i] = lane_error;
    assign lane_key[i]         = in_skid ? skid_data[KEY_W-1:0] : main_data[KEY_W-1:0];
    assign lane_busy[i]        = main_valid || hash_valid;
  end

  assign empty = !(|lane_busy);

endmodule
