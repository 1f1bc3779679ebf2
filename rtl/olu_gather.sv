// Wake gather: per-bank queues at the east cap and a round-robin merge pick.
module olu_gather
  import olu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // BANK WAKE PORTS
  input  logic [NUM_BANKS-1:0]                  wake_valid,
  input  logic [NUM_BANKS-1:0][FRAG_W-1:0]      wake_data,
  output logic [NUM_BANKS-1:0]                  wake_credit,

  // TO THE REPACKER
  input  logic [2:0]                            lane_limit,      // 0 to MERGE_WIDTH
  input  logic [$clog2(MERGE_WIDTH)-1:0]        lane_rotate,     // merge lane of the first pick
  output logic [MERGE_WIDTH-1:0]                merge_valid,
  output logic [2:0]                            merge_count,
  output logic [MERGE_WIDTH-1:0][FRAG_W-1:0]    merge_data,

  output logic                                  empty
);

  localparam int DEPTH   = WAKE_CREDITS;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int RANK_W  = $clog2(MERGE_WIDTH + 1);
  localparam int SEL_W   = $clog2(MERGE_WIDTH);

  logic [NUM_BANKS-1:0]                  head_valid;
  logic [NUM_BANKS-1:0][FRAG_W-1:0]      head_data;
  logic [NUM_BANKS-1:0]                  head_valid_next;
  logic [NUM_BANKS-1:0]                  picked;
  logic [NUM_BANKS-1:0][RANK_W-1:0]      rank;
  logic [NUM_BANKS-1:0][RANK_W-1:0]      rank_next;
  logic [BANK_W:0]                       queued;
  logic [BANK_W:0]                       queued_next;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]   ahead;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]   ahead_next;
  logic [NUM_BANKS-1:0]                  last_pick;
  logic [NUM_BANKS-1:0]                  bank_busy;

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

  // MERGE PICK
  // ahead[b] marks the banks that come before bank b in round-robin order,
  // and rank[b] counts the queued wakes among them (up to MERGE_WIDTH). Both
  // the ranks and the number of queued wakes are registered from the next
  // state, so the pick starts from flops. The first lane_limit banks with a
  // queued wake are taken.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_rank
    assign picked[b]    = head_valid[b] && rank[b] < RANK_W'(lane_limit);
    assign last_pick[b] = picked[b] && rank[b] == RANK_W'(merge_count - 1'b1);
  end

  function automatic logic [RANK_W-1:0] count_ahead(input logic [NUM_BANKS-1:0] valid,
                                                    input logic [NUM_BANKS-1:0] earlier);
    logic [RANK_W-1:0] total;
    total = '0;
    for (int c = 0; c < NUM_BANKS; c++) begin
      if (valid[c] && earlier[c] && total != RANK_W'(MERGE_WIDTH)) begin
        total = total + 1'b1;
      end
    end
    return total;
  endfunction

  always_comb begin
    queued_next = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      rank_next[b] = count_ahead(head_valid_next, ahead_next[b]);
      queued_next  = queued_next + (BANK_W + 1)'(head_valid_next[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank   <= '0;
      queued <= '0;
    end else begin
      rank   <= rank_next;
      queued <= queued_next;
    end
  end

  // Merge lane m carries rank m - lane_rotate, which is where the repacker
  // writes it.
  for (genvar m = 0; m < MERGE_WIDTH; m++) begin : g_merge
    logic [SEL_W-1:0]     wanted_rank;
    logic [NUM_BANKS-1:0] select;

    assign wanted_rank = SEL_W'(m) - lane_rotate;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_select
      assign select[b] = picked[b] && rank[b][SEL_W-1:0] == wanted_rank;
    end

    always_comb begin
      merge_data[m] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        merge_data[m] = merge_data[m] | ({FRAG_W{select[b]}} & head_data[b]);
      end
    end

    assign merge_valid[m] = |select;
  end

  // The next order starts after the last bank taken. Each possible last
  // bank selects its own constant masks, so the one-hot pick feeds the
  // registers through a single AND-OR.
  always_comb begin
    logic [NUM_BANKS-1:0][NUM_BANKS-1:0] order_after;
    ahead_next = '0;
    for (int last = 0; last < NUM_BANKS; last++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int c = 0; c < NUM_BANKS; c++) begin
          order_after[b][c] = BANK_W'(c - last - 1) < BANK_W'(b - last - 1);
        end
      end
      ahead_next = ahead_next | ({(NUM_BANKS * NUM_BANKS){last_pick[last]}} & order_after);
    end
    if (merge_count == '0) begin
      ahead_next = ahead;
    end
  end

  assign merge_count = (queued < (BANK_W + 1)'(lane_limit)) ? 3'(queued) : lane_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int c = 0; c < NUM_BANKS; c++) begin
          ahead[b][c] <= c < b;
        end
      end
    end else begin
      ahead <= ahead_next;
    end
  end

  // WAKE QUEUES
  // Shift queues keep the oldest wake in entry 0, so the merge reads no
  // pointer. The bank sends only with a credit, so a write always finds room.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_queue
    logic [COUNT_W-1:0]          count;
    logic [DEPTH-1:0][FRAG_W-1:0] entry;
    logic [DEPTH-1:0]            entry_clk;
    logic [DEPTH-1:0]            shift;
    logic [DEPTH-1:0]            write;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic [FRAG_W-1:0] entry_q;

      if (i + 1 < DEPTH) begin : g_shift
        assign shift[i] = picked[b] && count > COUNT_W'(i + 1);
      end else begin : g_last
        assign shift[i] = 1'b0;
      end
      assign write[i] = wake_valid[b] && (picked[b] ? count == COUNT_W'(i + 1) : count == COUNT_W'(i));

      olu_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (shift[i] || write[i]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[i])
      );

      if (i + 1 < DEPTH) begin : g_shift_data
        always_ff @(posedge entry_clk[i]) begin
          entry_q <= shift[i] ? entry[i+1] : wake_data[b];
        end
      end else begin : g_last_data
        always_ff @(posedge entry_clk[i]) begin
          entry_q <= wake_data[b];
        end
      end

      assign entry[i] = entry_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count          <= '0;
        head_valid[b]  <= 1'b0;
        wake_credit[b] <= 1'b0;
      end else begin
        count          <= count - COUNT_W'(picked[b]) + COUNT_W'(wake_valid[b]);
        head_valid[b]  <= head_valid_next[b];
        wake_credit[b] <= picked[b];
      end
    end

    assign head_valid_next[b] = wake_valid[b] || count > COUNT_W'(1) || (count == COUNT_W'(1) && !picked[b]);
    assign head_data[b]       = entry[0];
    assign bank_busy[b] = head_valid[b] || wake_credit[b];

    // CHECKS
    always_ff @(posedge clk) begin
      if (rst_n && reset_run > SETS) begin
        queue_room: assert (!(wake_valid[b] && !picked[b] && count == COUNT_W'(DEPTH)));
      end
    end
  end

  assign empty = !(|bank_busy);

  // CHECKS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n && reset_run > SETS) begin
        rank_registered: assert (rank[b] == count_ahead(head_valid, ahead[b]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_run > SETS) begin
      queued_registered: assert (32'(queued) == $countones(head_valid));
    end
  end

endmodule
