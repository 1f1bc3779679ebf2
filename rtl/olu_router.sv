// Release router: port registers, hash, per-bank pick and column registers.
module olu_router
  import olu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  port_rst_n,      // rst_n as it arrives at the port
  input  logic                                  scan_en,
  input  logic [SEED_W-1:0]                     seed,

  // RELEASE PORT
  input  logic [NUM_RELEASE-1:0]                rel_valid,
  output logic [NUM_RELEASE-1:0]                rel_ready,
  input  logic [NUM_RELEASE*REL_W-1:0]          rel_data,

  // BANK RELEASE PORTS
  output logic [NUM_BANKS-1:0]                  release_valid,
  output logic [NUM_BANKS-1:0][REL_W-1:0]       release_data,
  output logic [NUM_BANKS-1:0][SET_W-1:0]       release_set,

  // EVENTS
  output logic [NUM_RELEASE-1:0]                release_event,
  output logic                                  empty
);

  logic [NUM_RELEASE-1:0]               accept;
  logic [NUM_RELEASE-1:0]               port_valid;
  logic [NUM_RELEASE-1:0][REL_W-1:0]    port_release;
  logic [NUM_RELEASE-1:0]               hash_valid;
  logic [NUM_RELEASE-1:0][REL_W-1:0]    hash_release;
  logic [NUM_RELEASE-1:0][BANK_W-1:0]   hash_bank;
  logic [NUM_RELEASE-1:0][SET_W-1:0]    hash_set;
  logic [NUM_RELEASE-1:0]               hash_stuck;
  logic [NUM_RELEASE-1:0]               hash_stuck_next;
  logic [NUM_RELEASE-1:0]               port_valid_next;
  logic [NUM_RELEASE-1:0]               hash_go;
  logic [NUM_RELEASE-1:0]               hash_load;
  logic [NUM_RELEASE-1:0]               hash_valid_next;
  logic [NUM_RELEASE-1:0][BANK_W-1:0]   hash_bank_next;
  logic [NUM_RELEASE-1:0][BANK_W-1:0]   port_bank;
  logic                                 same_bank_next;

  // PORT REGISTERS
  // rel_ready drops only for a port whose register will hold a release that
  // cannot move on, because its hash stage lost the bank to the other port.
  for (genvar j = 0; j < NUM_RELEASE; j++) begin : g_port
    logic               port_clk;
    logic               hash_clk;
    logic [REL_W-1:0]   port_release_q;
    logic [REL_W-1:0]   hash_release_q;
    logic [BANK_W-1:0]  hash_bank_q;
    logic [SET_W-1:0]   hash_set_q;
    logic [INDEX_W-1:0] index;

    assign accept[j]          = rel_valid[j] && rel_ready[j];
    assign port_valid_next[j] = accept[j] || (port_valid[j] && hash_stuck[j]);

    always_ff @(posedge clk) begin
      rel_ready[j] <= port_rst_n && rst_n && !(port_valid_next[j] && hash_stuck_next[j]);
    end

    assign hash_load[j] = port_valid[j] && !hash_stuck[j];

    olu_clock_gate u_port_gate (
      .clk       (clk),
      .enable    (accept[j]),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_release_q <= rel_data[j*REL_W +: REL_W];
    end

    assign port_release[j] = port_release_q;

    // HASH STAGE
    assign index        = pixel_index(port_release[j][KEY_W-1:0], seed);
    assign port_bank[j] = index[BANK_W-1:0];

    olu_clock_gate u_hash_gate (
      .clk       (clk),
      .enable    (hash_load[j]),
      .scan_en   (scan_en),
      .gated_clk (hash_clk)
    );

    always_ff @(posedge hash_clk) begin
      hash_release_q <= port_release_q;
      hash_bank_q    <= index[BANK_W-1:0];
      hash_set_q     <= index[INDEX_W-1:BANK_W];
    end

    assign hash_release[j] = hash_release_q;
    assign hash_bank[j]    = hash_bank_q;
    assign hash_set[j]     = hash_set_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid[j]    <= 1'b0;
        hash_valid[j]    <= 1'b0;
        release_event[j] <= 1'b0;
      end else begin
        port_valid[j]    <= port_valid_next[j];
        hash_valid[j]    <= hash_valid_next[j];
        release_event[j] <= accept[j];
      end
    end
  end

  // PER-BANK PICK
  // Two releases for one bank: the one that already waited goes first,
  // otherwise port 0. The loser is known a cycle ahead from the next state
  // of the hash stage, so rel_ready comes from registers.
  always_comb begin
    for (int j = 0; j < NUM_RELEASE; j++) begin
      hash_valid_next[j] = hash_load[j] || hash_stuck[j];
      hash_bank_next[j]  = hash_load[j] ? port_bank[j] : hash_bank[j];
    end
  end

  assign same_bank_next  = &hash_valid_next && hash_bank_next[0] == hash_bank_next[1];
  assign hash_stuck_next = {same_bank_next && !hash_stuck[1], same_bank_next && hash_stuck[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_stuck <= '0;
    end else begin
      hash_stuck <= hash_stuck_next;
    end
  end

  assign hash_go = hash_valid & ~hash_stuck;

  // COLUMN REGISTERS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_RELEASE-1:0] target;
    logic                   from_second;

    for (genvar j = 0; j < NUM_RELEASE; j++) begin : g_target
      assign target[j] = hash_go[j] && hash_bank[j] == BANK_W'(b);
    end

    assign from_second = target[1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        release_valid[b] <= 1'b0;
      end else begin
        release_valid[b] <= |target;
      end
    end

    always_ff @(posedge clk) begin
      release_data[b] <= from_second ? hash_release[1] : hash_release[0];
      release_set[b]  <= from_second ? hash_set[1] : hash_set[0];
    end
  end

  assign empty = !(|port_valid) && !(|hash_valid) && !(|release_valid);

  // CHECK ENABLE
  // The checks wait for a reset as long as the banks' tag sweep, because the
  // reset stages power up in an unknown state. A scan shift leaves the state
  // arbitrary, so the checks also wait for a new reset after scan_en has been
  // high. Only the checks read reset_run.
  int reset_run;

  initial reset_run = 0;

  always @(posedge clk) begin
    if (scan_en) begin
      reset_run <= 0;
    end else begin
      reset_run <= (reset_run > SETS) ? reset_run : (rst_n ? 0 : reset_run + 1);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && reset_run > SETS) begin
      one_waits: assert (!(&hash_stuck));
    end
  end

endmodule
