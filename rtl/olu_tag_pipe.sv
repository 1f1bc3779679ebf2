// Tag pipeline of a bank, from arbitration to the tag write.
module olu_tag_pipe
  import olu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,  // checks only

  // T0 SOURCES
  input  logic               rel_valid,
  input  logic [REL_W-1:0]   rel_data,
  input  logic [SET_W-1:0]   rel_set,
  input  logic               cand_valid,
  input  logic [2:0]         cand_slot,
  input  logic [FRAG_W-1:0]  cand_data,
  input  logic [SET_W-1:0]   cand_set,
  output logic               cand_take,
  input  logic               head_valid,
  input  logic [FRAG_W-1:0]  head_data,
  input  logic [SET_W-1:0]   head_set,
  output logic               head_take,

  // ADMISSION
  input  logic               spare_valid,
  input  logic [HELD_W-1:0]  spare_entry,
  input  logic               queue_set_hit,    // the queue holds the head's set
  input  logic [3:0]         queue_count,

  // CHAIN POP IN T2
  output logic [HELD_W-1:0]  pop_head,
  input  logic [HELD_W-1:0]  pop_next,

  // T2 RESULTS
  output logic               t2_append,        // hit: joins the pixel's chain
  output logic               t2_chain_link,    // the chain had a tail to link after
  output logic               t2_take,          // miss: took a free way
  output logic               t2_queue,         // goes to or stays in the retry queue
  output logic               t2_queue_ready,
  output logic               t2_retry,
  output logic               t2_new,
  output logic [2:0]         t2_slot,
  output logic               t2_pop,           // release: chain head is woken
  output logic               t2_free,          // release: way freed
  output logic               t2_drop,          // release: pixel not busy
  output logic [SET_W-1:0]   t2_set,
  output logic [FRAG_W-1:0]  t2_data,
  output logic [HELD_W-1:0]  t2_entry,         // reserved held entry
  output logic [HELD_W-1:0]  t2_tail,

  output logic               pipe_busy
);

  localparam int QUEUE_SLOTS = 8;

  typedef struct packed {
    logic [TAG_W-1:0]  tag;
    logic              busy;
    logic              chained;
    logic [HELD_W-1:0] head;
    logic [HELD_W-1:0] tail;
  } way_t;

  // T0
  logic                t0_valid;
  logic                room;
  logic [SET_W-1:0]    t0_set;
  logic [FRAG_W-1:0]   t0_data;

  // T1
  logic                t1_valid;
  logic                t1_release;
  logic                t1_retry;
  logic                t1_new;
  logic [SET_W-1:0]    t1_set;
  logic [FRAG_W-1:0]   t1_data;
  logic [HELD_W-1:0]   t1_entry;
  logic [2:0]          t1_slot;
  logic                near_t2;          // same set as the operation in T2
  logic                near_last;        // same set as the row written at the last edge
  logic                t1_queued_set;    // the queue held this set at T0
  logic [63:0]         tag_rdata [2];
  way_t                ram_way [WAYS];
  way_t                cur_way [WAYS];
  logic [TAG_W-1:0]    t1_tag;
  logic [WAYS-1:0]     match;
  logic [WAYS-1:0]     idle_way;
  logic                hit;
  logic                any_idle;
  way_t                hit_entry;
  logic [1:0]          hit_way;
  logic [1:0]          idle_way_index;
  logic                forced;
  logic                lookup;
  way_t                t1_update;

  // T2
  logic                t2_valid;
  logic                t2_write;
  logic [1:0]          t2_way;
  way_t                t2_base;
  logic [HELD_W-1:0]   t2_head;
  way_t                t2_update;
  logic                pop_chained;

  // LAST WRITE
  logic                last_write;
  logic [SET_W-1:0]    last_set;
  logic [1:0]          last_way;
  way_t                last_update;

  // RESET SWEEP
  logic                sweep_started;
  logic [SET_W-1:0]    sweep_row;
  logic                tag_wen [2];
  logic [SET_W-1:0]    tag_waddr;
  logic [63:0]         tag_wdata;
  logic [63:0]         tag_wmask;

  // T0 ARBITER
  // Releases first, then the retry candidate, then a new lookup. A lookup
  // needs a reserved held entry, and a new one also needs a queue slot for
  // itself and for every new lookup ahead of it in T1 and T2.
  assign room      = ({1'b0, queue_count} + {4'b0, t1_new} + {4'b0, t2_new}) < 5'(QUEUE_SLOTS);
  assign cand_take = !rel_valid && cand_valid && spare_valid;
  assign head_take = !rel_valid && !cand_valid && head_valid && spare_valid && room;
  assign t0_valid  = rel_valid || cand_take || head_take;

  always_comb begin
    if (rel_valid) begin
      t0_set  = rel_set;
      t0_data = {{(FRAG_W-REL_W){1'b0}}, rel_data};
    end else if (cand_valid) begin
      t0_set  = cand_set;
      t0_data = cand_data;
    end else begin
      t0_set  = head_set;
      t0_data = head_data;
    end
  end

  // T0 TO T1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid   <= 1'b0;
      t1_release <= 1'b0;
      t1_retry   <= 1'b0;
      t1_new     <= 1'b0;
    end else begin
      t1_valid   <= t0_valid;
      t1_release <= rel_valid;
      t1_retry   <= cand_take;
      t1_new     <= head_take;
    end
  end

  always_ff @(posedge clk) begin
    t1_set        <= t0_set;
    t1_data       <= t0_data;
    t1_entry      <= spare_entry;
    t1_slot       <= cand_slot;
    t1_queued_set <= queue_set_hit || (t2_queue && t2_set == head_set);
  end

  // TAG MACROS
  for (genvar m = 0; m < 2; m++) begin : g_tag
    olu_tag_ram u_tag (
      .clk          (clk),
      .read_enable  (t0_valid),
      .read_row     (t0_set),
      .read_data    (tag_rdata[m]),
      .write_enable (tag_wen[m]),
      .write_row    (tag_waddr),
      .write_data   (tag_wdata),
      .write_mask   (tag_wmask)
    );
  end

  // T1 SET BYPASS
  // The macro returns the row from before the last edge, so the write now
  // in T2 and the write that landed on that edge are laid over it. The set
  // compares are settled long before the macro data arrives.
  assign near_t2   = t2_set == t1_set;
  assign near_last = last_set == t1_set;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      ram_way[w] = tag_rdata[w / 2][32 * (w % 2) +: 32];
      if (near_t2 && t2_write && t2_way == 2'(w)) begin
        cur_way[w] = t2_update;
      end else if (near_last && last_write && last_way == 2'(w)) begin
        cur_way[w] = last_update;
      end else begin
        cur_way[w] = ram_way[w];
      end
    end
  end

  // T1 COMPARE AND SELECT
  assign t1_tag = {t1_data[23:17], t1_data[11:5]};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      match[w]    = cur_way[w].busy && cur_way[w].tag == t1_tag;
      idle_way[w] = !cur_way[w].busy;
    end
    hit      = |match;
    any_idle = |idle_way;

    hit_entry = '0;
    hit_way   = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_entry = hit_entry | (cur_way[w] & {32{match[w]}});
      if (match[w]) begin
        hit_way = 2'(w);
      end
    end

    idle_way_index = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (idle_way[w]) begin
        idle_way_index = 2'(w);
      end
    end
  end

  // T1 NEXT STATE
  // A new lookup joins the queue behind any queued lookup of its set, and
  // behind one that T2 is about to queue.
  assign lookup = t1_valid && !t1_release;
  assign forced = t1_new && (t1_queued_set || (t2_queue && near_t2));

  always_comb begin
    t1_update = hit_entry;
    if (t1_release) begin
      t1_update.busy    = 1'b0;
      t1_update.chained = 1'b0;
      t1_update.head    = '0;
      t1_update.tail    = '0;
    end else if (hit) begin
      t1_update.chained = 1'b1;
      t1_update.tail    = t1_entry;
      if (!hit_entry.chained) begin
        t1_update.head = t1_entry;
      end
    end else begin
      t1_update.tag     = t1_tag;
      t1_update.busy    = 1'b1;
      t1_update.chained = 1'b0;
      t1_update.head    = '0;
      t1_update.tail    = '0;
    end
  end

  // T1 TO T2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid  <= 1'b0;
      t2_write  <= 1'b0;
      t2_append <= 1'b0;
      t2_take   <= 1'b0;
      t2_queue  <= 1'b0;
      t2_pop    <= 1'b0;
      t2_free   <= 1'b0;
      t2_drop   <= 1'b0;
      t2_retry  <= 1'b0;
      t2_new    <= 1'b0;
    end else begin
      t2_valid  <= t1_valid;
      t2_write  <= (lookup && !forced && (hit || any_idle)) || (t1_release && hit);
      t2_append <= lookup && !forced && hit;
      t2_take   <= lookup && !forced && !hit && any_idle;
      t2_queue  <= lookup && (forced || (!hit && !any_idle));
      t2_pop    <= t1_release && hit && hit_entry.chained;
      t2_free   <= t1_release && hit && !hit_entry.chained;
      t2_drop   <= t1_release && !hit;
      t2_retry  <= t1_retry;
      t2_new    <= t1_new;
    end
  end

  always_ff @(posedge clk) begin
    t2_set         <= t1_set;
    t2_data        <= t1_data;
    t2_entry       <= t1_entry;
    t2_slot        <= t1_slot;
    t2_way         <= (lookup && !hit) ? idle_way_index : hit_way;
    t2_base        <= t1_update;
    t2_head        <= hit_entry.head;
    t2_tail        <= hit_entry.tail;
    t2_chain_link  <= hit_entry.chained;
    t2_queue_ready <= forced;
  end

  // T2 CHAIN POP
  // The pixel keeps its way and now belongs to the woken fragment. The
  // next link becomes the chain head.
  assign pop_head    = t2_head;
  assign pop_chained = t2_head != t2_tail;

  always_comb begin
    t2_update = t2_base;
    if (t2_pop) begin
      t2_update.busy    = 1'b1;
      t2_update.chained = pop_chained;
      t2_update.head    = pop_chained ? pop_next : '0;
      t2_update.tail    = pop_chained ? t2_tail : '0;
    end
  end

  // LAST WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
    end else begin
      last_write <= t2_write;
    end
  end

  always_ff @(posedge clk) begin
    last_set    <= t2_set;
    last_way    <= t2_way;
    last_update <= t2_update;
  end

  // TAG WRITE AND RESET SWEEP
  // The row counter rests at 0 outside reset and restarts at 1 after the
  // first reset cycle, which writes row 0. Restarting at a constant also
  // gives a four-state simulation a known row, whatever the state was
  // before reset.
  always_ff @(posedge clk) begin
    sweep_started <= !rst_n;
    if (!rst_n && sweep_started) begin
      sweep_row <= sweep_row + 1'b1;
    end else if (!rst_n) begin
      sweep_row <= SET_W'(1);
    end else begin
      sweep_row <= '0;
    end
  end

  always_comb begin
    if (!rst_n) begin
      tag_wen[0] = 1'b1;
      tag_wen[1] = 1'b1;
      tag_waddr  = sweep_row;
      tag_wdata  = '0;
      tag_wmask  = '1;
    end else begin
      tag_wen[0] = t2_write && !t2_way[1];
      tag_wen[1] = t2_write && t2_way[1];
      tag_waddr  = t2_set;
      tag_wdata  = {t2_update, t2_update};
      tag_wmask  = t2_way[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
    end
  end

  assign pipe_busy = t1_valid || t2_valid;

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
    if (rst_n && reset_run > SETS && t1_valid) begin
      one_way_per_pixel: assert ((match & (match - 1'b1)) == '0);
    end
  end

endmodule
