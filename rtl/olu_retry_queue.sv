// Retry queue of lookups that found their set full or queued entries ahead.
module olu_retry_queue
  import olu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // CANDIDATE FOR T0
  output logic               cand_valid,
  output logic [2:0]         cand_slot,
  output logic [FRAG_W-1:0]  cand_data,
  output logic [SET_W-1:0]   cand_set,
  input  logic               cand_take,

  // SET PROBE FOR A NEW LOOKUP
  input  logic [SET_W-1:0]   probe_set,
  output logic               probe_hit,

  // T2 RESULTS
  input  logic               insert,
  input  logic               insert_ready,   // joined behind others, never failed
  input  logic [FRAG_W-1:0]  insert_data,
  input  logic [SET_W-1:0]   insert_set,
  input  logic               retire,         // retry succeeded
  input  logic               requeue,        // retry found the set full again
  input  logic [2:0]         done_slot,
  input  logic               way_freed,      // a release cleared a busy way
  input  logic [SET_W-1:0]   freed_set,

  output logic [3:0]         count
);

  localparam int SLOTS = 8;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  // Position of the age bit of slots a < b in the triangular age matrix.
  function automatic int pair(input int a, input int b);
    return a * (2 * SLOTS - a - 1) / 2 + (b - a - 1);
  endfunction

  logic [SLOTS-1:0]      valid;
  logic [SLOTS-1:0]      ready;
  logic [SLOTS-1:0]      in_flight;
  logic [PAIRS-1:0]      later;                 // slot b joined after slot a
  logic [PAIRS-1:0]      same;                  // slots a and b hold one set
  logic [SET_W-1:0]      slot_set [SLOTS];
  logic [FRAG_W-1:0]     slot_data [SLOTS];

  logic [SLOTS-1:0]      older [SLOTS];         // slot a joined before slot b
  logic [SLOTS-1:0]      same_set [SLOTS];
  logic [SLOTS-1:0]      blocked;
  logic [SLOTS-1:0]      eligible;
  logic [SLOTS-1:0]      pick;
  logic [SLOTS-1:0]      free_pick;

  // AGE ORDER
  always_comb begin
    for (int a = 0; a < SLOTS; a++) begin
      for (int b = 0; b < SLOTS; b++) begin
        if (a < b) begin
          older[a][b]    = later[pair(a, b)];
          same_set[a][b] = same[pair(a, b)];
        end else if (a > b) begin
          older[a][b]    = !later[pair(b, a)];
          same_set[a][b] = same[pair(b, a)];
        end else begin
          older[a][b]    = 1'b0;
          same_set[a][b] = 1'b0;
        end
      end
    end
  end

  // RETRY CANDIDATE
  // Only the oldest entry of a set may go, and only once a release has
  // freed a way in that set since its last try.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if (valid[j] && older[j][i] && same_set[j][i]) begin
          blocked[i] = 1'b1;
        end
      end
      eligible[i] = valid[i] && ready[i] && !in_flight[i] && !blocked[i];
    end

    for (int i = 0; i < SLOTS; i++) begin
      pick[i] = eligible[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (eligible[j] && older[j][i]) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    cand_slot = '0;
    cand_data = '0;
    cand_set  = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (pick[i]) begin
        cand_slot = 3'(i);
      end
      cand_data = cand_data | (slot_data[i] & {FRAG_W{pick[i]}});
      cand_set  = cand_set | (slot_set[i] & {SET_W{pick[i]}});
    end
  end

  assign cand_valid = |pick;

  // SET PROBE
  always_comb begin
    probe_hit = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (valid[i] && slot_set[i] == probe_set) begin
        probe_hit = 1'b1;
      end
    end
  end

  // FREE SLOT AND COUNT
  always_comb begin
    free_pick = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_pick    = '0;
        free_pick[i] = 1'b1;
      end
    end
  end

  always_comb begin
    count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      count = count + {3'b0, valid[i]};
    end
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      ready     <= '0;
      in_flight <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (insert && free_pick[i]) begin
          valid[i]     <= 1'b1;
          ready[i]     <= insert_ready;
          in_flight[i] <= 1'b0;
        end else begin
          if (retire && done_slot == 3'(i)) begin
            valid[i] <= 1'b0;
          end
          if (cand_take && pick[i]) begin
            in_flight[i] <= 1'b1;
          end else if ((retire || requeue) && done_slot == 3'(i)) begin
            in_flight[i] <= 1'b0;
          end
          if (requeue && done_slot == 3'(i)) begin
            ready[i] <= 1'b0;
          end else if (way_freed && valid[i] && slot_set[i] == freed_set) begin
            ready[i] <= 1'b1;
          end
        end
      end
    end
  end

  // A new entry is younger than every slot in use. Its set is compared
  // with the others once, on insert, to keep the compare out of the
  // candidate path.
  always_ff @(posedge clk) begin
    for (int a = 0; a < SLOTS; a++) begin
      for (int b = a + 1; b < SLOTS; b++) begin
        if (insert && free_pick[b]) begin
          later[pair(a, b)] <= 1'b1;
          same[pair(a, b)]  <= insert_set == slot_set[a];
        end else if (insert && free_pick[a]) begin
          later[pair(a, b)] <= 1'b0;
          same[pair(a, b)]  <= insert_set == slot_set[b];
        end
      end
    end
  end

  // SLOT STORAGE
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    olu_gated_register #(
      .WIDTH (FRAG_W + SET_W)
    ) u_slot (
      .clk      (clk),
      .load     (insert && free_pick[i]),
      .scan_en  (scan_en),
      .data_in  ({insert_set, insert_data}),
      .data_out ({slot_set[i], slot_data[i]})
    );
  end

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
      room_on_insert: assert (!insert || !(&valid));
      one_result: assert (!(retire && requeue));
    end
  end

endmodule
