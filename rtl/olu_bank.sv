// Pending-table bank that orders the fragments of the pixels hashed to it.
module olu_bank
  import olu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // LOOKUPS
  input  logic                         lookup_valid,
  input  logic [FRAG_W-1:0]            lookup_data,
  input  logic [SET_W-1:0]             lookup_set,
  output logic                         lookup_credit,

  // RELEASES
  input  logic                         release_valid,
  input  logic [REL_W-1:0]             release_data,
  input  logic [SET_W-1:0]             release_set,

  // WAKE
  output logic                         wake_valid,
  output logic [FRAG_W-1:0]            wake_data,
  input  logic                         wake_credit,

  // STATUS
  output logic                         stat_idle,
  output logic                         stat_full,
  output logic                         stat_lookup,
  output logic                         stat_chain,
  output logic                         stat_retry,
  output logic                         stat_drop,
  output logic [REL_W-1:0]             stat_drop_data,

  // SCAN
  input  logic                         scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]  scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]  scan_out
);

  localparam int RETRY_SLOTS = 8;

  logic                local_rst_n;

  // Input queue and release register
  logic                head_valid;
  logic [FRAG_W-1:0]   head_data;
  logic [SET_W-1:0]    head_set;
  logic                head_take;
  logic                rel_valid;
  logic [REL_W-1:0]    rel_data;
  logic [SET_W-1:0]    rel_set;
  logic                input_empty;

  // Retry queue
  logic                cand_valid;
  logic [2:0]          cand_slot;
  logic [FRAG_W-1:0]   cand_data;
  logic [SET_W-1:0]    cand_set;
  logic                cand_take;
  logic                queue_set_hit;
  logic [3:0]          queue_count;
  logic                lookup_blocked;

  // Pipeline results
  logic [HELD_W-1:0]   pop_head;
  logic [HELD_W-1:0]   pop_next;
  logic                t2_append;
  logic                t2_chain_link;
  logic                t2_take;
  logic                t2_queue;
  logic                t2_queue_ready;
  logic                t2_retry;
  logic                t2_new;
  logic [2:0]          t2_slot;
  logic                t2_pop;
  logic                t2_free;
  logic                t2_drop;
  logic [SET_W-1:0]    t2_set;
  logic [FRAG_W-1:0]   t2_data;
  logic [HELD_W-1:0]   t2_entry;
  logic [HELD_W-1:0]   t2_tail;
  logic                pipe_busy;

  // Held entries
  logic                spare_valid;
  logic [HELD_W-1:0]   spare_entry;
  logic                ready_valid;
  logic [HELD_W-1:0]   ready_head;
  logic                ready_append;
  logic [HELD_W-1:0]   ready_entry;
  logic                ready_pop;
  logic                miss_direct;
  logic                held_write;
  logic                read_issue;
  logic [HELD_W-1:0]   read_entry;
  logic                read_pending;

  // RESET REGISTER
  // The pin is the third stage of the reset pipeline. This register is the
  // fourth, and only its output is used inside the bank.
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // INPUT
  olu_bank_input u_input (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .lookup_valid  (lookup_valid),
    .lookup_data   (lookup_data),
    .lookup_set    (lookup_set),
    .lookup_credit (lookup_credit),
    .release_valid (release_valid),
    .release_data  (release_data),
    .release_set   (release_set),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_set      (head_set),
    .head_take     (head_take),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .rel_set       (rel_set),
    .input_empty   (input_empty)
  );

  // TAG PIPELINE
  olu_tag_pipe u_pipe (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .rel_set        (rel_set),
    .cand_valid     (cand_valid),
    .cand_slot      (cand_slot),
    .cand_data      (cand_data),
    .cand_set       (cand_set),
    .cand_take      (cand_take),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_set       (head_set),
    .head_take      (head_take),
    .spare_valid    (spare_valid),
    .spare_entry    (spare_entry),
    .queue_set_hit  (queue_set_hit),
    .queue_count    (queue_count),
    .pop_head       (pop_head),
    .pop_next       (pop_next),
    .t2_append      (t2_append),
    .t2_chain_link  (t2_chain_link),
    .t2_take        (t2_take),
    .t2_queue       (t2_queue),
    .t2_queue_ready (t2_queue_ready),
    .t2_retry       (t2_retry),
    .t2_new         (t2_new),
    .t2_slot        (t2_slot),
    .t2_pop         (t2_pop),
    .t2_free        (t2_free),
    .t2_drop        (t2_drop),
    .t2_set         (t2_set),
    .t2_data        (t2_data),
    .t2_entry       (t2_entry),
    .t2_tail        (t2_tail),
    .pipe_busy      (pipe_busy)
  );

  // RETRY QUEUE
  olu_retry_queue u_retry (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .cand_valid   (cand_valid),
    .cand_slot    (cand_slot),
    .cand_data    (cand_data),
    .cand_set     (cand_set),
    .cand_take    (cand_take),
    .probe_set    (head_set),
    .probe_hit    (queue_set_hit),
    .insert       (t2_queue && t2_new),
    .insert_ready (t2_queue_ready),
    .insert_data  (t2_data),
    .insert_set   (t2_set),
    .retire       (t2_retry && (t2_append || t2_take)),
    .requeue      (t2_retry && t2_queue),
    .done_slot    (t2_slot),
    .way_freed    (t2_free),
    .freed_set    (t2_set),
    .count        (queue_count)
  );

  // CHAINS AND FREE LIST
  olu_chain u_chain (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .spare_valid  (spare_valid),
    .spare_entry  (spare_entry),
    .spare_take   (head_take || cand_take),
    .return_valid (t2_queue || (t2_take && miss_direct)),
    .return_entry (t2_entry),
    .chain_append (t2_append && t2_chain_link),
    .chain_tail   (t2_tail),
    .chain_entry  (t2_entry),
    .pop_head     (pop_head),
    .pop_next     (pop_next),
    .ready_append (ready_append),
    .ready_entry  (ready_entry),
    .ready_pop    (ready_pop),
    .ready_valid  (ready_valid),
    .ready_head   (ready_head),
    .read_free    (read_issue),
    .read_entry   (read_entry)
  );

  // WAKE PORT
  olu_wake u_wake (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .wake_valid   (wake_valid),
    .wake_data    (wake_data),
    .wake_credit  (wake_credit),
    .t2_append    (t2_append),
    .t2_take      (t2_take),
    .t2_pop       (t2_pop),
    .t2_data      (t2_data),
    .t2_entry     (t2_entry),
    .t2_head      (pop_head),
    .ready_valid  (ready_valid),
    .ready_head   (ready_head),
    .ready_append (ready_append),
    .ready_entry  (ready_entry),
    .ready_pop    (ready_pop),
    .miss_direct  (miss_direct),
    .held_write   (held_write),
    .read_issue   (read_issue),
    .read_entry   (read_entry),
    .read_pending (read_pending)
  );

  // STATUS
  // A queued lookup that waits for a held entry or retry queue room waits
  // for releases, so the repacker must not hold a partial warp for it.
  assign lookup_blocked = head_valid && (!spare_valid || queue_count == 4'(RETRY_SLOTS));

  olu_bank_stat u_stat (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .t2_append      (t2_append),
    .t2_take        (t2_take),
    .t2_free        (t2_free),
    .t2_queue_new   (t2_queue && t2_new),
    .t2_drop        (t2_drop),
    .t2_release     (t2_data[REL_W-1:0]),
    .held_write     (held_write),
    .read_issue     (read_issue),
    .input_empty    (input_empty),
    .pipe_busy      (pipe_busy),
    .queue_empty    (queue_count == '0),
    .read_pending   (read_pending),
    .wake_valid     (wake_valid),
    .lookup_blocked (lookup_blocked),
    .stat_idle      (stat_idle),
    .stat_full      (stat_full),
    .stat_chain     (stat_chain),
    .stat_retry     (stat_retry),
    .stat_drop      (stat_drop),
    .stat_drop_data (stat_drop_data)
  );

  // A queue slot frees exactly when its lookup enters T0 for the first
  // time, so the credit register also drives the lookup pulse.
  assign stat_lookup = lookup_credit;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
