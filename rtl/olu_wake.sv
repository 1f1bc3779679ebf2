// Held-buffer port, wake register and wake credits of one bank.
module olu_wake
  import olu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,  // checks only

  // PARTITION PORTS
  output logic               wake_valid,
  output logic [FRAG_W-1:0]  wake_data,
  input  logic               wake_credit,

  // T2 RESULTS
  input  logic               t2_append,
  input  logic               t2_take,
  input  logic               t2_pop,
  input  logic [FRAG_W-1:0]  t2_data,
  input  logic [HELD_W-1:0]  t2_entry,
  input  logic [HELD_W-1:0]  t2_head,

  // READY LIST
  input  logic               ready_valid,
  input  logic [HELD_W-1:0]  ready_head,
  output logic               ready_append,
  output logic [HELD_W-1:0]  ready_entry,
  output logic               ready_pop,

  // DECISIONS
  output logic               miss_direct,      // the miss leaves on the wake port
  output logic               held_write,
  output logic               read_issue,
  output logic [HELD_W-1:0]  read_entry,
  output logic               read_pending
);

  logic                credit_return;
  logic [2:0]          credits;
  logic                read_room;
  logic                pop_direct;
  logic [FRAG_W-1:0]   held_rdata;
  logic [1:0]          spend;

  // PORT DECISIONS
  // A held read loads the wake register one cycle after it is issued, so a
  // miss in T2 can take the register only when no read is in flight.
  // Otherwise the miss is written to the held buffer. A credit is spent
  // when the fragment is committed, one cycle early for a read.
  assign miss_direct = t2_take && !read_pending && credits != 3'd0;
  assign held_write  = t2_append || (t2_take && !miss_direct);
  assign read_room   = miss_direct ? credits > 3'd1 : credits != 3'd0;
  assign read_issue  = !held_write && read_room && (ready_valid || t2_pop);
  assign ready_pop   = read_issue && ready_valid;
  assign pop_direct  = read_issue && !ready_valid;
  assign read_entry  = ready_valid ? ready_head : t2_head;

  assign ready_append = (t2_take && !miss_direct) || (t2_pop && !pop_direct);
  assign ready_entry  = t2_pop ? t2_head : t2_entry;

  // HELD BUFFER
  olu_held_ram u_held (
    .clk        (clk),
    .enable     (held_write || read_issue),
    .write      (held_write),
    .row        (held_write ? t2_entry : read_entry),
    .write_data (t2_data),
    .read_data  (held_rdata)
  );

  // WAKE CREDITS
  assign spend = {1'b0, miss_direct} + {1'b0, read_issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits       <= 3'(WAKE_CREDITS);
      read_pending  <= 1'b0;
    end else begin
      credit_return <= wake_credit;
      credits       <= credits + {2'b0, credit_return} - {1'b0, spend};
      read_pending  <= read_issue;
    end
  end

  // WAKE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid <= 1'b0;
      wake_data  <= '0;
    end else begin
      wake_valid <= read_pending || miss_direct;
      if (read_pending) begin
        wake_data <= held_rdata;
      end else if (miss_direct) begin
        wake_data <= t2_data;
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
      credit_bound: assert (credits <= 3'(WAKE_CREDITS));
      one_wake_source: assert (!(read_pending && miss_direct));
    end
  end

endmodule
