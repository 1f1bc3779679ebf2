// Warp repacker: assembly buffer, launch register and partial-warp flush.
module olu_repacker
  import olu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  port_rst_n,      // rst_n as it arrives at the port
  input  logic                                  scan_en,
  input  logic                                  flush_enable,
  input  logic                                  flush_timeout_zero,
  input  logic [15:0]                           flush_timeout_less_one,
  input  logic [NUM_BANKS-1:0]                  bank_full,       // a bank's queued lookup waits for releases

  // FROM THE GATHER
  input  logic [MERGE_WIDTH-1:0]                merge_valid,
  input  logic [2:0]                            merge_count,
  input  logic [MERGE_WIDTH-1:0][FRAG_W-1:0]    merge_data,
  output logic [2:0]                            lane_limit,
  output logic [$clog2(MERGE_WIDTH)-1:0]        lane_rotate,

  // LAUNCH PORT
  output logic                                  launch_valid,
  input  logic                                  launch_ready,
  output logic [WARP_LANES-1:0]                 launch_mask,
  output logic [WARP_LANES*FRAG_W-1:0]          launch_data,

  // EVENTS
  output logic                                  warp_event,
  output logic [WARP_COUNT_W-1:0]               warp_lanes,
  output logic                                  empty
);

  localparam int POS_W = $clog2(WARP_LANES);
  localparam int SEL_W = $clog2(MERGE_WIDTH);

  logic [WARP_COUNT_W-1:0]              fill;
  logic [WARP_COUNT_W-1:0]              fill_next;
  logic [POS_W-1:0]                     base;
  logic                                 warp_full;
  logic                                 flush_due;
  logic                                 transfer;
  logic                                 move_wanted;
  logic                                 move_certain;
  logic [WARP_LANES-1:0][FRAG_W-1:0]    assembly;
  logic [WARP_LANES-1:0]                assembly_clk;
  logic                                 launch_clk;
  logic [WARP_COUNT_W-1:0]              launch_count;
  logic [15:0]                          idle;
  logic [15:0]                          idle_step;
  logic                                 timeout_reached;
  logic                                 timeout_zero;
  logic                                 flush_on;
  logic [15:0]                          timeout_less_one;
  logic [NUM_BANKS-1:0]                 bank_full_seen;
  logic                                 bank_blocked;

  // TRANSFER
  // A warp moves when the launch register is empty or hands over its warp
  // on this edge. Only the move depends on launch_ready. The write base and
  // the lane limit assume no move while the register is full, and no lanes
  // are taken in a cycle whose move is still open, so launch_ready never
  // reaches the gather.
  assign warp_full     = fill == WARP_COUNT_W'(WARP_LANES);
  assign flush_due     = fill != '0 && ((flush_on && timeout_reached) || bank_blocked);
  assign move_wanted   = warp_full || flush_due;
  assign move_certain  = move_wanted && !launch_valid;
  assign transfer      = move_wanted && (!launch_valid || launch_ready);
  assign base          = move_certain ? '0 : fill[POS_W-1:0];

  always_comb begin
    if (move_certain) begin
      lane_limit = 3'(MERGE_WIDTH);
    end else if (move_wanted) begin
      lane_limit = '0;
    end else if (fill > WARP_COUNT_W'(WARP_LANES - MERGE_WIDTH)) begin
      lane_limit = 3'(WARP_LANES - fill);
    end else begin
      lane_limit = 3'(MERGE_WIDTH);
    end
  end

  assign fill_next = (transfer ? '0 : fill) + WARP_COUNT_W'(merge_count);

  // ASSEMBLY BUFFER
  // The gather rotates its picks so that assembly lane j always takes merge
  // lane j mod MERGE_WIDTH. The picks fill merge lanes from the rotation
  // upward, so the count alone tells which lanes are written. In reset every
  // lane and the launch register load the merge lanes, which are 0 without
  // a pick, so the launch port holds no unknown value after reset.
  assign lane_rotate = base[SEL_W-1:0];

  for (genvar j = 0; j < WARP_LANES; j++) begin : g_lane
    logic [POS_W-1:0]  offset;
    logic              write;
    logic [FRAG_W-1:0] lane_q;

    assign offset = POS_W'(j) - base;
    assign write  = offset < POS_W'(merge_count);

    olu_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (write || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (assembly_clk[j])
    );

    always_ff @(posedge assembly_clk[j]) begin
      lane_q <= merge_data[j % MERGE_WIDTH];
    end

    assign assembly[j] = lane_q;
  end

  // FLUSH TIMER
  // idle counts the cycles since the last lane was written; the partial
  // warp leaves once it reaches flush_timeout. The limit is kept less one,
  // so the flag for the next cycle compares idle without an increment, and
  // idle stops counting once the limit is reached.
  assign idle_step = timeout_reached ? idle : idle + 1'b1;

  // Local copies of the settings, so the long wires from the control
  // registers end in flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_on         <= 1'b0;
      timeout_zero     <= 1'b0;
      timeout_less_one <= '0;
    end else begin
      flush_on         <= flush_enable;
      timeout_zero     <= flush_timeout_zero;
      timeout_less_one <= flush_timeout_less_one;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill            <= '0;
      idle            <= '0;
      timeout_reached <= 1'b0;
    end else begin
      fill <= fill_next;
      if (merge_count != '0) begin
        idle            <= '0;
        timeout_reached <= timeout_zero;
      end else begin
        idle            <= idle_step;
        timeout_reached <= timeout_zero || idle >= timeout_less_one;
      end
    end
  end

  // BLOCKED BANKS
  // A lookup that waits for a held entry or retry queue room can only go
  // on after releases, and its lane may be the one that the partial warp
  // waits for. The partial warp leaves then, whatever FLUSH_EN says,
  // because its own fragments may be the ones whose releases are needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full_seen <= '0;
      bank_blocked   <= 1'b0;
    end else begin
      bank_full_seen <= bank_full;
      bank_blocked   <= |bank_full_seen;
    end
  end

  // LAUNCH REGISTER
  olu_clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (transfer || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_data  <= assembly;
    launch_count <= fill;
    for (int j = 0; j < WARP_LANES; j++) begin
      launch_mask[j] <= WARP_COUNT_W'(j) < fill;
    end
  end

  always_ff @(posedge clk) begin
    launch_valid <= port_rst_n && rst_n && (transfer || (launch_valid && !launch_ready));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_event <= 1'b0;
    end else begin
      warp_event <= launch_valid && launch_ready;
    end
  end

  always_ff @(posedge clk) begin
    warp_lanes <= launch_count;
  end

  assign empty = fill == '0 && !launch_valid;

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
      merge_in_limit: assert (merge_count <= lane_limit);
      merge_counted:  assert (32'(merge_count) == $countones(merge_valid));
      fill_in_range:  assert (fill <= WARP_COUNT_W'(WARP_LANES));
    end
  end

  for (genvar m = 0; m < MERGE_WIDTH; m++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n && reset_run > SETS) begin
        merge_filled: assert (merge_valid[m] == (3'(SEL_W'(m - lane_rotate)) < merge_count));
      end
    end
  end

endmodule
