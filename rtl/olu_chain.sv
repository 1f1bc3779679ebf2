// Link table, free list and ready list of the held-fragment buffer.
module olu_chain
  import olu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // RESERVATION
  output logic               spare_valid,
  output logic [HELD_W-1:0]  spare_entry,
  input  logic               spare_take,
  input  logic               return_valid,     // reservation unused at T2
  input  logic [HELD_W-1:0]  return_entry,

  // PIXEL CHAINS
  input  logic               chain_append,     // link the reserved entry after the tail
  input  logic [HELD_W-1:0]  chain_tail,
  input  logic [HELD_W-1:0]  chain_entry,
  input  logic [HELD_W-1:0]  pop_head,
  output logic [HELD_W-1:0]  pop_next,

  // READY LIST
  input  logic               ready_append,
  input  logic [HELD_W-1:0]  ready_entry,
  input  logic               ready_pop,
  output logic               ready_valid,
  output logic [HELD_W-1:0]  ready_head,

  // ENTRY READ OUT TO THE WAKE PORT
  input  logic               read_free,
  input  logic [HELD_W-1:0]  read_entry
);

  localparam int GROUPS = 16;
  localparam int GROUP_W = HELD_DEPTH / GROUPS;

  logic [HELD_W-1:0]       link [HELD_DEPTH];
  logic [HELD_DEPTH-1:0]   free;
  logic [HELD_W-1:0]       ready_tail;

  logic                    link_write;
  logic [HELD_W-1:0]       link_row;
  logic [HELD_W-1:0]       link_data;
  logic [HELD_W-1:0]       ready_next;       // link of ready_head, kept one step ahead
  logic [HELD_W-1:0]       ready_after;

  logic [GROUPS-1:0]       group_any;
  logic [3:0]              group_first [GROUPS];
  logic                    found;
  logic [HELD_W-1:0]       found_entry;
  logic                    refill;

  // LINK TABLE
  // Every link write comes from the operation in T2, so one write port
  // serves the pixel chains and the ready list.
  assign link_write = chain_append || (ready_append && ready_valid);
  assign link_row   = chain_append ? chain_tail : ready_tail;
  assign link_data  = chain_append ? chain_entry : ready_entry;

  for (genvar r = 0; r < HELD_DEPTH; r++) begin : g_link
    olu_gated_register #(
      .WIDTH (HELD_W)
    ) u_link (
      .clk      (clk),
      .load     (link_write && link_row == HELD_W'(r)),
      .scan_en  (scan_en),
      .data_in  (link_data),
      .data_out (link[r])
    );
  end

  assign pop_next = link[pop_head];

  // READY LIST
  // A pop of the only entry while T2 appends after it takes the appended
  // entry as the new head, because its link is written on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
      ready_head  <= '0;
      ready_tail  <= '0;
    end else begin
      if (ready_append) begin
        ready_tail <= ready_entry;
      end
      if (ready_pop) begin
        if (ready_head == ready_tail) begin
          ready_valid <= ready_append;
          ready_head  <= ready_entry;
        end else begin
          ready_head <= ready_next;
        end
      end else if (ready_append && !ready_valid) begin
        ready_valid <= 1'b1;
        ready_head  <= ready_entry;
      end
    end
  end

  // NEXT READY ENTRY
  // The link of the head is read a cycle ahead, from the entry that becomes
  // the head, so a pop does not chase a pointer through the table. A link
  // written on the same edge is taken from the write port instead. A new
  // head from ready_entry is the tail, and its link is written with the
  // next append, so its stale link is never used.
  assign ready_after = (link_write && link_row == ready_next) ? link_data : link[ready_next];

  always_ff @(posedge clk) begin
    if (ready_pop && ready_head != ready_tail) begin
      ready_next <= ready_after;
    end else if (link_write && link_row == ready_head) begin
      ready_next <= link_data;
    end
  end

  // FREE LIST
  // Two-level search for the lowest free entry, which is held ready as
  // the spare reservation.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]   = |free[g*GROUP_W +: GROUP_W];
      group_first[g] = '0;
      for (int b = GROUP_W - 1; b >= 0; b--) begin
        if (free[g*GROUP_W + b]) begin
          group_first[g] = 4'(b);
        end
      end
    end

    found       = |group_any;
    found_entry = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        found_entry = {4'(g), group_first[g]};
      end
    end
  end

  assign refill = (!spare_valid || spare_take) && found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free        <= '1;
      spare_valid <= 1'b0;
      spare_entry <= '0;
    end else begin
      for (int e = 0; e < HELD_DEPTH; e++) begin
        if (refill && found_entry == HELD_W'(e)) begin
          free[e] <= 1'b0;
        end else if ((return_valid && return_entry == HELD_W'(e)) || (read_free && read_entry == HELD_W'(e))) begin
          free[e] <= 1'b1;
        end
      end
      if (refill) begin
        spare_valid <= 1'b1;
        spare_entry <= found_entry;
      end else if (spare_take) begin
        spare_valid <= 1'b0;
      end
    end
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
      one_link_write: assert (!(chain_append && ready_append));
      pop_when_ready: assert (!ready_pop || ready_valid);
      take_when_spare: assert (!spare_take || spare_valid);
      return_held: assert (!return_valid || !free[return_entry]);
      read_held: assert (!read_free || !free[read_entry]);
      next_prefetched: assert (!ready_valid || ready_head == ready_tail || ready_next == link[ready_head]);
    end
  end

endmodule
