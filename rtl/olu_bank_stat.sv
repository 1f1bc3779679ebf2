// Event pulses, dropped-release capture and idle flag of one bank.
module olu_bank_stat
  import olu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,  // checks only

  // EVENTS
  input  logic               t2_append,
  input  logic               t2_take,
  input  logic               t2_free,
  input  logic               t2_queue_new,
  input  logic               t2_drop,
  input  logic [REL_W-1:0]   t2_release,
  input  logic               held_write,
  input  logic               read_issue,

  // ACTIVITY
  input  logic               input_empty,
  input  logic               pipe_busy,
  input  logic               queue_empty,
  input  logic               read_pending,
  input  logic               wake_valid,
  input  logic               lookup_blocked,

  // PARTITION PORTS
  output logic               stat_idle,
  output logic               stat_full,
  output logic               stat_chain,
  output logic               stat_retry,
  output logic               stat_drop,
  output logic [REL_W-1:0]   stat_drop_data
);

  localparam int BUSY_W = 10;   // up to SETS * WAYS busy pixels
  localparam int HELD_COUNT_W = 9;

  logic [BUSY_W-1:0]        busy_count;
  logic [HELD_COUNT_W-1:0]  held_count;

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= '0;
      held_count <= '0;
    end else begin
      if (t2_take) begin
        busy_count <= busy_count + 1'b1;
      end else if (t2_free) begin
        busy_count <= busy_count - 1'b1;
      end
      if (held_write) begin
        held_count <= held_count + 1'b1;
      end else if (read_issue) begin
        held_count <= held_count - 1'b1;
      end
    end
  end

  // PULSES AND IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_idle      <= 1'b0;
      stat_full      <= 1'b0;
      stat_chain     <= 1'b0;
      stat_retry     <= 1'b0;
      stat_drop      <= 1'b0;
      stat_drop_data <= '0;
    end else begin
      stat_idle   <= busy_count == '0 && held_count == '0 && input_empty && !pipe_busy && queue_empty
                     && !read_pending && !wake_valid;
      stat_full   <= lookup_blocked;
      stat_chain  <= t2_append;
      stat_retry  <= t2_queue_new;
      stat_drop   <= t2_drop;
      if (t2_drop) begin
        stat_drop_data <= t2_release;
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
      busy_bound: assert (!(t2_take && busy_count == BUSY_W'(SETS * WAYS)));
      busy_floor: assert (!(t2_free && busy_count == '0));
      held_bound: assert (!(held_write && held_count == HELD_COUNT_W'(HELD_DEPTH)));
    end
  end

endmodule
