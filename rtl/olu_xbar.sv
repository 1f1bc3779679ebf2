// Lookup crossbar: per-bank lane pick, lookup credits and the column broadcast.
module olu_xbar
  import olu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // FROM THE INTAKE
  input  logic [NUM_LANES-1:0]                  lane_valid,
  input  logic [NUM_LANES-1:0][FRAG_W-1:0]      lane_fragment,
  input  logic [NUM_LANES-1:0][NUM_BANKS-1:0]   lane_bank,
  input  logic [NUM_LANES-1:0][SET_W-1:0]       lane_set,
  output logic [NUM_LANES-1:0]                  lane_taken,

  // BANK LOOKUP PORTS
  output logic [NUM_BANKS-1:0]                  lookup_valid,
  output logic [NUM_BANKS-1:0][FRAG_W-1:0]      lookup_data,
  output logic [NUM_BANKS-1:0][SET_W-1:0]       lookup_set,
  input  logic [NUM_BANKS-1:0]                  lookup_credit,

  output logic                                  empty
);

  localparam int CREDIT_W = $clog2(LOOKUP_CREDITS + 1);

  // Columns 0 and 1 load their lookup registers straight from the pick at
  // the west end. Spine registers at columns 1 to NUM_COLUMNS-2 feed the
  // lookup registers of the next column, so column k sees a lookup
  // max(k, 1) cycles after the pick and the credit loop of column 3 is 6
  // cycles. Seven credits let a bank there take a lookup in every cycle,
  // with one release entering ahead of the lookups in each loop.
  localparam int SPINE_STAGES = NUM_COLUMNS - 2;

  logic [NUM_BANKS-1:0][NUM_LANES-1:0] grant;
  logic [NUM_BANKS-1:0]                bank_pick;
  logic [NUM_BANKS-1:0][LANE_W-1:0]    pick_lane;
  logic [NUM_BANKS-1:0]                bank_busy;

  logic [SPINE_STAGES-1:0][NUM_LANES-1:0][FRAG_W-1:0] spine_fragment;
  logic [SPINE_STAGES-1:0][NUM_LANES-1:0][SET_W-1:0]  spine_set;

  // CHECK ENABLE
  // The checks wait for a reset as long as the banks' tag sweep, because the
  // reset stages power up in an unknown state. Shifting scrambles the banks'
  // state, so the checks also wait for a new reset after scan_en has been high.
  // Only the checks read reset_run.
  int reset_run;

  initial reset_run = 0;

  always @(posedge clk) begin
    if (scan_en) begin
      reset_run <= 0;
    end else begin
      reset_run <= (reset_run > SETS) ? reset_run : (rst_n ? 0 : reset_run + 1);
    end
  end

  // PER-BANK PICK
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_pick
    logic [NUM_LANES-1:0]   request;
    logic [LANE_W-1:0]      last_lane;
    logic [CREDIT_W-1:0]    credits;
    logic [2*NUM_LANES-1:0] request_twice;
    logic [2*NUM_LANES-1:0] rotated;

    for (genvar i = 0; i < NUM_LANES; i++) begin : g_request
      assign request[i] = lane_valid[i] && lane_bank[i][b];
    end

    // Round robin from the lane after the last one served
    always_comb begin
      request_twice = {request, request};
      rotated       = request_twice >> (last_lane + 1'b1);
      grant[b]      = '0;
      pick_lane[b]  = '0;
      for (int r = NUM_LANES - 1; r >= 0; r--) begin
        if (rotated[r]) begin
          pick_lane[b] = last_lane + 1'b1 + LANE_W'(r);
        end
      end
      if (credits != '0 && request != '0) begin
        grant[b][pick_lane[b]] = 1'b1;
      end
    end

    assign bank_pick[b] = |grant[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_lane <= '0;
        credits   <= CREDIT_W'(LOOKUP_CREDITS);
      end else begin
        if (bank_pick[b]) begin
          last_lane <= pick_lane[b];
        end
        credits <= credits - CREDIT_W'(bank_pick[b]) + CREDIT_W'(lookup_credit[b]);
      end
    end

    assign bank_busy[b] = credits != CREDIT_W'(LOOKUP_CREDITS);

    // CHECKS
    always_ff @(posedge clk) begin
      if (rst_n && reset_run > SETS) begin
        credit_bound: assert (!(lookup_credit[b] && credits == CREDIT_W'(LOOKUP_CREDITS)));
      end
    end
  end

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_taken
    always_comb begin
      lane_taken[i] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        lane_taken[i] = lane_taken[i] || grant[b][i];
      end
    end
  end

  // SPINE
  always_ff @(posedge clk) begin
    spine_fragment[0] <= lane_fragment;
    spine_set[0]      <= lane_set;
    for (int k = 1; k < SPINE_STAGES; k++) begin
      spine_fragment[k] <= spine_fragment[k-1];
      spine_set[k]      <= spine_set[k-1];
    end
  end

  // COLUMN LOOKUP REGISTERS
  // The pick of a bank in column k > 0 travels k - 1 spine stages beside the
  // lanes.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    localparam int COLUMN = b / 2;
    localparam int STAGES = (COLUMN > 0) ? COLUMN - 1 : 0;
    logic               stage_valid;
    logic [FRAG_W-1:0]  stage_fragment;
    logic [SET_W-1:0]   stage_set;

    if (STAGES == 0) begin : g_direct
      assign stage_valid    = bank_pick[b];
      assign stage_fragment = lane_fragment[pick_lane[b]];
      assign stage_set      = lane_set[pick_lane[b]];
    end else begin : g_delayed
      logic [STAGES-1:0]             valid_line;
      logic [STAGES-1:0][LANE_W-1:0] lane_line;
      logic [LANE_W-1:0]             stage_lane;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_line <= '0;
        end else begin
          valid_line <= STAGES'({valid_line, bank_pick[b]});
        end
      end

      always_ff @(posedge clk) begin
        lane_line <= (STAGES * LANE_W)'({lane_line, pick_lane[b]});
      end

      assign stage_valid    = valid_line[STAGES-1];
      assign stage_lane     = lane_line[STAGES-1];
      assign stage_fragment = spine_fragment[STAGES-1][stage_lane];
      assign stage_set      = spine_set[STAGES-1][stage_lane];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lookup_valid[b] <= 1'b0;
      end else begin
        lookup_valid[b] <= stage_valid;
      end
    end

    always_ff @(posedge clk) begin
      lookup_data[b] <= stage_fragment;
      lookup_set[b]  <= stage_set;
    end
  end

  // Valid bits in flight show up as borrowed credits, so the counters alone
  // tell whether the crossbar and the bank input queues are empty.
  assign empty = !(|bank_busy);

endmodule
