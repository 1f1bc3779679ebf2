module goby_olu_tb;
  import olu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_WIDTH = olu_pkg::SCAN_CHAINS;
  localparam int WARMUP_CYCLES = 64;
  localparam int WINDOW_CYCLES = 1024;
  localparam int TILE_QUADS = 256;

  // The package keeps revision 2's ID; the RTL is revision 3
  localparam logic [31:0] REVISION_ID = 32'h4F4C_0003;

  // CLOCKS
  real period_ns = 1.111;
  int high_ps = 556;
  int low_ps = 555;
  logic clk = 1'b0;
  logic scan_clk0 = 1'b0;
  logic scan_clk1 = 1'b0;
  logic scan_clk2 = 1'b0;
  logic scan_clk3 = 1'b0;

  initial begin
    int total_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    total_ps = int'(period_ns * 1000.0);
    high_ps = (total_ps + 1) / 2;
    low_ps = total_ps - high_ps;
    forever begin
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #(low_ps / 1000.0);
    end
  end

  // DUT PORTS
  logic rst_n = 1'b0;
  logic [3:0] frag_valid = '0;
  logic [3:0] frag_ready;
  logic [255:0] frag_data = '0;
  logic [1:0] rel_valid = '0;
  logic [1:0] rel_ready;
  logic [79:0] rel_data = '0;
  logic launch_valid;
  logic launch_ready = 1'b1;
  logic [31:0] launch_mask;
  logic [2047:0] launch_data;
  logic s_axi_aresetn = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic axi_clk_out;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  goby_olu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_data      (rel_data),
    .launch_valid  (launch_valid),
    .launch_ready  (launch_ready),
    .launch_mask   (launch_mask),
    .launch_data   (launch_data),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_clk_out   (axi_clk_out),
    .scan_clk0     (scan_clk0),
    .scan_clk1     (scan_clk1),
    .scan_clk2     (scan_clk2),
    .scan_clk3     (scan_clk3),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string test_name = "";
  int start_seed = 0;
  longint cycle = 0;
  longint watchdog_limit = 200000;
  int errors = 0;
  bit monitors_on = 1'b0;
  bit verbose = 1'b0;
  int reset_low_edges = 0;
  int release_edges = 0;
  bit reset_seen = 1'b0;
  longint axi_edges_at_stop = 0;
  longint last_release_edge [PORTS] = '{0, 0};
  logic [1:0] ctrl_shadow = '0;
  logic [9:0] seed = '0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    errors++;
    $error("%s", message);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog expired after %0d cycles", watchdog_limit));
      $finish;
    end
  end

  // SCOREBOARD
  typedef struct {
    logic [63:0] data;
    int seq;
    int lane;
    longint accepted;
  } sent_t;

  sent_t sent [int];
  int accept_seq [logic [25:0]];   // by lane and pixel, since order across lanes is free
  int launch_seq [logic [25:0]];
  int owner [logic [23:0]];
  longint launch_cycle [int];
  int launch_position [int];
  longint accept_cycle [int];
  longint release_cycle [int];
  int next_id = 32'h1000;

  bit log_launches = 1'b0;
  logic [63:0] launch_log [$];
  int count_accepted = 0;
  int count_launched = 0;
  int count_warps = 0;
  int count_releases = 0;
  int count_dropped = 0;
  int count_lane_errors = 0;

  function automatic longint sent_accept_cycle(input int id);
    if (!accept_cycle.exists(id)) begin
      fail($sformatf("fragment %0d was never accepted", id));
      return 0;
    end
    return accept_cycle[id];
  endfunction

  function automatic logic [63:0] make_fragment(input logic [23:0] key, output int id);
    id = next_id;
    next_id++;
    return {8'(id * 151 + 7), 32'(id), key};
  endfunction

  function automatic void scoreboard_accept(input logic [63:0] data, input int lane);
    int id;
    logic [23:0] key;
    logic [25:0] lane_key;
    id = int'(data[55:24]);
    key = data[23:0];
    lane_key = {2'(lane), key};
    if (sent.exists(id)) fail($sformatf("fragment %0d accepted twice", id));
    if (!accept_seq.exists(lane_key)) accept_seq[lane_key] = 0;
    sent[id] = '{data: data, seq: accept_seq[lane_key], lane: lane, accepted: cycle};
    accept_cycle[id] = cycle;
    accept_seq[lane_key]++;
    count_accepted++;
    if (lane != key_lane(key)) count_lane_errors++;
  endfunction

  function automatic void scoreboard_launch(input logic [63:0] data, input int position);
    int id;
    logic [23:0] key;
    logic [25:0] lane_key;
    id = int'(data[55:24]);
    key = data[23:0];
    if (!sent.exists(id)) begin
      fail($sformatf("launched fragment %016h was never accepted or was already launched", data));
      return;
    end
    if (sent[id].data != data)
      fail($sformatf("fragment %0d changed: sent %016h, launched %016h", id, sent[id].data, data));
    lane_key = {2'(sent[id].lane), key};
    if (!launch_seq.exists(lane_key)) launch_seq[lane_key] = 0;
    if (sent[id].seq != launch_seq[lane_key])
      fail($sformatf("pixel %06h out of order: fragment %0d is number %0d, expected number %0d",
                     key, id, sent[id].seq, launch_seq[lane_key]));
    if (owner.exists(key))
      fail($sformatf("pixel %06h: fragment %0d launched before fragment %0d was released",
                     key, id, owner[key]));
    owner[key] = id;
    launch_seq[lane_key]++;
    if (log_launches) launch_log.push_back(data);
    sent.delete(id);
    launch_cycle[id] = cycle;
    launch_position[id] = position;
    count_launched++;
    shader_launch(id, key);
  endfunction

  // FRAGMENT DRIVERS
  typedef struct {
    logic [63:0] data;
    longint at;
  } frag_item_t;

  frag_item_t lane_queue [LANES][$];

  function automatic int send_fragment(input logic [23:0] key, input int lane = -1,
                                       input longint at = 0);
    int id;
    logic [63:0] data;
    data = make_fragment(key, id);
    if (lane < 0) lane = key_lane(key);
    lane_queue[lane].push_back('{data: data, at: at});
    return id;
  endfunction

  function automatic void send_raw(input logic [63:0] data, input int lane, input longint at);
    lane_queue[lane].push_back('{data: data, at: at});
  endfunction

  function automatic bit lanes_empty();
    for (int i = 0; i < LANES; i++)
      if (lane_queue[i].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  // SHADER MODEL
  typedef struct {
    int id;
    logic [23:0] key;
    logic [15:0] source;
    longint at;
    int epoch;
  } release_t;

  release_t release_queue [$];
  release_t held_release [int];
  release_t port_item [PORTS];
  bit [PORTS-1:0] port_busy = '0;
  bit auto_release = 1'b1;
  int round_trip = 32;
  int epoch = 0;

  function automatic void insert_release(input release_t item);
    int position;
    position = release_queue.size();
    while (position > 0 && release_queue[position-1].at > item.at) position--;
    release_queue.insert(position, item);
  endfunction

  function automatic void shader_launch(input int id, input logic [23:0] key);
    release_t item;
    item = '{id: id, key: key, source: 16'(id), at: cycle + round_trip, epoch: epoch};
    if (auto_release) release_queue.push_back(item);
    else held_release[id] = item;
  endfunction

  function automatic void release_at(input int id, input longint at);
    release_t item;
    if (!held_release.exists(id)) begin
      fail($sformatf("no held release for fragment %0d", id));
      return;
    end
    item = held_release[id];
    held_release.delete(id);
    item.at = at;
    insert_release(item);
  endfunction

  function automatic void release_all_held();
    int ids [$];
    foreach (held_release[id]) ids.push_back(id);
    foreach (ids[i]) release_at(ids[i], cycle + 1 + i / 2);
  endfunction

  // A release of a pixel that is not busy carries id -1.
  function automatic void stray_release(input logic [23:0] key, input logic [15:0] source,
                                        input longint at);
    insert_release('{id: -1, key: key, source: source, at: at, epoch: epoch});
  endfunction

  function automatic void shader_release_done(input release_t item);
    count_releases++;
    release_cycle[item.id] = cycle;
    if (item.id < 0) begin
      count_dropped++;
      return;
    end
    if (!owner.exists(item.key) || owner[item.key] != item.id)
      fail($sformatf("release of fragment %0d does not match pixel %06h", item.id, item.key));
    owner.delete(item.key);
  endfunction

  // LAUNCH STALLS
  bit stall_enable = 1'b0;
  bit force_launch_ready_low = 1'b0;
  int stall_left = 0;
  int open_left = 0;

  function automatic bit next_launch_ready();
    if (force_launch_ready_low) return 1'b0;
    if (!stall_enable) return 1'b1;
    if (stall_left > 0) begin
      stall_left--;
      if (stall_left == 0) open_left = $urandom_range(40, 4);
      return 1'b0;
    end
    if (open_left > 0) begin
      open_left--;
      return 1'b1;
    end
    stall_left = $urandom_range(300, 60);
    return 1'b0;
  endfunction

  // CORE-SIDE DRIVE
  // Inputs change just after the falling edge, so the clock-gate latches
  // and every derived clock see them settled before the next rising edge.
  // The picosecond of delay lets test threads that woke on the same edge
  // queue their items first.
  always @(negedge clk) begin
    logic [5:0] ready_before;
    ready_before = {frag_ready, rel_ready};
    #0.001;
    workload_refill();
    for (int i = 0; i < LANES; i++) begin
      if (lane_queue[i].size() != 0 && lane_queue[i][0].at <= cycle + 1) begin
        frag_valid[i] = 1'b1;
        frag_data[64*i +: 64] = lane_queue[i][0].data;
      end else begin
        frag_valid[i] = 1'b0;
      end
    end

    if (!rst_n) begin
      port_busy = '0;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (rst_n && !port_busy[p] && release_queue.size() != 0 && release_queue[0].at <= cycle + 1) begin
        port_item[p] = release_queue.pop_front();
        port_busy[p] = 1'b1;
        if (port_item[p].epoch != epoch)
          fail($sformatf("shader model sent a release of fragment %0d from before the core reset",
                         port_item[p].id));
      end
      rel_valid[p] = port_busy[p];
      rel_data[40*p +: 40] = {port_item[p].source, port_item[p].key};
    end

    launch_ready = next_launch_ready();

    // ready outputs come from registers, so new inputs must not move them
    #0.001;
    if (monitors_on && !scan_mode && {frag_ready, rel_ready} != ready_before)
      fail("frag_ready or rel_ready followed an input within the cycle");
  end

  // AXI HANDSHAKE OUTPUTS THROUGH A CORE RESET
  // handshake holds the five outputs as the core edge samples them. From any
  // state they are 0 from the sixth edge that samples rst_n low to the third
  // that samples it high. With a known slave they change only at a rising
  // edge of axi_clk_out, at the fifth or sixth low edge, or at the third high
  // edge. A change one core cycle before an AXI rising edge would break the
  // multicycle path from the AXI port enable.
  logic [4:0] handshake;
  logic [4:0] handshake_before = '0;
  logic [4:0] handshake_frozen = '0;
  logic [4:0] handshake_back = '0;  // shown again from the third edge that samples rst_n high
  logic axi_clock_before = 1'b0;
  bit handshake_moved_before = 1'b0;
  longint bvalid_edge = -1;       // last core edge that first sampled bvalid high
  bit slave_known = 1'b0;          // the slave has seen its reset since the last scan
  bit both_resets = 1'b0;          // s_axi_aresetn low since a core reset
  bit reset_state_known = 1'b0;    // the reset pipeline has been flushed since the last scan
  int functional_edges = 0;
  int low_edges_before = 0;
  int release_edges_before = 0;
  int last_reset_length = 0;

  function automatic void check_handshake_through_reset();
    bit axi_rose;
    bit moved;
    axi_rose = axi_clk_out && !axi_clock_before;
    moved = handshake != handshake_before;

    if (reset_state_known && functional_edges >= 3 && handshake_moved_before && axi_rose)
      fail($sformatf("AXI handshake outputs changed to %05b one core cycle before a rising edge of axi_clk_out",
                     handshake_before));

    if (reset_low_edges >= 7 && handshake != 0)
      fail($sformatf("AXI handshake outputs %05b after the sixth edge that sampled rst_n low", handshake));
    if (rst_n && release_edges <= 3 && last_reset_length >= 6 && handshake != 0)
      fail($sformatf("AXI handshake outputs %05b before the third edge that sampled rst_n high", handshake));

    if (!slave_known) return;
    if (reset_low_edges == 5) handshake_frozen = handshake;

    // With s_axi_aresetn low at the release, the first AXI edge resets the
    // slave, so its frozen state never shows again.
    if (rst_n && release_edges == 1) handshake_back = s_axi_aresetn ? handshake_frozen : '0;

    if (moved && !axi_rose) begin
      if (low_edges_before == 5 || low_edges_before == 6) begin
        if (handshake != 0) fail($sformatf("AXI handshake outputs moved to %05b in a core reset", handshake));
      end else if (rst_n && release_edges_before == 3) begin
        if (handshake != handshake_back)
          fail($sformatf("AXI handshake outputs came back as %05b after the core reset, not as %05b",
                         handshake, handshake_back));
      end else begin
        fail($sformatf("AXI handshake outputs moved from %05b to %05b with no rising edge of axi_clk_out (%0d edges into a core reset, %0d after it)",
                       handshake_before, handshake, low_edges_before, release_edges_before));
      end
    end
    if (rst_n && (release_edges == 4 || release_edges == 5) && last_reset_length >= 6
        && handshake != handshake_back)
      fail($sformatf("AXI handshake outputs %05b after the third edge that sampled rst_n high, expected %05b",
                     handshake, handshake_back));
  endfunction

  // CORE-SIDE MONITOR
  bit launch_pending = 1'b0;
  logic [31:0] pending_mask = '0;
  logic [2047:0] pending_data = '0;
  longint window_start = -1;
  longint window_end = -1;
  int window_accepts = 0;
  int window_warps = 0;
  int window_stalls = 0;
  longint window_first_stall = -1;
  bit workload_armed = 1'b0;
  bit workload_on = 1'b0;
  int quad_plan [$];
  int overdraw_first_quad = -1;
  longint overdraw_start = -1;
  longint overdraw_end = -1;
  int overdraw_accepts = 0;
  int overdraw_launches = 0;
  int overdraw_repeats = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    low_edges_before = reset_low_edges;
    release_edges_before = release_edges;

    if (!rst_n) begin
      reset_low_edges++;
      release_edges = 0;
    end else begin
      if (reset_low_edges != 0) begin
        reset_seen = reset_low_edges >= RESET_CYCLES;
        last_reset_length = reset_low_edges;
      end
      reset_low_edges = 0;
      if (release_edges < 1000) release_edges++;
    end

    handshake = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
    if (!rst_n && !s_axi_aresetn) both_resets = 1'b1;
    if (scan_mode) begin
      slave_known = 1'b0;
      reset_state_known = 1'b0;
      functional_edges = 0;
    end else begin
      if (reset_low_edges >= 6) reset_state_known = 1'b1;
      if (functional_edges < 1000) functional_edges++;
      check_handshake_through_reset();
    end
    if (handshake[1] && !handshake_before[1]) bvalid_edge = cycle;
    handshake_moved_before = handshake != handshake_before;
    handshake_before = handshake;
    axi_clock_before = axi_clk_out;

    if (!scan_mode) begin
      // ports closed from the edge after rst_n is first sampled low until
      // four edges after it is first sampled high
      if (reset_low_edges >= 2 || (reset_seen && release_edges >= 1 && release_edges <= 5)) begin
        if (frag_ready != 0) fail("frag_ready is high during reset");
        if (rel_ready != 0) fail("rel_ready is high during reset");
        if (launch_valid) fail("launch_valid is high during reset");
      end
      if (reset_seen && release_edges == 10) begin
        if (rel_ready != 2'b11) fail("rel_ready is not high by the eighth edge after reset");
        if (ctrl_shadow[0] && frag_ready != 4'hF)
          fail("frag_ready is not high by the eighth edge after reset");
      end

      // axi_clk_out stops within 5 core cycles of reset and restarts within 6
      if (reset_low_edges == 6) axi_edges_at_stop = axi_edges;
      if (reset_low_edges > 6 && axi_edges != axi_edges_at_stop)
        fail("axi_clk_out runs during core reset");
      if (reset_low_edges > 6 && axi_clk_out)
        fail("axi_clk_out is not held low by the core reset");
      if (release_edges == 1) axi_edges_at_stop = axi_edges;
      if (reset_seen && release_edges == 8 && axi_edges == axi_edges_at_stop)
        fail("axi_clk_out did not restart within 6 cycles of the core reset");
    end

    if (monitors_on && !scan_mode) begin
      // outside reset, rel_ready falls only just after a handshake on its port
      if (rst_n && release_edges > 10)
        for (int p = 0; p < PORTS; p++)
          if (!rel_ready[p] && cycle - last_release_edge[p] > 4)
            fail($sformatf("rel_ready[%0d] low with no recent release on the port", p));

      for (int i = 0; i < LANES; i++) begin
        if (frag_valid[i] && frag_ready[i]) begin
          if (lane_queue[i].size() == 0) begin
            fail($sformatf("lane %0d handshake without a fragment", i));
          end else begin
            frag_item_t item;
            item = lane_queue[i].pop_front();
            scoreboard_accept(item.data, i);
            if (workload_armed && window_start < 0) begin
              window_start = cycle + WARMUP_CYCLES;
              window_end = window_start + WINDOW_CYCLES;
            end
            if (window_start >= 0 && cycle >= window_start && cycle < window_end) window_accepts++;
            if (overdraw_start >= 0 && cycle >= overdraw_start) overdraw_accepts++;
          end
        end
      end

      if (window_start >= 0 && cycle >= window_start && cycle < window_end
          && (frag_valid & ~frag_ready) != 0) begin
        if (window_stalls == 0) window_first_stall = cycle;
        window_stalls++;
        if (verbose)
          for (int i = 0; i < LANES; i++)
            if (frag_valid[i] && !frag_ready[i])
              $display("workload: edge %0d lane %0d held back, pixel %06h bank %0d", cycle, i,
                       frag_data[64*i +: 24], key_bank(frag_data[64*i +: 24], seed));
      end

      for (int p = 0; p < PORTS; p++) begin
        if (rel_valid[p] && rel_ready[p]) begin
          last_release_edge[p] = cycle;
          port_busy[p] = 1'b0;
          shader_release_done(port_item[p]);
        end
      end

      if (launch_pending && rst_n && reset_low_edges == 0) begin
        if (!launch_valid) fail("launch_valid fell before launch_ready");
        else if (launch_mask != pending_mask || launch_data != pending_data)
          fail("launch_mask or launch_data changed while waiting for launch_ready");
      end
      launch_pending = 1'b0;
      if (launch_valid) begin
        if (launch_mask == 0 || (launch_mask & (launch_mask + 32'd1)) != 0)
          fail($sformatf("launch_mask %08h does not fill from lane 0 upward", launch_mask));
        if (launch_ready) begin
          count_warps++;
          for (int i = 0; i < WARP_LANES; i++)
            if (launch_mask[i]) scoreboard_launch(launch_data[64*i +: 64], i);
          if (window_start >= 0 && cycle >= window_start && cycle < window_end) window_warps++;
          if (overdraw_start >= 0 && cycle >= overdraw_start && overdraw_end < 0)
            overdraw_launches += $countones(launch_mask);
        end else begin
          launch_pending = 1'b1;
          pending_mask = launch_mask;
          pending_data = launch_data;
        end
      end
    end
  end

  // AXI MASTER
  // The master runs on axi_clk_out, so a core reset freezes it with the
  // control logic. Inputs change a fifth of a core period after the falling
  // AXI edge, which is itself a core rising edge.
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  bit b_done = 1'b0;
  bit ar_done = 1'b0;
  bit r_done = 1'b0;
  logic [1:0] b_resp = '0;
  logic [1:0] r_resp = '0;
  logic [31:0] r_value = '0;
  int axi_reset_edges = 0;
  longint axi_edges = 0;
  longint aw_edge = 0;
  longint w_edge = 0;
  longint b_edge = 0;
  longint ar_edge = 0;
  longint r_edge = 0;
  longint axi_reset_edge = -1;
  bit axi_write_busy = 1'b0;
  bit axi_read_busy = 1'b0;

  // The AXI clock rises in the same step as clk, after the core registers
  // have taken the edge, and the AXI port enable is one of them. The master
  // therefore uses the handshake outputs sampled by the core edge, which are
  // what it sees just before its own edge.
  always @(posedge axi_clk_out) begin
    logic awready;
    logic wready;
    logic arready;
    logic bvalid;
    logic rvalid;
    {awready, wready, arready, bvalid, rvalid} = handshake;
    axi_edges++;
    if (!scan_mode) begin
      if (!s_axi_aresetn) axi_reset_edges++;
      else axi_reset_edges = 0;
      if (!s_axi_aresetn && reset_state_known) slave_known = 1'b1;
      if (s_axi_aresetn) both_resets = 1'b0;
      if (axi_reset_edges == 1) axi_reset_edge = axi_edges;
      if (s_axi_awvalid && awready && !aw_done) begin
        aw_done = 1'b1;
        aw_edge = axi_edges;
      end
      if (s_axi_wvalid && wready && !w_done) begin
        w_done = 1'b1;
        w_edge = axi_edges;
      end
      if (bvalid && s_axi_bready && !b_done) begin
        if (!(aw_done && w_done)) fail("write response before address and data");
        b_done = 1'b1;
        b_edge = axi_edges;
        b_resp = s_axi_bresp;
      end
      if (s_axi_arvalid && arready && !ar_done) begin
        ar_done = 1'b1;
        ar_edge = axi_edges;
      end
      if (rvalid && s_axi_rready && !r_done) begin
        if (!ar_done) fail("read data before read address");
        r_done = 1'b1;
        r_edge = axi_edges;
        r_resp = s_axi_rresp;
        r_value = s_axi_rdata;
      end
      // After both resets the master sees only 0 until s_axi_aresetn rises.
      if (both_resets && rst_n && !s_axi_aresetn && handshake != 0)
        fail($sformatf("AXI handshake outputs %05b at AXI edge %0d after both resets, s_axi_aresetn low",
                       handshake, axi_reset_edges));
      if (monitors_on && axi_reset_edges > 1) begin
        if (awready || wready || arready)
          fail("AXI ready is high while s_axi_aresetn is low");
        if (bvalid || rvalid)
          fail("AXI response valid while s_axi_aresetn is low");
      end
    end
  end

  task automatic axi_edge();
    @(negedge axi_clk_out);
    #(0.2 * period_ns);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                           output logic [1:0] resp, input logic [3:0] strobe = 4'hF);
    longint start;
    axi_edge();
    while (!s_axi_aresetn) axi_edge();
    axi_write_busy = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 1'b1;
    resp = RESP_NONE;
    start = axi_edges;
    forever begin
      axi_edge();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
      if (b_done) begin
        resp = b_resp;
        if (aw_edge - start > 2 || w_edge - start > 2)
          fail($sformatf("write to %02h: awready or wready low on an idle slave", address));
        if (b_edge - (aw_edge > w_edge ? aw_edge : w_edge) > 5)
          fail($sformatf("write to %02h: bvalid later than 4 AXI cycles", address));
        break;
      end
      if (!s_axi_aresetn) break;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data,
                          output logic [1:0] resp);
    longint start;
    axi_edge();
    while (!s_axi_aresetn) axi_edge();
    axi_read_busy = 1'b1;
    ar_done = 1'b0;
    r_done = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    resp = RESP_NONE;
    data = '0;
    start = axi_edges;
    forever begin
      axi_edge();
      if (ar_done) s_axi_arvalid = 1'b0;
      if (r_done) begin
        resp = r_resp;
        data = r_value;
        if (ar_edge - start > 2) fail($sformatf("read of %02h: arready low on an idle slave", address));
        if (r_edge - ar_edge > 5) fail($sformatf("read of %02h: rvalid later than 4 AXI cycles", address));
        break;
      end
      if (!s_axi_aresetn) break;
    end
    s_axi_arvalid = 1'b0;
    axi_read_busy = 1'b0;
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data,
                           input logic [1:0] expect_resp = RESP_OKAY);
    logic [1:0] resp;
    axi_write(address, data, resp);
    if (address == REG_CTRL && resp === RESP_OKAY) ctrl_shadow = data[1:0];
    if (resp !== expect_resp)
      fail($sformatf("write of %08h to %02h answered %0d, expected %0d", data, address, resp,
                     expect_resp));
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("read of %02h answered %0d", address, resp));
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, data,
                     value, mask));
  endtask

  task automatic wait_quiescent(input int limit = 4000);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      polls++;
      if (polls > limit) begin
        fail("STATUS.QUIESCENT never set");
        return;
      end
    end while (!status[0]);
  endtask

  // RESETS
  task automatic forget_core_state();
    sent.delete();
    accept_seq.delete();
    launch_seq.delete();
    owner.delete();
    release_queue.delete();
    held_release.delete();
    count_accepted = 0;
    count_launched = 0;
    count_warps = 0;
    count_releases = 0;
    count_dropped = 0;
    count_lane_errors = 0;
    launch_pending = 1'b0;
    epoch++;
    seed = '0;
  endtask

  // Core reset at its minimum length. The shader model discards every
  // release it still owes before rst_n rises.
  task automatic core_reset(input int length = RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length - 1);
    @(negedge clk);
    forget_core_state();
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int length = AXI_RESET_CYCLES);
    axi_edge();
    s_axi_aresetn = 1'b0;
    ctrl_shadow = '0;
    repeat (length) @(posedge axi_clk_out);
    axi_edge();
    s_axi_aresetn = 1'b1;
  endtask

  // Both resets from the start state, s_axi_aresetn released four AXI
  // cycles after rst_n.
  task automatic reset_both(input int length = RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_cycles(length - 1);
    @(negedge clk);
    forget_core_state();
    rst_n = 1'b1;
    monitors_on = 1'b1;
    ctrl_shadow = '0;
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk_out);
    axi_edge();
    s_axi_aresetn = 1'b1;
  endtask

  task automatic start_unit(input logic [31:0] ctrl = CTRL_INTAKE | CTRL_FLUSH);
    reset_both();
    expect_reg(REG_ID, REVISION_ID);
    write_reg(REG_CTRL, ctrl);
  endtask

  // Core reset alone at its minimum length from whatever state the unit is
  // in, with s_axi_aresetn high. The core must come out empty and cleared.
  // CTRL, FLUSH_TIMEOUT and the AXI slave keep that state, so the master
  // stays off the port until it has given the AXI reset.
  task automatic reset_core_from_any_state();
    logic [23:0] stray_keys [BANKS];
    logic [31:0] value;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (rst_n) begin
      @(negedge clk);
      rst_n = 1'b0;
    end
    while (reset_low_edges < RESET_CYCLES) @(negedge clk);
    forget_core_state();
    for (int i = 0; i < LANES; i++) lane_queue[i].delete();
    ctrl_shadow = '0;
    rst_n = 1'b1;
    monitors_on = 1'b1;
    last_release_edge = '{cycle, cycle};

    // no warp may come out, and a release of any pixel finds it free
    wait_cycles(20);
    for (int bank = 0; bank < BANKS; bank++) begin
      stray_keys[bank] = new_pixel(bank % LANES, bank, 11 * bank);
      stray_release(stray_keys[bank], 16'(16'hC000 + bank), cycle + 1 + bank);
    end
    wait_cycles(60);

    axi_reset();
    expect_reg(REG_ID, REVISION_ID);
    expect_reg(REG_CTRL, 32'h0, 32'h3);
    expect_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET, 32'hFFFF);
    expect_reg(REG_SEED, 0, 32'h3FF);
    expect_reg(REG_CNT_FRAGMENTS, 0);
    expect_reg(REG_CNT_WARPS, 0);
    expect_reg(REG_CNT_LANES, 0);
    expect_reg(REG_CNT_CHAINED, 0);
    expect_reg(REG_CNT_RETRIES, 0);
    expect_reg(REG_CNT_LANE_ERRORS, 0);
    expect_reg(REG_CNT_RELEASES, BANKS);
    expect_reg(REG_CNT_DROPPED, BANKS);
    expect_reg(REG_STATUS, 32'h0000_FF02, 32'h0000_FF02);
    read_reg(REG_ERROR_INFO, value);
    if (value != {16'hC000, 16'h0002})
      fail($sformatf("ERROR_INFO %08h after a core reset from any state, expected the first stray release", value));
    expect_reg(REG_ERROR_KEY, {8'b0, stray_keys[0]});
    write_reg(REG_STATUS, 32'h2);
  endtask

  // Waits until the number of fragments taken but not launched has not
  // risen for the given number of cycles.
  task automatic wait_inside_peak(input int quiet, input int limit, output int most);
    int still;
    most = 0;
    still = 0;
    for (int t = 0; t < limit && still < quiet; t++) begin
      @(negedge clk);
      if (sent.size() > most) begin
        most = sent.size();
        still = 0;
      end else begin
        still++;
      end
    end
  endtask

  // DRAIN AND FINAL CHECKS
  task automatic drain(input int limit = 20000);
    longint deadline;
    deadline = cycle + limit;
    auto_release = 1'b1;
    release_all_held();
    while (!(lanes_empty() && sent.size() == 0 && owner.size() == 0 && release_queue.size() == 0
             && port_busy == 0)) begin
      if (cycle > deadline) begin
        fail($sformatf("drain: %0d fragments never launched, %0d pixels busy, %0d releases queued",
                       sent.size(), owner.size(), release_queue.size()));
        foreach (sent[id])
          $display("  not launched: fragment %0d pixel %06h lane %0d accepted at %0d", id,
                   sent[id].data[23:0], sent[id].lane, sent[id].accepted);
        return;
      end
      @(negedge clk);
    end
    wait_cycles(40);
    if (launch_valid) fail("a warp launched after every fragment had been launched");
  endtask

  task automatic check_counters(input bit idle = 1'b1);
    expect_reg(REG_CNT_FRAGMENTS, count_accepted);
    expect_reg(REG_CNT_RELEASES, count_releases);
    expect_reg(REG_CNT_WARPS, count_warps);
    expect_reg(REG_CNT_LANES, count_launched);
    expect_reg(REG_CNT_DROPPED, count_dropped);
    expect_reg(REG_CNT_LANE_ERRORS, count_lane_errors);
    if (idle) expect_reg(REG_STATUS, 32'h0000_FF00, 32'h0000_FF00);
  endtask

  // RANDOM TRAFFIC
  // A pool of pixels spread over lanes and banks; same-pixel overlap comes
  // from drawing the pool repeatedly.
  logic [23:0] pool [$];
  int serial = 1;

  function automatic logic [23:0] new_pixel(input int lane, input int bank, input int set);
    logic [23:0] key;
    key = pixel_for(lane, bank, set, serial, seed);
    serial++;
    return key;
  endfunction

  function automatic void make_pool(input int size);
    pool.delete();
    for (int n = 0; n < size; n++)
      pool.push_back(new_pixel(n % LANES, $urandom_range(BANKS - 1), $urandom_range(SETS - 1)));
  endfunction

  task automatic random_traffic(input int count, input int gap_max);
    longint at;
    at = cycle + 1;
    for (int n = 0; n < count; n++) begin
      void'(send_fragment(pool[$urandom_range(pool.size() - 1)], -1, at));
      if ($urandom_range(3) == 0) at += $urandom_range(gap_max);
    end
  endtask

  // WORKLOAD
  // Quads walk aligned 32 x 32 tiles in raster order, one quad a cycle, so
  // the four lanes of a cycle hit four banks and no pixel repeats. After the
  // window a fresh tile is overdrawn: each block of one to four quads is
  // sent twice, so every pixel is hit again while it is busy.

  function automatic void push_quad(input int quad);
    int tile;
    int in_tile;
    logic [11:0] x;
    logic [11:0] y;
    tile = quad / TILE_QUADS;
    in_tile = quad % TILE_QUADS;
    x = 12'((tile % 128) * 32 + (in_tile % 16) * 2);
    y = 12'((tile / 128) * 32 + (in_tile / 16) * 2);
    for (int lane = 0; lane < LANES; lane++)
      void'(send_fragment({y + 12'(lane >> 1), x + 12'(lane & 1)}, lane, cycle + 1));
  endfunction

  function automatic void workload_refill();
    int shortest;
    if (!workload_on || !rst_n) return;
    shortest = lane_queue[0].size();
    for (int i = 1; i < LANES; i++)
      if (lane_queue[i].size() < shortest) shortest = lane_queue[i].size();
    while (shortest < 2 && quad_plan.size() != 0) begin
      int quad;
      quad = quad_plan.pop_front();
      if (quad >= overdraw_first_quad && overdraw_start < 0) overdraw_start = cycle + 1;
      push_quad(quad);
      shortest++;
    end
  endfunction

  task automatic run_workload();
    real intake;
    real interval;
    logic [31:0] chained;
    logic [31:0] retries;
    int raster_quads;
    int overdraw_tile;
    watchdog_limit = 40000;
    round_trip = 32;
    start_unit(CTRL_INTAKE);
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_CLEAR);
    wait_cycles(20);

    // raster part, a little longer than warm-up and window together
    raster_quads = WARMUP_CYCLES + WINDOW_CYCLES + 32;
    for (int quad = 0; quad < raster_quads; quad++) quad_plan.push_back(quad);

    // overdraw of a tile that the raster part never reached
    overdraw_tile = raster_quads / TILE_QUADS + 2;
    overdraw_first_quad = overdraw_tile * TILE_QUADS;
    for (int start = 0, block = 1; start < TILE_QUADS; start += block, block = block % 4 + 1)
      for (int pass = 0; pass < 2; pass++)
        for (int quad = start; quad < start + block && quad < TILE_QUADS; quad++) begin
          quad_plan.push_back(overdraw_first_quad + quad);
          if (pass == 1) overdraw_repeats += LANES;
        end

    workload_armed = 1'b1;
    workload_on = 1'b1;
    while (window_end < 0 || cycle < window_end) @(negedge clk);

    intake = real'(window_accepts) / real'(WINDOW_CYCLES);
    interval = window_warps != 0 ? real'(WINDOW_CYCLES) / real'(window_warps) : real'(WINDOW_CYCLES);
    $display("workload: round trip %0d, warm-up %0d cycles from the first fragment, window edges %0d to %0d",
             round_trip, WARMUP_CYCLES, window_start, window_end - 1);
    $display("workload: %0d fragments and %0d warps in the window", window_accepts, window_warps);
    if (window_stalls != 0)
      $display("workload: a lane was held back in %0d window cycles, first at edge %0d", window_stalls,
               window_first_stall);
    $display("FIGURE intake_per_cycle %0.3f", intake);
    $display("FIGURE warp_interval_cycles %0.3f", interval);
    $display("FIGURE merge_width %0d", olu_pkg::MERGE_WIDTH);
    if (intake < 4.0) fail($sformatf("intake %0.3f fragments per cycle is below 4", intake));
    if (interval * olu_pkg::MERGE_WIDTH > 32.0)
      fail($sformatf("warp interval %0.3f times merge width exceeds 32", interval));

    while (quad_plan.size() != 0 || !lanes_empty()) @(negedge clk);
    overdraw_end = cycle;
    workload_on = 1'b0;
    $display("workload: overdraw of tile %0d, edges %0d to %0d, %0d fragments in, %0d lanes out",
             overdraw_tile, overdraw_start, overdraw_end, overdraw_accepts, overdraw_launches);
    $display("FIGURE overdraw_start_ns %0.1f", real'(overdraw_start) * period_ns);
    $display("FIGURE overdraw_end_ns %0.1f", real'(overdraw_end) * period_ns);

    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    drain();
    read_reg(REG_CNT_CHAINED, chained);
    read_reg(REG_CNT_RETRIES, retries);
    $display("workload: CNT_CHAINED %0d, CNT_RETRIES %0d, %0d overdraw repeats", chained, retries,
             overdraw_repeats);

    // Each repeat reaches its pixel 1 to 4 cycles after the first fragment,
    // long before that fragment's release, so it must be chained.
    if (retries == 0 && chained != overdraw_repeats)
      fail($sformatf("CNT_CHAINED %0d, expected one per overdraw repeat (%0d)", chained,
                     overdraw_repeats));
    if (chained > count_accepted) fail("CNT_CHAINED exceeds the fragments taken");
    check_counters();
  endtask

  // RELEASE LATENCY
  task automatic wait_launch(input int id, input int limit = 2000);
    longint deadline;
    deadline = cycle + limit;
    while (!launch_cycle.exists(id)) begin
      if (cycle > deadline) begin
        fail($sformatf("fragment %0d never launched", id));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic run_latency();
    int worst;
    watchdog_limit = 20000;
    start_unit();
    write_reg(REG_FLUSH_TIMEOUT, 0);
    auto_release = 1'b0;
    worst = 0;
    for (int trial = 0; trial < 8; trial++) begin
      logic [23:0] key;
      int first;
      int second;
      longint released;
      longint seen;
      key = new_pixel(trial % LANES, trial, trial * 5);
      first = send_fragment(key);
      wait_launch(first);
      if (launch_cycle[first] - sent_accept_cycle(first) > 33)
        fail($sformatf("a lone fragment took %0d cycles to the launch port",
                       launch_cycle[first] - sent_accept_cycle(first)));
      second = send_fragment(key);
      wait_cycles(60);
      if (launch_cycle.exists(second)) fail("second fragment launched while its pixel was busy");

      // odd trials take release port 1, with a stray release to another bank on port 0
      if (trial % 2 == 1) stray_release(new_pixel(0, (trial + 4) % BANKS, 1), 16'h7000, cycle + 1);
      release_at(first, cycle + 1);
      wait_launch(second);
      released = release_cycle[first];
      seen = launch_cycle[second];
      // launch_valid was sampled high at edge seen, so it rose at seen - 1;
      // one more cycle is the launch register.
      $display("latency: trial %0d, release at %0d, launch_valid sampled at %0d, %0d cycles to the lane",
               trial, released, seen, seen - 1 - released - 1);
      if (seen - 1 - released - 1 > worst) worst = int'(seen - 1 - released - 1);
      release_at(second, cycle + 1);
      wait_cycles(40);
    end
    $display("FIGURE release_latency_cycles %0d", worst);
    if (worst > 10) fail($sformatf("release latency %0d exceeds 10 cycles", worst));
    drain();
    check_counters();
  endtask

  // SAME-PIXEL SPACING
  task automatic run_overlap();
    watchdog_limit = 60000;
    run_hash_vectors();
    start_unit();
    write_reg(REG_FLUSH_TIMEOUT, 0);

    // back-to-back lookups of one pixel at every spacing
    auto_release = 1'b1;
    round_trip = 24;
    for (int spacing = 1; spacing <= 4; spacing++)
      for (int lane = 0; lane < LANES; lane++) begin
        logic [23:0] key;
        longint at;
        key = new_pixel(lane, spacing + lane, 3 * spacing + lane);
        at = cycle + 2;
        for (int n = 0; n < 3; n++) void'(send_fragment(key, -1, at + n * spacing));
        wait_cycles(16);
      end
    drain();

    // release against a new lookup, and against an append to a one-entry chain
    for (int kind = 0; kind < 2; kind++)
      for (int offset = -8; offset <= 8; offset++) begin
        logic [23:0] key;
        int first;
        int second;
        auto_release = 1'b0;
        key = new_pixel((offset + 8) % LANES, (offset + 8) % BANKS, 40 + offset);
        first = send_fragment(key);
        wait_launch(first);
        if (kind == 1) begin
          second = send_fragment(key);
          wait_cycles(30);
        end
        @(negedge clk);
        if (offset >= 0) begin
          void'(send_fragment(key, -1, cycle + 1));
          release_at(first, cycle + 1 + offset);
        end else begin
          release_at(first, cycle + 1);
          void'(send_fragment(key, -1, cycle + 1 - offset));
        end
        wait_cycles(60);
        drain();
      end

    // releases of two pixels of one set, on both ports
    for (int spacing = 0; spacing <= 4; spacing++) begin
      logic [23:0] key_a;
      logic [23:0] key_b;
      int a1;
      int b1;
      auto_release = 1'b0;
      key_a = new_pixel(0, 5, 60 + spacing);
      key_b = new_pixel(3, 5, 60 + spacing);
      a1 = send_fragment(key_a);
      b1 = send_fragment(key_b);
      wait_launch(a1);
      wait_launch(b1);
      void'(send_fragment(key_a));
      void'(send_fragment(key_b));
      wait_cycles(30);
      @(negedge clk);
      release_at(a1, cycle + 1);
      release_at(b1, cycle + 1 + spacing);
      wait_cycles(40);
      drain();
    end

    // all four lanes on one bank for a while, pixels repeating
    begin
      logic [23:0] pixels [8];
      auto_release = 1'b1;
      round_trip = 24;
      for (int n = 0; n < 8; n++) pixels[n] = new_pixel(n % LANES, 5, 100 + n);
      @(negedge clk);
      for (int t = 0; t < 40; t++)
        for (int lane = 0; lane < LANES; lane++)
          void'(send_fragment(pixels[lane + 4 * ((t / 3) % 2)], -1, cycle + 1 + t));
      drain();
    end

    run_fairness();
    run_hash_aim();
    run_trace();
    credit_loop_case();
    run_tile_boundaries();
    check_counters();
  endtask

  // LANE FAIRNESS
  // Other lanes' handshakes while a lane waits with a fragment. Round robin
  // keeps this near the lane count, and the intake buffers add a few.
  bit fairness_on = 1'b0;
  int fairness_wait [LANES];
  int fairness_worst = 0;

  always @(posedge clk) begin
    if (fairness_on) begin
      int served;
      served = 0;
      for (int i = 0; i < LANES; i++)
        if (frag_valid[i] && frag_ready[i]) served++;
      for (int i = 0; i < LANES; i++) begin
        if (frag_valid[i] && frag_ready[i]) begin
          fairness_wait[i] = 0;
        end else if (frag_valid[i]) begin
          fairness_wait[i] += served;
          if (fairness_wait[i] > fairness_worst) fairness_worst = fairness_wait[i];
        end
      end
    end
  end

  task automatic run_fairness();
    int worst;
    auto_release = 1'b1;
    round_trip = 24;
    worst = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      // A lane still holding the last bank's fragment would count the others'
      // handshakes on this bank as its own wait.
      drain();
      foreach (fairness_wait[i]) fairness_wait[i] = 0;
      fairness_worst = 0;
      @(negedge clk);
      for (int n = 0; n < 16; n++)
        for (int lane = 0; lane < LANES; lane++)
          void'(send_fragment(new_pixel(lane, bank, 4 * n + lane), -1, cycle + 1));
      fairness_on = 1'b1;
      while (!lanes_empty()) @(negedge clk);
      fairness_on = 1'b0;
      if (fairness_worst > 3 * LANES)
        fail($sformatf("bank %0d: a lane waited through %0d handshakes of the other lanes", bank,
                       fairness_worst));
      if (fairness_worst > worst) worst = fairness_worst;
    end
    $display("overlap: four lanes on each bank, a lane waited through at most %0d other handshakes", worst);
    drain();
  endtask

  // The bench's own hash against the reference model's vectors.
  task automatic run_hash_vectors();
    logic [59:0] vectors [512];
    int loaded;
    foreach (vectors[n]) vectors[n] = '1;
    $readmemh("tests/cases/hash_vectors.hex", vectors);
    loaded = 0;
    foreach (vectors[n]) begin
      logic [9:0] vector_seed;
      logic [23:0] key;
      if (vectors[n] == '1) continue;
      loaded++;
      vector_seed = vectors[n][57:48];
      key = vectors[n][47:24];
      if (key_bank(key, vector_seed) != int'(vectors[n][23:21])
          || key_set(key, vector_seed) != int'(vectors[n][20:14])
          || key_tag(key) != vectors[n][13:0])
        fail($sformatf("hash of key %06h seed %03h differs from vector %015h", key, vector_seed,
                       vectors[n]));
      if (key_of(key_tag(key), key_index(key, vector_seed), vector_seed) != key)
        fail($sformatf("key %06h is not rebuilt from its tag and index", key));
    end
    $display("overlap: %0d hash vectors checked", loaded);
    if (loaded < 256) fail($sformatf("only %0d hash vectors loaded", loaded));
  endtask

  // The reference model's directed trace: each pixel's fragments must
  // launch in the order the model gives.
  task automatic run_trace();
    logic [83:0] trace [256];
    logic [63:0] expected [256];
    int trace_count;
    int expected_count;
    int seen [logic [23:0]];
    longint base;
    foreach (trace[n]) trace[n] = '1;
    foreach (expected[n]) expected[n] = '1;
    $readmemh("tests/cases/overlap_trace.hex", trace);
    $readmemh("tests/cases/overlap_expected.hex", expected);
    trace_count = 0;
    while (trace_count < 256 && trace[trace_count] != '1) trace_count++;
    expected_count = 0;
    while (expected_count < 256 && expected[expected_count] != '1) expected_count++;
    if (trace_count == 0 || expected_count != trace_count)
      fail($sformatf("trace has %0d fragments and %0d expected launches", trace_count,
                     expected_count));

    round_trip = 64;
    auto_release = 1'b1;
    launch_log.delete();
    log_launches = 1'b1;
    @(negedge clk);
    base = cycle + 2;
    for (int n = 0; n < trace_count; n++)
      send_raw(trace[n][63:0], int'(trace[n][67:64]), base + longint'(trace[n][83:68]));
    drain();
    log_launches = 1'b0;

    for (int n = 0; n < expected_count; n++) begin
      logic [23:0] key;
      int rank;
      int found;
      key = expected[n][63:40];
      if (!seen.exists(key)) seen[key] = 0;
      rank = seen[key];
      seen[key]++;
      found = 0;
      foreach (launch_log[m]) begin
        if (launch_log[m][23:0] != key) continue;
        if (found == rank) begin
          if (launch_log[m][63:24] != expected[n][39:0])
            fail($sformatf("trace pixel %06h launch %0d carried %010h, expected %010h", key, rank,
                           launch_log[m][63:24], expected[n][39:0]));
          break;
        end
        found++;
      end
    end
    if (launch_log.size() != expected_count)
      fail($sformatf("trace launched %0d fragments, expected %0d", launch_log.size(), expected_count));
    $display("overlap: trace of %0d fragments matches the reference order", trace_count);
  endtask

  // Five pixels aimed at one set through the bench's own hash: the fifth
  // must go to the retry queue, and only its bank may show busy.
  task automatic run_hash_aim();
    logic [31:0] retries_before;
    logic [31:0] retries_after;
    logic [31:0] status;
    int ids [5];
    int bank;
    int set;
    bank = 6;
    set = 77;
    auto_release = 1'b0;
    read_reg(REG_CNT_RETRIES, retries_before);
    for (int n = 0; n < 4; n++) begin
      ids[n] = send_fragment(new_pixel(n, bank, set));
      wait_launch(ids[n]);
    end
    read_reg(REG_STATUS, status);
    if (status[15:8] != ~(8'h1 << bank))
      fail($sformatf("STATUS bank idle %02h, expected only bank %0d busy", status[15:8], bank));
    ids[4] = send_fragment(new_pixel(1, bank, set));
    wait_cycles(80);
    if (launch_cycle.exists(ids[4])) fail("a fifth pixel launched while its set had four busy ways");
    read_reg(REG_CNT_RETRIES, retries_after);
    if (retries_after != retries_before + 1)
      fail($sformatf("CNT_RETRIES went from %0d to %0d for one fifth pixel", retries_before, retries_after));
    release_at(ids[2], cycle + 1);
    wait_launch(ids[4]);
    if (launch_cycle[ids[4]] <= release_cycle[ids[2]])
      fail("retried pixel launched before the release that freed its way");
    drain();
  endtask

  // FULL TABLES
  task automatic fill_set(input int bank, input int set, output int ids [4]);
    for (int n = 0; n < 4; n++) begin
      ids[n] = send_fragment(new_pixel(n, bank, set));
      wait_launch(ids[n]);
    end
  endtask

  task automatic run_full_tables();
    int busy [4];
    logic [31:0] retries;
    logic [31:0] retries_before;
    watchdog_limit = 80000;
    start_unit();
    write_reg(REG_FLUSH_TIMEOUT, 0);
    auto_release = 1'b0;

    // four busy ways and a fifth pixel
    begin
      int fifth;
      fill_set(2, 17, busy);
      fifth = send_fragment(new_pixel(2, 2, 17));
      wait_cycles(100);
      if (launch_cycle.exists(fifth)) fail("fifth pixel launched with four busy ways");
      expect_reg(REG_CNT_RETRIES, 1);
      release_at(busy[1], cycle + 1);
      wait_launch(fifth);
      if (launch_cycle[fifth] <= release_cycle[busy[1]])
        fail("fifth pixel launched before a way was freed");
      drain();
    end

    // retry order of one pixel behind another queued pixel
    begin
      logic [23:0] pixel_e;
      int f;
      int e1;
      int e2;
      auto_release = 1'b0;
      fill_set(5, 100, busy);
      f = send_fragment(new_pixel(1, 5, 100));
      wait_cycles(6);
      pixel_e = new_pixel(2, 5, 100);
      e1 = send_fragment(pixel_e);
      e2 = send_fragment(pixel_e);
      wait_cycles(60);
      release_at(busy[0], cycle + 1);
      wait_launch(f);
      wait_cycles(20);
      if (launch_cycle.exists(e1)) fail("E1 took a way freed for the older queued pixel F");
      release_at(busy[1], cycle + 1);
      wait_launch(e1);
      wait_cycles(60);
      if (launch_cycle.exists(e2)) fail("E2 launched while E1 was not released");
      release_at(e1, cycle + 1);
      wait_launch(e2);
      drain();
    end

    // held buffer of one bank filled from one lane, then its retry queue
    // from the same lane. The two plateaus differ by the held buffer less
    // the retry queue, because the lane and the input queue hold the same
    // number of fragments in both.
    begin
      int owners [32];
      int most_held;
      int most_queued;
      int ways [4];
      auto_release = 1'b0;
      for (int n = 0; n < 32; n++) owners[n] = send_fragment(new_pixel(0, 3, 10 + n));
      for (int n = 0; n < 32; n++) wait_launch(owners[n]);
      @(negedge clk);
      for (int k = 0; k < 10; k++)
        for (int n = 0; n < 32; n++)
          void'(send_fragment(owned_pixel(owners[n]), 0, cycle + 1));
      wait_inside_peak(200, 2000, most_held);
      $display("full_tables: %0d fragments waiting in bank 3, %0d still at lane 0", most_held,
               lane_queue[0].size());
      if (most_held < HELD_DEPTH) fail($sformatf("held buffer never filled: at most %0d waiting", most_held));
      if (lanes_empty()) fail("a full held buffer did not hold the lane back");
      begin
        int launched_before;
        launched_before = count_launched;
        release_at(owners[0], cycle + 1);
        wait_cycles(60);
        if (count_launched == launched_before || owner.size() != 32)
          fail("a release did not wake a fragment while the held buffer was full");
      end
      drain(40000);

      fill_set(3, 60, ways);
      @(negedge clk);
      for (int n = 0; n < 24; n++) void'(send_fragment(new_pixel(0, 3, 60), 0, cycle + 1));
      wait_inside_peak(150, 1000, most_queued);
      $display("full_tables: %0d fragments waiting behind a full retry queue in bank 3", most_queued);
      if (most_held - most_queued != HELD_DEPTH - RETRY_DEPTH)
        fail($sformatf("bank 3 took %0d fragments with its held buffer full and %0d with its retry queue full, expected %0d apart",
                       most_held, most_queued, HELD_DEPTH - RETRY_DEPTH));
      release_all_held();
      auto_release = 1'b1;
      drain(20000);
    end

    // retry queue filled in every bank, two more lookups in each input queue
    begin
      int owners [4 * BANKS];
      int queued [10 * BANKS];
      auto_release = 1'b0;
      foreach (owners[n]) owners[n] = send_fragment(new_pixel(n % LANES, n / 4, 33));
      foreach (owners[n]) wait_launch(owners[n]);
      read_reg(REG_CNT_RETRIES, retries_before);
      foreach (queued[n]) queued[n] = send_fragment(new_pixel(n % LANES, n % BANKS, 33));
      wait_cycles(150);
      read_reg(REG_CNT_RETRIES, retries);
      $display("full_tables: retry queues hold %0d lookups", retries - retries_before);
      if (retries - retries_before != RETRY_DEPTH * BANKS)
        fail($sformatf("retry queues took %0d lookups, expected %0d", retries - retries_before,
                       RETRY_DEPTH * BANKS));
      foreach (queued[n])
        if (launch_cycle.exists(queued[n])) fail("a queued lookup launched with its set full");
      release_all_held();
      auto_release = 1'b1;
      drain(20000);
      foreach (queued[n])
        if (!launch_cycle.exists(queued[n])) fail($sformatf("queued lookup %0d of bank %0d was lost",
                                                            queued[n], n % BANKS));
    end

    // every bank: two full sets, one queued lookup in each, freed together
    for (int bank = 0; bank < BANKS; bank++) begin
      int first [4];
      int second [4];
      int queued [2];
      auto_release = 1'b0;
      fill_set(bank, 90, first);
      fill_set(bank, 91, second);
      read_reg(REG_CNT_RETRIES, retries_before);
      queued[0] = send_fragment(new_pixel(1, bank, 90));
      queued[1] = send_fragment(new_pixel(2, bank, 91));
      wait_cycles(40);
      expect_reg(REG_CNT_RETRIES, retries_before + 2);
      if (launch_cycle.exists(queued[0]) || launch_cycle.exists(queued[1]))
        fail($sformatf("bank %0d: a queued lookup launched with its set full", bank));
      @(negedge clk);
      release_at(first[3], cycle + 1);
      release_at(second[0], cycle + 1);
      wait_launch(queued[0]);
      wait_launch(queued[1]);
      drain();
    end

    // E1 and E2 of the in-flight case at every pair of neighbouring queue
    // positions. The partition's own runs take u_bank0 as their instance.
    retry_order_case(1);
    for (int fillers = 0; fillers <= RETRY_DEPTH - 3; fillers++) retry_in_flight_case(0, fillers);
    run_queue_model(48);
    run_scenarios();
    run_bank_timing();
    check_counters();
  endtask

  // RETRY ORDER
  // Sets A and B of one bank are full and queue new pixels in the order A1,
  // B1, A2, B2. B's way is freed first and A's next, and two releases of a
  // third set keep the retry candidate out of T0 until both flags are set.
  // A1 and B1 are then candidates in one cycle, and A1 is the older. A2 and
  // B2 stay queued, since the two retries fill their sets again.
  localparam int ORDER_SET = 40;   // sets A, B and the third follow it

  task automatic retry_order_case(input int bank);
    int ways_a [4];
    int ways_b [4];
    int others [2];
    int queued [4];
    string names [4] = '{"A1", "B1", "A2", "B2"};
    logic [31:0] retries_before;
    longint start;
    auto_release = 1'b0;
    fill_set(bank, ORDER_SET, ways_a);
    fill_set(bank, ORDER_SET + 1, ways_b);
    foreach (others[n]) begin
      others[n] = send_fragment(new_pixel(n, bank, ORDER_SET + 2));
      wait_launch(others[n]);
    end

    // queue order
    read_reg(REG_CNT_RETRIES, retries_before);
    foreach (queued[n]) begin
      queued[n] = send_fragment(new_pixel(n, bank, ORDER_SET + n % 2));
      wait_cycles(12);
    end
    wait_cycles(30);
    expect_reg(REG_CNT_RETRIES, retries_before + 4);
    foreach (queued[n])
      if (launch_cycle.exists(queued[n]))
        fail($sformatf("retry order, bank %0d: %s launched with its set full", bank, names[n]));

    // four releases on consecutive edges of port 0
    @(negedge clk);
    start = cycle;
    release_at(ways_b[2], start + 1);
    release_at(ways_a[1], start + 2);
    release_at(others[0], start + 3);
    release_at(others[1], start + 4);
    wait_cycles(80);
    if (release_cycle[ways_b[2]] != start + 1 || release_cycle[ways_a[1]] != start + 2
        || release_cycle[others[0]] != start + 3 || release_cycle[others[1]] != start + 4)
      fail($sformatf("retry order, bank %0d: the four releases were not taken on consecutive edges from %0d", bank,
                     start + 1));
    for (int n = 0; n < 2; n++)
      if (!launch_cycle.exists(queued[n]))
        fail($sformatf("retry order, bank %0d: %s did not launch after one way of each set was freed", bank, names[n]));
    for (int n = 2; n < 4; n++)
      if (launch_cycle.exists(queued[n]))
        fail($sformatf("retry order, bank %0d: %s launched, though the one way freed in its set goes to the older entry",
                       bank, names[n]));
    if (launch_cycle.exists(queued[0]) && launch_cycle.exists(queued[1]))
      if (launch_cycle[queued[1]] < launch_cycle[queued[0]]
          || (launch_cycle[queued[1]] == launch_cycle[queued[0]]
              && launch_position[queued[1]] < launch_position[queued[0]]))
        fail($sformatf("retry order, bank %0d: B1 launched at edge %0d, ahead of the older A1 at %0d", bank,
                       launch_cycle[queued[1]], launch_cycle[queued[0]]));
    if (verbose && launch_cycle.exists(queued[0]) && launch_cycle.exists(queued[1]))
      $display("full_tables: retry order, bank %0d, releases from edge %0d, A1 launched at %0d, B1 at %0d", bank,
               release_cycle[ways_b[2]], launch_cycle[queued[0]], launch_cycle[queued[1]]);

    // each younger entry follows the release of its set's retried pixel
    for (int n = 0; n < 2; n++) begin
      if (!launch_cycle.exists(queued[n])) continue;
      release_at(queued[n], cycle + 1);
      wait_launch(queued[n + 2], 200);
      if (launch_cycle.exists(queued[n + 2]) && launch_cycle[queued[n + 2]] <= release_cycle[queued[n]])
        fail($sformatf("retry order, bank %0d: %s launched before %s was released", bank, names[n + 2], names[n]));
    end
    drain();
  endtask

  // A younger entry must wait while the oldest of its set is in flight. Set
  // S is full and queues E0, E1 and E2, behind a number of entries of
  // another full set. A release of W1 lets E0 take its way, and E1, retried
  // once E0 has left the queue, finds the set full again. W2 is released so
  // that it enters T0 just after E1, and its way must go to E1 on its next
  // try, while E2 stays queued. Two releases of a third set enter just
  // before E1's retry, so that the set's own operations are not the latest
  // in the pipeline when E2 could go. With one bank operation a cycle, the
  // releases enter T0 in cycles c, c + 4, c + 5 and c + 7, E0 is retried in
  // c + 3 and E1 in c + 6.
  task automatic retry_in_flight_case(input int bank, input int fillers);
    int ways [4];
    int filler_ways [4];
    int others [2];
    int queued [3];
    logic [31:0] retries_before;
    longint start;
    auto_release = 1'b0;
    foreach (others[n]) begin
      others[n] = send_fragment(new_pixel(n, bank, ORDER_SET + 5));
      wait_launch(others[n]);
    end
    read_reg(REG_CNT_RETRIES, retries_before);
    if (fillers > 0) begin
      fill_set(bank, ORDER_SET + 4, filler_ways);
      for (int n = 0; n < fillers; n++) begin
        void'(send_fragment(new_pixel(n % LANES, bank, ORDER_SET + 4)));
        wait_cycles(8);
      end
    end
    fill_set(bank, ORDER_SET + 3, ways);
    foreach (queued[n]) begin
      queued[n] = send_fragment(new_pixel(n, bank, ORDER_SET + 3));
      wait_cycles(8);
    end
    wait_cycles(30);
    expect_reg(REG_CNT_RETRIES, retries_before + fillers + 3);

    @(negedge clk);
    start = cycle;
    release_at(ways[0], start + 1);
    release_at(others[0], start + 5);
    release_at(others[1], start + 6);
    release_at(ways[1], start + 8);
    wait_cycles(80);
    if (release_cycle[ways[0]] != start + 1 || release_cycle[others[0]] != start + 5
        || release_cycle[others[1]] != start + 6 || release_cycle[ways[1]] != start + 8)
      fail($sformatf("retry in flight, bank %0d: the releases were not taken at edges %0d, +4, +5 and +7", bank,
                     start + 1));
    for (int n = 0; n < 2; n++)
      if (!launch_cycle.exists(queued[n]))
        fail($sformatf("retry in flight, bank %0d, %0d entries of another set ahead: E%0d did not launch after W1 and W2 were released",
                       bank, fillers, n));
    if (launch_cycle.exists(queued[2]))
      fail($sformatf("retry in flight, bank %0d, %0d entries of another set ahead: E2 launched, though the two ways freed go to the older E0 and E1",
                     bank, fillers));
    release_all_held();
    auto_release = 1'b1;
    drain();
  endtask

  function automatic logic [23:0] owned_pixel(input int id);
    foreach (owner[key])
      if (owner[key] == id) return key;
    fail($sformatf("fragment %0d is not a pixel owner", id));
    return '0;
  endfunction

  // RETRY QUEUE MODEL
  // Every bank keeps two sets full and takes random lookups and releases,
  // one event per bank at a time. Once an event has settled, a model of
  // the queue rules gives the fragments that must have launched by then.
  typedef struct {
    int id;
    logic [23:0] key;
  } waiting_t;

  localparam int MODEL_SET = 120;   // the second set is MODEL_SET + 1

  waiting_t model_queue [BANKS][2][$];
  waiting_t model_chain [$];
  logic [23:0] model_pixels [BANKS][2][$];
  int model_busy [BANKS][2];
  int model_owner [logic [23:0]];
  bit model_expected [int];
  int model_retries = 0;
  int model_chained = 0;

  function automatic void model_launch(input int id, input logic [23:0] key);
    model_owner[key] = id;
    model_expected[id] = 1'b1;
  endfunction

  // Retries of the oldest entry go on while they succeed: a hit joins the
  // pixel's chain and a miss takes a free way.
  function automatic void model_retry(input int bank, input int set);
    while (model_queue[bank][set].size() != 0) begin
      waiting_t head;
      head = model_queue[bank][set][0];
      if (model_owner.exists(head.key)) begin
        model_chain.push_back(head);
        model_chained++;
      end else if (model_busy[bank][set] < 4) begin
        model_busy[bank][set]++;
        model_launch(head.id, head.key);
      end else begin
        break;
      end
      void'(model_queue[bank][set].pop_front());
    end
  endfunction

  function automatic void model_lookup(input int bank, input int set, input logic [23:0] key,
                                       input int id);
    waiting_t item;
    item = '{id: id, key: key};
    model_expected[id] = 1'b0;
    if (model_queue[bank][set].size() != 0
        || (!model_owner.exists(key) && model_busy[bank][set] == 4)) begin
      model_queue[bank][set].push_back(item);
      model_retries++;
    end else if (model_owner.exists(key)) begin
      model_chain.push_back(item);
      model_chained++;
    end else begin
      model_busy[bank][set]++;
      model_launch(id, key);
    end
  endfunction

  function automatic void model_release(input int bank, input int set, input logic [23:0] key);
    for (int n = 0; n < model_chain.size(); n++)
      if (model_chain[n].key == key) begin
        model_launch(model_chain[n].id, key);
        model_chain.delete(n);
        return;
      end
    model_owner.delete(key);
    model_busy[bank][set]--;
    model_retry(bank, set);
  endfunction

  function automatic logic [23:0] model_busy_pixel(input int bank, input int set);
    logic [23:0] busy [$];
    foreach (model_pixels[bank][set][n])
      if (model_owner.exists(model_pixels[bank][set][n])) busy.push_back(model_pixels[bank][set][n]);
    if (busy.size() == 0) return '1;
    return busy[$urandom_range(busy.size() - 1)];
  endfunction

  // A new pixel, a busy one or a queued one of the set.
  function automatic logic [23:0] model_choose(input int bank, input int set);
    logic [23:0] key;
    int roll;
    roll = $urandom_range(9);
    key = '1;
    if (roll < 4) key = model_busy_pixel(bank, set);
    else if (roll == 4 && model_queue[bank][set].size() != 0)
      key = model_queue[bank][set][$urandom_range(model_queue[bank][set].size() - 1)].key;
    if (key == '1) begin
      key = new_pixel(bank % LANES, bank, MODEL_SET + set);
      model_pixels[bank][set].push_back(key);
    end
    return key;
  endfunction

  function automatic void model_send(input int bank, input int set, input logic [23:0] key,
                                     input longint at);
    model_lookup(bank, set, key, send_fragment(key, -1, at));
  endfunction

  task automatic model_settle(output bit matched);
    longint deadline;
    int wrong;
    deadline = cycle + 400;
    forever begin
      bit missing;
      missing = 1'b0;
      foreach (model_expected[id])
        if (model_expected[id] && !launch_cycle.exists(id)) missing = 1'b1;
      if (!missing || cycle > deadline) break;
      @(negedge clk);
    end
    wait_cycles(30);
    wrong = 0;
    foreach (model_expected[id])
      if (model_expected[id] != launch_cycle.exists(id)) begin
        string outcome;
        outcome = model_expected[id] ? "did not launch" : "launched out of turn";
        if (wrong < 4)
          fail($sformatf("queue model: fragment %0d of bank %0d %s", id,
                         key_bank(fragment_key(id), seed), outcome));
        wrong++;
      end
    matched = wrong == 0;
  endtask

  function automatic logic [23:0] fragment_key(input int id);
    if (sent.exists(id)) return sent[id].data[23:0];
    foreach (owner[key])
      if (owner[key] == id) return key;
    return '0;
  endfunction

  task automatic run_queue_model(input int steps);
    logic [31:0] retries_before;
    logic [31:0] chained_before;
    logic [31:0] retries_after;
    logic [31:0] chained_after;
    bit matched;
    auto_release = 1'b0;
    model_expected.delete();
    model_chain.delete();
    model_owner.delete();
    model_retries = 0;
    model_chained = 0;
    for (int bank = 0; bank < BANKS; bank++)
      for (int set = 0; set < 2; set++) begin
        model_queue[bank][set].delete();
        model_pixels[bank][set].delete();
        model_busy[bank][set] = 0;
      end
    read_reg(REG_CNT_RETRIES, retries_before);
    read_reg(REG_CNT_CHAINED, chained_before);

    // four owners in both sets of every bank
    @(negedge clk);
    for (int bank = 0; bank < BANKS; bank++)
      for (int set = 0; set < 2; set++)
        for (int n = 0; n < 4; n++) begin
          logic [23:0] key;
          key = new_pixel(bank % LANES, bank, MODEL_SET + set);
          model_pixels[bank][set].push_back(key);
          model_send(bank, set, key, cycle + 1);
        end
    model_settle(matched);

    // Lookups come alone or two on consecutive cycles, never while a
    // release of the bank is in flight, and never more than the queue holds.
    for (int step = 0; step < steps && matched; step++) begin
      int releases;
      releases = 0;
      @(negedge clk);
      for (int bank = 0; bank < BANKS; bank++) begin
        int queued;
        int set;
        int roll;
        longint at;
        queued = model_queue[bank][0].size() + model_queue[bank][1].size();
        set = $urandom_range(1);
        roll = $urandom_range(9);
        at = cycle + 1 + 3 * (bank / LANES);
        if (roll < 6 && queued < RETRY_DEPTH) begin
          model_send(bank, set, model_choose(bank, set), at);
          if (roll == 0 && queued + 2 <= RETRY_DEPTH) begin
            set = $urandom_range(1);
            model_send(bank, set, model_choose(bank, set), at + 1);
          end
        end else begin
          logic [23:0] key;
          key = model_busy_pixel(bank, set);
          if (key == '1) begin
            set = 1 - set;
            key = model_busy_pixel(bank, set);
          end
          if (key != '1) begin
            release_at(model_owner[key], cycle + 1 + releases / 2);
            releases++;
            model_release(bank, set, key);
          end
        end
      end
      model_settle(matched);
    end

    read_reg(REG_CNT_RETRIES, retries_after);
    read_reg(REG_CNT_CHAINED, chained_after);
    $display("full_tables: queue model, %0d fragments, %0d queued and %0d chained", model_expected.size(),
             model_retries, model_chained);
    if (retries_after - retries_before != model_retries)
      fail($sformatf("queue model: CNT_RETRIES rose by %0d, expected %0d", retries_after - retries_before,
                     model_retries));
    if (chained_after - chained_before != model_chained)
      fail($sformatf("queue model: CNT_CHAINED rose by %0d, expected %0d", chained_after - chained_before,
                     model_chained));
    drain();
  endtask

  // BANK TIMING
  // The bank's admission and wake-port rules are seen at the launch port
  // through the flush timer: with FLUSH_TIMEOUT t, a lane written more than
  // t cycles after the one before starts a new warp. The reference model
  // gives the expected warps in tests/cases.
  localparam int TIMING_SET = 100;

  // Four lookups from one lane, taken on consecutive cycles, to a bank whose
  // retry queue holds a given number of lookups of another set.
  task automatic admission_case(input int bank, input int queued, input int timeout,
                                input logic [3:0] expected [4]);
    int ways [4];
    int burst [4];
    int lane;
    logic [31:0] retries_before;
    auto_release = 1'b0;
    lane = bank % LANES;
    write_reg(REG_FLUSH_TIMEOUT, timeout);
    fill_set(bank, TIMING_SET, ways);
    read_reg(REG_CNT_RETRIES, retries_before);
    for (int n = 0; n < queued; n++) void'(send_fragment(new_pixel(n % LANES, bank, TIMING_SET)));
    wait_cycles(60);
    expect_reg(REG_CNT_RETRIES, retries_before + queued);

    @(negedge clk);
    for (int n = 0; n < 4; n++) burst[n] = send_fragment(new_pixel(lane, bank, TIMING_SET + 1 + n), lane, cycle + 1);
    foreach (burst[n]) wait_launch(burst[n], 400);
    if (verbose)
      $display("bank timing: bank %0d, %0d queued, FLUSH_TIMEOUT %0d, burst taken at %0d, launched at %0d %0d %0d %0d",
               bank, queued, timeout, sent_accept_cycle(burst[0]), launch_cycle[burst[0]], launch_cycle[burst[1]],
               launch_cycle[burst[2]], launch_cycle[burst[3]]);
    for (int n = 1; n < 4; n++) begin
      if (sent_accept_cycle(burst[n]) != sent_accept_cycle(burst[0]) + n)
        fail($sformatf("bank timing: lookup %0d of the burst to bank %0d was not taken on the next cycle", n, bank));
      if ((launch_cycle[burst[n]] == launch_cycle[burst[n-1]]) != (expected[n] == expected[n-1]))
        fail($sformatf("bank %0d with %0d queued, FLUSH_TIMEOUT %0d: lookup %0d launched %0d cycles after lookup %0d, expected %s warp",
                       bank, queued, timeout, n, launch_cycle[burst[n]] - launch_cycle[burst[n-1]], n - 1,
                       expected[n] == expected[n-1] ? "the same" : "the next"));
    end
    release_all_held();
    auto_release = 1'b1;
    drain();
  endtask

  // A release wakes chained fragment W, and lookups M1 and M2 miss in the
  // two cycles after it. Ten releases of other pixels of the bank hold M1
  // and M2 in the input queue until the waking release, so the three
  // operations reach T2 on consecutive cycles.
  task automatic wake_case(input int bank, input logic [7:0] expected [3]);
    int owner;
    int fragments [3];
    int blockers [10];
    int lane;
    longint start;
    auto_release = 1'b0;
    lane = bank % LANES;
    write_reg(REG_FLUSH_TIMEOUT, 1);
    owner = send_fragment(new_pixel(lane, bank, TIMING_SET));
    wait_launch(owner);
    fragments[0] = send_fragment(owned_pixel(owner));
    foreach (blockers[n]) begin
      blockers[n] = send_fragment(new_pixel(n % LANES, bank, TIMING_SET + 1 + n / 4));
      wait_launch(blockers[n]);
    end
    wait_cycles(40);
    if (launch_cycle.exists(fragments[0])) fail("bank timing: W launched while its pixel was busy");

    @(negedge clk);
    start = cycle;
    foreach (blockers[n]) release_at(blockers[n], start + 1 + n);
    release_at(owner, start + 11);
    fragments[1] = send_fragment(new_pixel(lane, bank, TIMING_SET + 4), lane, start + 4);
    fragments[2] = send_fragment(new_pixel(lane, bank, TIMING_SET + 5), lane, start + 5);
    foreach (fragments[n]) wait_launch(fragments[n], 400);

    for (int n = 0; n < 3; n++) begin
      int id;
      int previous;
      id = fragments[expected[n][7:4]];
      if (n == 0) continue;
      previous = fragments[expected[n-1][7:4]];
      if ((launch_cycle[id] == launch_cycle[previous]) != (expected[n][3:0] == expected[n-1][3:0])
          || (launch_cycle[id] == launch_cycle[previous] && launch_position[id] != launch_position[previous] + 1)
          || launch_cycle[id] < launch_cycle[previous])
        fail($sformatf("bank %0d: wake of fragment %0d launched %0d cycles after fragment %0d at lane %0d, expected %s",
                       bank, expected[n][7:4], launch_cycle[id] - launch_cycle[previous], expected[n-1][7:4],
                       launch_position[id], expected[n][3:0] == expected[n-1][3:0] ? "the next lane of its warp"
                       : "a later warp"));
    end
    release_all_held();
    auto_release = 1'b1;
    drain();
  endtask

  task automatic run_bank_timing();
    logic [23:0] admission [16];
    logic [7:0] wake [3];
    int cases;
    foreach (admission[n]) admission[n] = '1;
    foreach (wake[n]) wake[n] = '1;
    $readmemh("tests/cases/bank_admission.hex", admission);
    $readmemh("tests/cases/bank_wake.hex", wake);
    cases = 0;
    foreach (admission[n]) begin
      logic [3:0] expected [4];
      if (admission[n] == '1) continue;
      for (int k = 0; k < 4; k++) expected[k] = admission[n][12 - 4 * k +: 4];
      admission_case(cases % BANKS, int'(admission[n][23:20]), int'(admission[n][19:16]), expected);
      cases++;
    end
    if (cases < 6) fail($sformatf("only %0d admission cases loaded", cases));
    if (wake[2] == '1) fail("wake case not loaded");
    for (int bank = 0; bank < BANKS; bank++) wake_case(bank, wake);
    write_reg(REG_FLUSH_TIMEOUT, 0);
    $display("full_tables: bank timing, %0d admission cases and %0d wake cases match the reference model", cases,
             BANKS);
  endtask

  // Scenarios S1 to S5 of the ordering models, each in a set of its own
  // that starts with two extra held pixels, so four ways behave like the
  // models' two. Port offsets are swept because fragments and releases take
  // different paths to the bank.
  task automatic hold_pixels(input int bank, input int set, input int count);
    for (int n = 0; n < count; n++) begin
      int id;
      id = send_fragment(new_pixel((n + 2) % LANES, bank, set));
      wait_launch(id);
    end
  endtask

  task automatic run_scenarios();
    int next_set;
    next_set = 0;

    // S1: set bypass depth, second lookup of a pixel 1 to 4 cycles behind the first
    for (int spacing = 1; spacing <= 4; spacing++) begin
      logic [23:0] pixel;
      auto_release = 1'b0;
      hold_pixels(1, next_set, 2);
      pixel = new_pixel(0, 1, next_set);
      @(negedge clk);
      void'(send_fragment(pixel, -1, cycle + 1));
      void'(send_fragment(pixel, -1, cycle + 1 + spacing));
      wait_cycles(60);
      drain();
      next_set++;
    end

    // S2: link bypass, append to a one-entry chain while its head is popped
    for (int offset = -4; offset <= 4; offset++) begin
      logic [23:0] pixel;
      int head;
      auto_release = 1'b0;
      hold_pixels(1, next_set, 2);
      pixel = new_pixel(1, 1, next_set);
      head = send_fragment(pixel);
      void'(send_fragment(pixel));
      wait_launch(head);
      wait_cycles(20);
      @(negedge clk);
      void'(send_fragment(pixel, -1, cycle + 1 + (offset < 0 ? -offset : 0)));
      release_at(head, cycle + 1 + (offset > 0 ? offset : 0));
      wait_cycles(60);
      drain();
      next_set++;
    end

    // S3: retry queue admission with queue-bound lookups in flight
    for (int offset = 0; offset <= 2; offset++) begin
      int ways [4];
      logic [23:0] pixel_a;
      auto_release = 1'b0;
      fill_set(4, next_set, ways);
      pixel_a = owned_pixel(ways[0]);
      for (int n = 0; n < 6; n++) void'(send_fragment(new_pixel(n % LANES, 4, next_set)));
      wait_cycles(40);
      @(negedge clk);
      release_at(ways[0], cycle + 1);
      void'(send_fragment(pixel_a, -1, cycle + 1 + offset));
      release_at(ways[1], cycle + 3 + offset);
      for (int n = 0; n < 6; n++) void'(send_fragment(pixel_a, -1, cycle + 3 + offset + n));
      for (int n = 0; n < 4; n++)
        void'(send_fragment(new_pixel((n + 1) % LANES, 4, next_set), -1, cycle + 4));
      wait_cycles(200);
      drain();
      next_set++;
    end

    // S4: a lookup arriving after the release that freed a way joins the queue
    for (int delay = 0; delay <= 6; delay += 2) begin
      int ways [4];
      int c0;
      int c1;
      logic [23:0] pixel_c;
      auto_release = 1'b0;
      fill_set(6, next_set, ways);
      pixel_c = new_pixel(1, 6, next_set);
      c0 = send_fragment(pixel_c);
      wait_cycles(40);
      @(negedge clk);
      release_at(ways[2], cycle + 1);
      c1 = send_fragment(pixel_c, -1, cycle + 1 + delay);
      wait_launch(c0);
      wait_cycles(60);
      if (launch_cycle.exists(c1)) fail("S4: C.1 launched while C.0 was held");
      drain();
      next_set++;
    end

    // S5: only the oldest queued entry of a set is retried
    begin
      int ways [4];
      int c0;
      int c1;
      logic [23:0] pixel_c;
      auto_release = 1'b0;
      fill_set(2, next_set, ways);
      pixel_c = new_pixel(3, 2, next_set);
      c0 = send_fragment(pixel_c);
      wait_cycles(10);
      c1 = send_fragment(pixel_c);
      wait_cycles(40);
      release_at(ways[0], cycle + 1);
      wait_launch(c0);
      wait_cycles(60);
      if (launch_cycle.exists(c1)) fail("S5: C.1 launched while C.0 was held");
      drain();
      next_set++;
    end
  endtask

  // LAUNCH STALLS
  task automatic run_launch_stall();
    watchdog_limit = 60000;
    start_unit();
    round_trip = 20;
    make_pool(48);
    stall_enable = 1'b1;
    for (int burst = 0; burst < 6; burst++) begin
      random_traffic(400, 6);
      wait_cycles(300);
    end
    wait_cycles(400);
    stall_enable = 1'b0;
    drain(40000);

    // one long stall with traffic on two banks: both held buffers fill and
    // the lanes back up, while releases are still taken
    begin
      int most;
      int released;
      pool.delete();
      for (int n = 0; n < 32; n++) pool.push_back(new_pixel(n % LANES, 2 + n % 2, n));
      round_trip = 120;
      @(negedge clk);
      for (int n = 0; n < 64; n++) void'(send_fragment(new_pixel(n % LANES, 4 + n % 4, n), -1, cycle + 1));
      while (!lanes_empty() || sent.size() != 0) @(negedge clk);
      force_launch_ready_low = 1'b1;
      released = count_releases;
      random_traffic(700, 0);
      wait_inside_peak(150, 3000, most);
      $display("launch_stall: %0d fragments inside with launch_ready low, %0d releases taken meanwhile",
               most, count_releases - released);
      if (most < 2 * HELD_DEPTH) fail($sformatf("only %0d fragments inside, held buffers not full", most));
      if (lanes_empty()) fail("intake did not back up while launch_ready was low");
      if (count_releases - released != 64)
        fail($sformatf("%0d of 64 releases taken while launch_ready was low", count_releases - released));
      force_launch_ready_low = 1'b0;
      drain(40000);
    end

    stall_single_wakes();
    stall_ready_lists();
    check_counters();
  endtask

  // A full launch register and a full assembly buffer stop the gather.
  // FLUSH_EN is clear, so both warps of the fill are whole.
  task automatic stall_fill();
    force_launch_ready_low = 1'b1;
    @(negedge clk);
    for (int n = 0; n < 2 * WARP_LANES; n++)
      void'(send_fragment(new_pixel(n % LANES, n % BANKS, 64 + n / BANKS), -1, cycle + 1));
    wait_cycles(80);
    if (!launch_valid || launch_mask != '1) fail("no full warp offered after the stall fill");
  endtask

  // One wake per bank waits alone in the gather, then leaves once
  // launches resume.
  task automatic stall_single_wakes();
    int single [BANKS];
    auto_release = 1'b1;
    write_reg(REG_CTRL, CTRL_INTAKE);
    stall_fill();
    @(negedge clk);
    for (int bank = 0; bank < BANKS; bank++)
      single[bank] = send_fragment(new_pixel(bank % LANES, bank, 100), -1, cycle + 1);
    wait_cycles(60);
    force_launch_ready_low = 1'b0;
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    foreach (single[bank]) wait_launch(single[bank], 600);
    drain();
  endtask

  // Every bank's gather queue fills and four more misses wait on its ready
  // list. Releases then wake chained fragments while the lists drain.
  task automatic stall_ready_lists();
    int owners [2 * BANKS];
    auto_release = 1'b0;
    foreach (owners[n]) owners[n] = send_fragment(new_pixel(n % LANES, n % BANKS, 72 + n / BANKS));
    foreach (owners[n]) wait_launch(owners[n]);
    foreach (owners[n]) void'(send_fragment(owned_pixel(owners[n])));
    wait_cycles(60);
    write_reg(REG_CTRL, CTRL_INTAKE);
    stall_fill();
    @(negedge clk);
    for (int n = 0; n < 8; n++)
      for (int bank = 0; bank < BANKS; bank++)
        void'(send_fragment(new_pixel(bank % LANES, bank, 80 + n), -1, cycle + 1));
    wait_cycles(100);
    force_launch_ready_low = 1'b0;
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    @(negedge clk);
    foreach (owners[n]) release_at(owners[n], cycle + 1 + n);
    drain();
  endtask

  // PARTIAL WARP FLUSH
  task automatic flush_measure(input int timeout, output int latency);
    int id;
    write_reg(REG_FLUSH_TIMEOUT, timeout);
    wait_cycles(4);
    @(negedge clk);
    id = send_fragment(new_pixel(1, 3, (90 + timeout) % SETS), -1, cycle + 1);
    wait_launch(id, timeout + 1000);
    latency = int'(launch_cycle[id] - sent_accept_cycle(id));
    drain();
  endtask

  // A lone fragment to the bank of flush_measure, FLUSH_TIMEOUT unchanged
  task automatic flush_lone(output int latency);
    int id;
    @(negedge clk);
    id = send_fragment(new_pixel(1, 3, 89), -1, cycle + 1);
    wait_launch(id, 2000);
    latency = int'(launch_cycle[id] - sent_accept_cycle(id));
    drain();
  endtask

  task automatic run_flush();
    int base;
    int latency;
    int reset_latency;
    int ids [32];
    int timeouts [5] = '{1, 2, 7, 64, 300};
    watchdog_limit = 40000;
    start_unit();
    round_trip = 8;

    // FLUSH_TIMEOUT is not written after both resets
    flush_lone(reset_latency);
    flush_measure(0, base);
    $display("flush: timeout 0 launches %0d cycles after the fragment", base);
    $display("flush: after both resets a partial warp launches %0d cycles after the fragment", reset_latency);
    if (reset_latency != base + FLUSH_TIMEOUT_RESET)
      fail($sformatf("after both resets a partial warp launched after %0d cycles, expected %0d (FLUSH_TIMEOUT reset %0d)",
                     reset_latency, base + FLUSH_TIMEOUT_RESET, FLUSH_TIMEOUT_RESET));
    foreach (timeouts[k]) begin
      flush_measure(timeouts[k], latency);
      $display("flush: timeout %0d launches %0d cycles after the fragment", timeouts[k], latency);
      if (latency != base + timeouts[k])
        fail($sformatf("timeout %0d: partial warp launched after %0d cycles, expected %0d",
                       timeouts[k], latency, base + timeouts[k]));
    end

    // lanes of several banks form one partial warp; the timer runs from the last
    write_reg(REG_FLUSH_TIMEOUT, 40);
    @(negedge clk);
    for (int n = 0; n < 9; n++)
      ids[n] = send_fragment(new_pixel(n == 8 ? 1 : n % LANES, n == 8 ? 3 : n % BANKS, 50 + n), -1,
                             cycle + 1 + 3 * n);
    wait_launch(ids[8], 600);
    for (int n = 0; n < 9; n++)
      if (!launch_cycle.exists(ids[n]) || launch_cycle[ids[n]] != launch_cycle[ids[8]])
        fail("a partial warp was split while its lanes came less than the timeout apart");
    if (launch_cycle[ids[8]] != sent_accept_cycle(ids[8]) + base + 40)
      fail($sformatf("a partial warp launched %0d cycles after its last lane, expected %0d",
                     launch_cycle[ids[8]] - sent_accept_cycle(ids[8]), base + 40));
    drain();

    // without FLUSH_EN a partial warp waits for its 32nd lane
    write_reg(REG_FLUSH_TIMEOUT, 4);
    write_reg(REG_CTRL, CTRL_INTAKE);
    @(negedge clk);
    for (int n = 0; n < 20; n++)
      ids[n] = send_fragment(new_pixel(n % LANES, n % BANKS, 20 + n / 8), -1, cycle + 1 + n / 4);
    wait_cycles(600);
    if (launch_cycle.exists(ids[0])) fail("a partial warp launched with FLUSH_EN clear");
    @(negedge clk);
    for (int n = 20; n < 32; n++)
      ids[n] = send_fragment(new_pixel(n % LANES, n % BANKS, 20 + n / 8), -1,
                             cycle + 1 + (n - 20) / 4);
    wait_launch(ids[31]);
    foreach (ids[n])
      if (!launch_cycle.exists(ids[n]) || launch_cycle[ids[n]] != launch_cycle[ids[31]])
        fail("a full warp of 32 lanes was not launched as one");
    @(negedge clk);
    for (int n = 0; n < 3; n++) ids[n] = send_fragment(new_pixel(n, 4, 70), -1, cycle + 1);
    wait_cycles(400);
    if (launch_cycle.exists(ids[0])) fail("a partial warp launched with FLUSH_EN clear");
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    wait_launch(ids[0], 200);
    drain();

    // s_axi_aresetn alone brings the reset value back over the written 4
    axi_reset();
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    flush_lone(reset_latency);
    $display("flush: after s_axi_aresetn a partial warp launches %0d cycles after the fragment", reset_latency);
    if (reset_latency != base + FLUSH_TIMEOUT_RESET)
      fail($sformatf("after s_axi_aresetn a partial warp launched after %0d cycles, expected %0d (FLUSH_TIMEOUT reset %0d)",
                     reset_latency, base + FLUSH_TIMEOUT_RESET, FLUSH_TIMEOUT_RESET));
    expect_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET, 32'hFFFF);
    check_counters();

    flush_wait_timing();
    flush_retry_queue_full();
    flush_held_buffer_full();
    check_counters();
  endtask

  // ERRORS AND REGISTERS
  task automatic run_errors();
    logic [31:0] value;
    logic [1:0] resp;
    logic [23:0] wrong_key;
    logic [23:0] stray_key;
    int id;
    watchdog_limit = 100000;
    start_unit();
    round_trip = 16;

    // wrong lane, still processed
    wrong_key = new_pixel(2, 3, 44);
    id = send_fragment(wrong_key, 1);
    wait_launch(id);
    expect_reg(REG_CNT_LANE_ERRORS, 1);
    expect_reg(REG_STATUS, 32'h2, 32'h2);
    expect_reg(REG_ERROR_INFO, 32'h1 | (32'd1 << 2));
    expect_reg(REG_ERROR_KEY, {8'b0, wrong_key}, 32'h00FF_FFFF);
    id = send_fragment(new_pixel(0, 4, 45), 3);
    wait_launch(id);
    expect_reg(REG_CNT_LANE_ERRORS, 2);
    expect_reg(REG_ERROR_KEY, {8'b0, wrong_key}, 32'h00FF_FFFF);

    // STATUS.ERROR is cleared by writing one to bit 1 with byte 0 enabled
    write_reg(REG_STATUS, 32'h0);
    expect_reg(REG_STATUS, 32'h2, 32'h2);
    begin
      logic [1:0] wresp;
      axi_write(REG_STATUS, 32'h2, wresp, 4'b1110);
    end
    expect_reg(REG_STATUS, 32'h2, 32'h2);
    write_reg(REG_STATUS, 32'h2);
    expect_reg(REG_STATUS, 32'h0, 32'h2);

    // two wrong lanes in one cycle: the lower lane is captured
    begin
      logic [23:0] high_key;
      logic [23:0] low_key;
      high_key = new_pixel(0, 2, 46);
      low_key = new_pixel(2, 5, 47);
      @(negedge clk);
      void'(send_fragment(high_key, 3, cycle + 1));
      void'(send_fragment(low_key, 1, cycle + 1));
      wait_cycles(60);
      expect_reg(REG_CNT_LANE_ERRORS, 4);
      expect_reg(REG_ERROR_INFO, 32'h1 | (32'd1 << 2));
      expect_reg(REG_ERROR_KEY, {8'b0, low_key});
      write_reg(REG_STATUS, 32'h2);
      expect_reg(REG_STATUS, 32'h0, 32'h2);
    end

    // release of a pixel that is not busy
    stray_key = new_pixel(1, 6, 12);
    @(negedge clk);
    stray_release(stray_key, 16'hBEEF, cycle + 1);
    wait_cycles(40);
    expect_reg(REG_CNT_DROPPED, 1);
    expect_reg(REG_STATUS, 32'h2, 32'h2);
    read_reg(REG_ERROR_INFO, value);
    if (value != {16'hBEEF, 16'h0002})
      fail($sformatf("ERROR_INFO %08h after a dropped release", value));
    expect_reg(REG_ERROR_KEY, {8'b0, stray_key}, 32'h00FF_FFFF);
    write_reg(REG_STATUS, 32'h2);
    expect_reg(REG_STATUS, 32'h0, 32'h2);

    // capture from every bank and on every wrong lane
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [23:0] key;
      key = new_pixel(bank % LANES, bank, 20 + bank);
      @(negedge clk);
      stray_release(key, 16'(16'hD000 + bank), cycle + 1);
      wait_cycles(40);
      expect_reg(REG_ERROR_INFO, {16'hD000 + 16'(bank), 16'h0002});
      expect_reg(REG_ERROR_KEY, {8'b0, key});
      write_reg(REG_STATUS, 32'h2);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [23:0] key;
      key = new_pixel((lane + 1) % LANES, 7 - lane, 30 + lane);
      id = send_fragment(key, lane);
      wait_launch(id);
      wait_cycles(20);
      expect_reg(REG_ERROR_INFO, 32'h1 | (32'(lane) << 2));
      expect_reg(REG_ERROR_KEY, {8'b0, key});
      write_reg(REG_STATUS, 32'h2);
    end

    // both release ports, capture on port 1
    begin
      int held;
      auto_release = 1'b0;
      held = send_fragment(new_pixel(0, 1, 8));
      wait_launch(held);
      @(negedge clk);
      release_at(held, cycle + 1);
      stray_release(new_pixel(3, 2, 9), 16'h1234, cycle + 1);
      wait_cycles(40);
      read_reg(REG_ERROR_INFO, value);
      if (value != {16'h1234, 16'h0002})
        fail($sformatf("ERROR_INFO %08h after a dropped release on port 1", value));
      write_reg(REG_STATUS, 32'h2);
      auto_release = 1'b1;
    end

    // register map
    axi_read(8'h18, value, resp);
    if (resp != RESP_DECERR || value != 0) fail("read of 0x18 did not answer DECERR with zero");
    axi_read(8'h44, value, resp);
    if (resp != RESP_DECERR || value != 0) fail("read of 0x44 did not answer DECERR with zero");
    axi_read(8'hFC, value, resp);
    if (resp != RESP_DECERR || value != 0) fail("read of 0xFC did not answer DECERR with zero");
    write_reg(8'h1C, 32'hFFFF_FFFF, RESP_DECERR);
    write_reg(8'h44, 32'hFFFF_FFFF, RESP_DECERR);
    expect_reg(8'h42, REVISION_ID);
    write_reg(REG_ID, 32'h0, RESP_SLVERR);
    expect_reg(REG_ID, REVISION_ID);
    write_reg(REG_CNT_FRAGMENTS, 32'h0, RESP_SLVERR);
    write_reg(REG_FLUSH_TIMEOUT, 32'h0000_1234);
    begin
      logic [1:0] wresp;
      axi_write(REG_FLUSH_TIMEOUT, 32'h0000_AB00, wresp, 4'b0010);
    end
    expect_reg(REG_FLUSH_TIMEOUT, 32'h0000_AB34, 32'h0000_FFFF);
    begin
      logic [1:0] wresp;
      axi_write(REG_FLUSH_TIMEOUT, 32'h0000_11CD, wresp, 4'b0001);
    end
    expect_reg(REG_FLUSH_TIMEOUT, 32'h0000_ABCD, 32'h0000_FFFF);

    // a write and a read in the same cycle: the read sees the write
    begin
      logic [1:0] wresp;
      logic [1:0] rresp;
      fork
        axi_write(REG_FLUSH_TIMEOUT, 32'h0000_0055, wresp);
        axi_read(REG_FLUSH_TIMEOUT, value, rresp);
      join
      if (value[15:0] != 16'h0055) fail($sformatf("simultaneous read returned %08h", value));
    end
    write_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET);

    drain();
    check_counters();
    read_only_writes();

    // counters clear through byte 1 alone, which leaves the enables
    begin
      logic [1:0] wresp;
      axi_write(REG_CTRL, CTRL_CLEAR, wresp, 4'b0010);
    end
    expect_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH, 32'h1FF);
    expect_reg(REG_CNT_FRAGMENTS, 0);
    expect_reg(REG_CNT_LANE_ERRORS, 0);
    expect_reg(REG_CNT_DROPPED, 0);
    expect_reg(REG_CNT_WARPS, 0);

    // CLEAR against errors at every edge around it, from ERROR set and clear
    for (int kind = 0; kind < 2; kind++)
      for (int armed = 0; armed < 2; armed++)
        clear_sweep(kind, armed);
    clear_back_to_back(1'b1);
    clear_back_to_back(1'b0);
  endtask

  // READ-ONLY REGISTERS
  localparam logic [7:0] READ_ONLY [11] = '{REG_ERROR_INFO, REG_ERROR_KEY, REG_CNT_FRAGMENTS, REG_CNT_RELEASES,
                                            REG_CNT_WARPS, REG_CNT_LANES, REG_CNT_CHAINED, REG_CNT_RETRIES,
                                            REG_CNT_DROPPED, REG_CNT_LANE_ERRORS, REG_ID};
  localparam logic [7:0] MAPPED [15] = '{REG_CTRL, REG_SEED, REG_FLUSH_TIMEOUT, REG_STATUS, REG_ERROR_INFO,
                                         REG_ERROR_KEY, REG_CNT_FRAGMENTS, REG_CNT_RELEASES, REG_CNT_WARPS,
                                         REG_CNT_LANES, REG_CNT_CHAINED, REG_CNT_RETRIES, REG_CNT_DROPPED,
                                         REG_CNT_LANE_ERRORS, REG_ID};
  logic [31:0] register_copy [logic [7:0]];

  task automatic copy_registers();
    logic [31:0] value;
    foreach (MAPPED[n]) begin
      read_reg(MAPPED[n], value);
      register_copy[MAPPED[n]] = value;
    end
  endtask

  task automatic expect_copy(input string when);
    logic [31:0] value;
    foreach (MAPPED[n]) begin
      read_reg(MAPPED[n], value);
      if (value !== register_copy[MAPPED[n]])
        fail($sformatf("register %02h reads %08h %s, expected %08h as before", MAPPED[n], value, when,
                       register_copy[MAPPED[n]]));
    end
  endtask

  task automatic write_strobed(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input logic [1:0] expect_resp);
    logic [1:0] resp;
    axi_write(address, data, resp, strobe);
    if (resp !== expect_resp)
      fail($sformatf("write of %08h to %02h with strobes %04b answered %0d, expected %0d", data, address, strobe,
                     resp, expect_resp));
  endtask

  // On an idle unit with ERROR set, so that nothing moves unless a write
  // moves it. All-ones data would also clear ERROR, set CLEAR and change
  // FLUSH_TIMEOUT if it reached another register.
  task automatic read_only_writes();
    logic [23:0] key;
    int id;
    key = new_pixel(3, 2, 70);
    id = send_fragment(key, 1);
    wait_launch(id);
    drain();
    expect_reg(REG_STATUS, 32'h2, 32'h2);
    copy_registers();

    // every read-only register, each read back at once
    foreach (READ_ONLY[n]) begin
      write_reg(READ_ONLY[n], 32'hFFFF_FFFF, RESP_SLVERR);
      expect_reg(READ_ONLY[n], register_copy[READ_ONLY[n]]);
    end
    write_reg(REG_ERROR_INFO, ~register_copy[REG_ERROR_INFO], RESP_SLVERR);
    write_reg(REG_ERROR_KEY, ~register_copy[REG_ERROR_KEY], RESP_SLVERR);

    // strobes and byte offsets do not matter
    write_strobed(REG_ERROR_KEY, 32'hFFFF_FFFF, 4'b0000, RESP_SLVERR);
    write_strobed(REG_CNT_RETRIES, 32'hFFFF_FFFF, 4'b0000, RESP_SLVERR);
    write_strobed(REG_CNT_LANES, 32'hFFFF_FFFF, 4'b0001, RESP_SLVERR);
    write_strobed(REG_ID + 8'h3, 32'hFFFF_FFFF, 4'b1111, RESP_SLVERR);
    write_strobed(REG_CNT_DROPPED + 8'h1, 32'h0000_0103, 4'b0010, RESP_SLVERR);

    // the other responses around them
    write_strobed(REG_STATUS, 32'hFFFF_FFFF, 4'b0000, RESP_OKAY);
    write_strobed(8'h18, 32'hFFFF_FFFF, 4'b0000, RESP_DECERR);
    write_reg(REG_CNT_CHAINED, 32'h0, RESP_SLVERR);
    write_reg(8'h7C, 32'hFFFF_FFFF, RESP_DECERR);
    write_reg(REG_ERROR_INFO, 32'h0, RESP_SLVERR);
    write_reg(8'h80, 32'hFFFF_FFFF, RESP_DECERR);
    write_reg(8'hFC, 32'hFFFF_FFFF, RESP_DECERR);
    write_reg(REG_SEED, 32'h155, RESP_SLVERR);
    write_reg(REG_CNT_LANE_ERRORS, 32'h0, RESP_SLVERR);
    write_reg(REG_FLUSH_TIMEOUT, register_copy[REG_FLUSH_TIMEOUT]);
    expect_copy("after writes to read-only registers");

    // STATUS keeps its write-1-to-clear, and the capture its fields
    write_reg(REG_STATUS, 32'h2);
    expect_reg(REG_STATUS, 32'h0, 32'h2);
    expect_reg(REG_ERROR_INFO, register_copy[REG_ERROR_INFO]);
    expect_reg(REG_ERROR_KEY, register_copy[REG_ERROR_KEY]);

    // the counters go on counting from the values they kept
    for (int n = 0; n < 8; n++) void'(send_fragment(new_pixel(n % LANES, n, 80 + n)));
    void'(send_fragment(new_pixel(0, 5, 88), 2));
    @(negedge clk);
    stray_release(new_pixel(1, 3, 89), 16'hA5A5, cycle + 1);
    drain();
    check_counters();
    expect_reg(REG_STATUS, 32'h2, 32'h2);
    write_reg(REG_STATUS, 32'h2);
  endtask

  // CLEAR PASS
  // A CLEAR acts at the first core edge that samples its bvalid high, edge c.
  // A wrong-lane fragment handshake at c - 1 and a dropped release handshake
  // at c - 1 - DROP_DELAY are in the clear's own cycle. Release handshakes
  // are counted from c, like fragment handshakes.
  localparam int DROP_DELAY = 7;

  task automatic error_known(input logic [23:0] key);
    int id;
    write_reg(REG_STATUS, 32'h2);
    id = send_fragment(key, 0);
    wait_launch(id);
    drain();
    expect_reg(REG_STATUS, 32'h2, 32'h2);
    expect_reg(REG_ERROR_INFO, 32'h1);
    expect_reg(REG_ERROR_KEY, {8'b0, key});
  endtask

  // One error at a swept distance from a CLEAR: a wrong lane (kind 0) or a
  // dropped release (kind 1), with capture armed or ERROR already set. Lane
  // and bank change with the distance, and the releases take port 0.
  task automatic clear_sweep(input int kind, input bit armed);
    int lead;
    int offsets;
    int first;
    int last;
    bit seen [int];
    first = 1000;
    last = -1000;
    lead = kind == 0 ? 0 : DROP_DELAY;
    offsets = kind == 0 ? 7 : DROP_DELAY + 7;
    for (int offset = 0; offset < offsets; offset++) begin
      logic [23:0] old_key;
      logic [23:0] key;
      logic [15:0] source;
      logic [31:0] status;
      logic [31:0] info;
      logic [31:0] error_key;
      logic [31:0] errors_counted;
      logic [31:0] handshakes_counted;
      logic [31:0] new_info;
      longint taken;
      int id;
      int distance;
      int boundary;
      bit in_pass;
      bit new_capture;
      string what;
      string state;
      string error;
      string sign;

      old_key = new_pixel(3, 1 + kind, 100 + offset);
      error_known(old_key);
      if (armed) write_reg(REG_STATUS, 32'h2);

      source = 16'(16'hE000 + 16'(kind * 256 + armed * 64 + offset));
      key = new_pixel(offset % LANES, offset % BANKS, 10 + offset);
      @(negedge clk);
      if (kind == 0) id = send_fragment(key, (offset + 1) % LANES, cycle + 1 + offset);
      else stray_release(key, source, cycle + 1 + offset);
      wait_cycles(lead);
      write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH | CTRL_CLEAR);
      wait_cycles(40);
      taken = kind == 0 ? sent_accept_cycle(id) : release_cycle[-1];
      distance = int'(taken - bvalid_edge);

      // the clear's own cycle is boundary - 1
      boundary = kind == 0 ? 0 : -DROP_DELAY;
      in_pass = distance >= boundary;
      new_capture = in_pass || (armed && distance < boundary - 1);
      new_info = kind == 0 ? 32'h1 | (32'((offset + 1) % LANES) << 2) : {source, 16'h0002};
      if (armed) state = "ERROR clear";
      else state = "ERROR set";
      if (kind == 0) error = "wrong-lane";
      else error = "dropped release";
      if (distance < 0) sign = "";
      else sign = "+";
      what = $sformatf("CLEAR with %s, %s handshake at edge c%s%0d", state, error, sign, distance);
      read_reg(REG_STATUS, status);
      read_reg(REG_ERROR_INFO, info);
      read_reg(REG_ERROR_KEY, error_key);
      read_reg(kind == 0 ? REG_CNT_LANE_ERRORS : REG_CNT_DROPPED, errors_counted);
      read_reg(kind == 0 ? REG_CNT_FRAGMENTS : REG_CNT_RELEASES, handshakes_counted);
      if (verbose)
        $display("errors: %s, STATUS %08h ERROR_INFO %08h ERROR_KEY %06h, counted %0d and %0d", what, status,
                 info, error_key, errors_counted, handshakes_counted);
      if (status[1] != in_pass)
        fail($sformatf("%s: STATUS.ERROR %0d, expected %0d", what, status[1], in_pass));
      if (new_capture && (info != new_info || error_key != {8'b0, key}))
        fail($sformatf("%s: ERROR_INFO %08h ERROR_KEY %06h, expected this error's %08h %06h", what, info,
                       error_key, new_info, key));
      if (!new_capture && (info != 32'h1 || error_key != {8'b0, old_key}))
        fail($sformatf("%s: ERROR_INFO %08h ERROR_KEY %06h, expected the earlier capture's 00000001 %06h",
                       what, info, error_key, old_key));
      if (errors_counted != 32'(in_pass))
        fail($sformatf("%s: error counter %0d, expected %0d", what, errors_counted, in_pass));
      if (handshakes_counted != 32'(distance >= 0))
        fail($sformatf("%s: handshake counter %0d, expected %0d", what, handshakes_counted, distance >= 0));
      seen[distance] = 1'b1;
      if (distance < first) first = distance;
      if (distance > last) last = distance;
      drain();
    end
    $display("errors: CLEAR sweep of kind %0d from ERROR %0d, errors at edges c%0d to c+%0d", kind, !armed, first,
             last);
    for (int distance = (kind == 0 ? -2 : -DROP_DELAY - 2); distance <= 0; distance++)
      if (!seen.exists(distance))
        fail($sformatf("CLEAR sweep of kind %0d put no error at edge c%0d", kind, distance));
  endtask

  // CLEAR and the write-1-to-clear of STATUS back to back, with a wrong lane
  // between the edges at which they act. Each acts by its own rule in the
  // order performed.
  task automatic clear_back_to_back(input bit clear_first);
    logic [23:0] key;
    logic [31:0] value;
    longint start;
    longint first_edge;
    longint second_edge;
    int id;
    string order;
    if (clear_first) order = "CLEAR then STATUS write-1-to-clear";
    else order = "STATUS write-1-to-clear then CLEAR";
    error_known(new_pixel(3, 3, 120 + clear_first));
    key = new_pixel(1, 6, 122 + clear_first);
    start = cycle;
    fork
      begin
        if (clear_first) write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH | CTRL_CLEAR);
        write_reg(REG_STATUS, 32'h2);
        if (!clear_first) write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH | CTRL_CLEAR);
      end
      begin
        wait (bvalid_edge > start);
        first_edge = bvalid_edge;
        @(negedge clk);
        id = send_fragment(key, 2, cycle + 1);
      end
    join
    second_edge = bvalid_edge;
    wait_cycles(40);
    if (sent_accept_cycle(id) < first_edge || sent_accept_cycle(id) > second_edge - 2)
      fail($sformatf("%s: the wrong lane was taken at edge %0d, not between the writes at %0d and %0d", order,
                     sent_accept_cycle(id), first_edge, second_edge));
    $display("errors: %s act at edges %0d and %0d, wrong lane at %0d", order, first_edge, second_edge,
             sent_accept_cycle(id));
    read_reg(REG_STATUS, value);
    if (value[1]) fail($sformatf("%s: STATUS.ERROR 1 after both, expected 0", order));
    read_reg(REG_ERROR_INFO, value);
    if (value != (32'h1 | (32'd2 << 2)))
      fail($sformatf("%s: ERROR_INFO %08h, expected the wrong lane between them", order, value));
    read_reg(REG_ERROR_KEY, value);
    if (value != {8'b0, key})
      fail($sformatf("%s: ERROR_KEY %06h, expected the wrong lane's %06h", order, value, key));
    read_reg(REG_CNT_LANE_ERRORS, value);
    if (value != 32'(clear_first))
      fail($sformatf("%s: CNT_LANE_ERRORS %0d, expected %0d", order, value, clear_first));
    drain();
  endtask

  // SEED
  task automatic run_seed();
    logic [31:0] value;
    int held;
    watchdog_limit = 40000;
    start_unit();
    round_trip = 16;

    // busy pixel: refused
    auto_release = 1'b0;
    held = send_fragment(new_pixel(0, 2, 2));
    wait_launch(held);
    write_reg(REG_CTRL, CTRL_FLUSH);
    wait_cycles(40);
    expect_reg(REG_STATUS, 32'h0, 32'h1);
    write_reg(REG_SEED, 32'h155, RESP_SLVERR);
    expect_reg(REG_SEED, 32'h0, 32'h3FF);
    release_at(held, cycle + 1);
    auto_release = 1'b1;
    drain();

    // intake enabled: refused even when idle
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    wait_cycles(40);
    write_reg(REG_SEED, 32'h155, RESP_SLVERR);

    // a fragment still travelling two AXI cycles after intake stops
    begin
      @(negedge clk);
      void'(send_fragment(new_pixel(1, 5, 9), -1, cycle + 1));
      while (!lanes_empty()) @(negedge clk);
      write_reg(REG_CTRL, CTRL_FLUSH);
      wait_cycles(3);
      if (frag_ready != 0) fail("frag_ready still high 4 cycles after INTAKE_EN was cleared");
      repeat (2) @(posedge axi_clk_out);
      write_reg(REG_SEED, 32'h155, RESP_SLVERR);
      expect_reg(REG_SEED, 32'h0, 32'h3FF);
    end
    drain();

    // quiescent: accepted and used, byte strobes honoured
    wait_quiescent();
    begin
      logic [1:0] wresp;
      axi_write(REG_SEED, 32'h0000_01D4, wresp, 4'b0001);
      if (wresp !== RESP_OKAY) fail("byte write of SEED refused on a quiescent unit");
    end
    expect_reg(REG_SEED, 32'h0D4, 32'h3FF);
    write_reg(REG_SEED, 32'h2C9);
    expect_reg(REG_SEED, 32'h2C9, 32'h3FF);
    seed = 10'h2C9;
    begin
      int ids [5];
      logic [23:0] keys [5];
      logic [31:0] status;
      // The seed moves every pixel alike, so only its bank bits show at the ports.
      for (int n = 0; n < 5; n++) keys[n] = new_pixel(n % LANES, 4, 61);
      if (key_bank(keys[0], 10'h0) == 4) fail("seed check pixels sit in bank 4 under seed zero too");
      write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
      expect_reg(REG_CNT_RETRIES, 0);
      auto_release = 1'b0;
      for (int n = 0; n < 4; n++) begin
        ids[n] = send_fragment(keys[n]);
        wait_launch(ids[n]);
      end
      read_reg(REG_STATUS, status);
      if (status[15:8] != ~8'h10)
        fail($sformatf("STATUS bank idle %02h under the new seed, expected only bank 4 busy", status[15:8]));
      ids[4] = send_fragment(keys[4]);
      wait_cycles(60);
      expect_reg(REG_CNT_RETRIES, 1);
      if (launch_cycle.exists(ids[4])) fail("fifth pixel of a full set launched under the new seed");
      drain();
    end

    // the AXI reset leaves the seed
    axi_reset();
    expect_reg(REG_SEED, 32'h2C9, 32'h3FF);
    expect_reg(REG_CTRL, 32'h0, 32'h3);
    expect_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET, 32'hFFFF);
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    make_pool(24);
    random_traffic(200, 3);
    drain();
    check_counters();

    run_axi_sampling();
    quiet_fall_sweep();
    seed_partial_writes();
    check_counters();
  endtask

  // CORE RESET ALONE
  task automatic run_reset_core();
    logic [31:0] value;
    logic [1:0] resp;
    int first;
    logic [23:0] stray_key;
    watchdog_limit = 40000;
    s_axi_aresetn = 1'b1;
    reset_core_from_any_state();
    wait_quiescent();
    write_reg(REG_SEED, 32'h1A5);
    seed = 10'h1A5;
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    write_reg(REG_FLUSH_TIMEOUT, 32'h20);
    round_trip = 24;
    make_pool(40);
    random_traffic(600, 2);
    wait_cycles(120);

    // Reset in mid-traffic, just after the address and data of an AXI write
    // were taken, so the write is frozen. An access on every port in the
    // first cycle after.
    fork
      write_reg(REG_FLUSH_TIMEOUT, 32'h21);
      begin
        wait (aw_done && w_done && axi_write_busy);
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(RESET_CYCLES - 1);
        @(negedge clk);
        forget_core_state();
        for (int i = 0; i < LANES; i++) lane_queue[i].delete();
        first = send_fragment(new_pixel(2, 1, 3), -1, cycle + 1);
        stray_key = new_pixel(0, 6, 6);
        stray_release(stray_key, 16'h0A0A, cycle + 1);
        rst_n = 1'b1;
        axi_read(REG_ID, value, resp);
        if (resp != RESP_OKAY || value != REVISION_ID) fail("first AXI read after the core reset failed");
      end
    join
    wait_launch(first);
    expect_reg(REG_CNT_DROPPED, 1);
    expect_reg(REG_ERROR_KEY, {8'b0, stray_key}, 32'h00FF_FFFF);
    expect_reg(REG_FLUSH_TIMEOUT, 32'h21, 32'hFFFF);
    expect_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH, 32'h3);
    expect_reg(REG_SEED, 0, 32'h3FF);

    random_traffic(400, 2);
    drain();
    check_counters();
  endtask

  // AXI RESET ALONE
  task automatic run_reset_axi();
    logic [31:0] value;
    logic [31:0] error_key;
    logic [1:0] resp;
    longint stop_cycle;
    watchdog_limit = 40000;
    start_unit(32'h0);
    wait_quiescent();
    write_reg(REG_SEED, 32'h0F3);
    seed = 10'h0F3;
    write_reg(REG_FLUSH_TIMEOUT, 32'h30);
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    round_trip = 24;
    make_pool(40);
    random_traffic(1500, 2);
    wait_cycles(150);
    read_reg(REG_ERROR_KEY, error_key);

    // reset in the middle of a polling read
    fork
      begin
        logic [31:0] ignored;
        logic [1:0] ignored_resp;
        repeat (3) axi_read(REG_CNT_FRAGMENTS, ignored, ignored_resp);
      end
      begin
        repeat (3) @(posedge axi_clk_out);
        axi_reset();
      end
    join
    fork
      write_reg(REG_ERROR_KEY, 32'hFFFF_FFFF, RESP_SLVERR);
      axi_read(REG_CTRL, value, resp);
    join
    if (resp != RESP_OKAY || value[1:0] != 0) fail("CTRL did not reset with s_axi_aresetn");
    expect_reg(REG_ERROR_KEY, error_key);
    stop_cycle = cycle;
    expect_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET, 32'hFFFF);
    expect_reg(REG_SEED, 32'h0F3, 32'h3FF);
    wait_cycles(30);
    begin
      int accepted;
      accepted = count_accepted;
      wait_cycles(200);
      if (count_accepted != accepted) fail("fragments were accepted while INTAKE_EN was clear");
    end
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    drain();
    check_counters();

    // A write counts only if bvalid had risen by the edge that first sampled
    // the reset; the seed survives the AXI reset, so it shows which.
    write_reg(REG_CTRL, 32'h0);
    wait_quiescent();
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 8; offset++) begin
        logic [31:0] seed_before;
        logic [31:0] seed_after;
        logic [31:0] wanted;
        read_reg(REG_SEED, seed_before);
        wanted = 32'h3A0 ^ 32'(offset * 7 + kind);
        fork
          if (kind == 0) axi_write(REG_SEED, wanted, resp);
          else axi_read(REG_SEED, value, resp);
          begin
            wait (axi_write_busy || axi_read_busy);
            repeat (offset) @(posedge axi_clk_out);
            axi_reset();
          end
        join
        read_reg(REG_SEED, seed_after);
        if (kind == 0) begin
          if (b_done && b_edge <= axi_reset_edge) begin
            if (resp !== RESP_OKAY || seed_after[9:0] != wanted[9:0])
              fail($sformatf("SEED write answered %0d at AXI edge %0d, reset at %0d, SEED %03h",
                             resp, b_edge, axi_reset_edge, seed_after[9:0]));
          end else if (seed_after[9:0] != seed_before[9:0]) begin
            fail($sformatf("SEED write abandoned by the AXI reset at offset %0d took effect", offset));
          end
        end else if (r_done && r_edge <= axi_reset_edge && value[9:0] != seed_before[9:0]) begin
          fail($sformatf("read answered before the AXI reset at offset %0d returned %08h", offset, value));
        end
        seed = seed_after[9:0];
      end
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    random_traffic(200, 2);
    drain();
    check_counters();
  endtask

  // BOTH RESETS AND RESETS DURING AXI TRANSFERS
  task automatic run_reset_both();
    logic [31:0] value;
    logic [1:0] resp;
    watchdog_limit = 60000;
    start_unit();
    round_trip = 20;
    make_pool(32);
    random_traffic(300, 2);
    wait_cycles(100);
    reset_both();
    write_reg(REG_CNT_WARPS, 32'hFFFF_FFFF, RESP_SLVERR);
    expect_reg(REG_CNT_WARPS, 0);
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    expect_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET, 32'hFFFF);
    drain();

    // rst_n falls from four core cycles before to nine after the transfer
    // starts, so the AXI clock stops in each of its cycles
    for (int kind = 0; kind < 2; kind++)
      for (int offset = -4; offset <= 9; offset++) begin
        logic [31:0] expected;
        expected = 32'h100 + 32'(offset + 4) + 32'(kind * 16);
        if (kind == 1) write_reg(REG_FLUSH_TIMEOUT, expected);
        fork
          begin
            if (offset < 0) begin
              @(negedge clk);
              rst_n = 1'b0;
              wait_cycles(-offset);
            end else begin
              wait (axi_write_busy || axi_read_busy);
              wait_cycles(offset);
              @(negedge clk);
              rst_n = 1'b0;
            end
            wait_cycles(RESET_CYCLES - 1 + (offset < 0 ? offset : 0));
            @(negedge clk);
            forget_core_state();
            rst_n = 1'b1;
          end
          begin
            if (offset < 0) wait (!rst_n);
            if (kind == 0) begin
              axi_write(REG_FLUSH_TIMEOUT, expected, resp);
              if (resp != RESP_OKAY)
                fail($sformatf("write across a core reset at offset %0d answered %0d", offset, resp));
            end else begin
              axi_read(REG_FLUSH_TIMEOUT, value, resp);
              if (resp != RESP_OKAY || value[15:0] != expected[15:0])
                fail($sformatf("read across a core reset at offset %0d returned %08h", offset, value));
            end
          end
        join
        wait_cycles(8);
        expect_reg(REG_FLUSH_TIMEOUT, expected, 32'hFFFF);
        expect_reg(REG_CNT_FRAGMENTS, 0);
      end

    // The AXI reset is asserted inside a core reset, after the AXI clock has
    // stopped with the slave idle. Its readies are frozen high, but the outputs
    // must stay 0 through the release, since the first AXI edge resets the slave.
    @(negedge clk);
    if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b11100)
      fail("the slave is not idle with its readies high before the core reset");
    rst_n = 1'b0;
    wait_cycles(8);
    s_axi_aresetn = 1'b0;
    ctrl_shadow = '0;
    wait_cycles(RESET_CYCLES - 9);
    @(negedge clk);
    forget_core_state();
    rst_n = 1'b1;
    for (int edges = 0; !axi_clk_out; edges++) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b00000)
        fail($sformatf("AXI handshake outputs %05b %0d core cycles after rst_n rose with s_axi_aresetn low",
                       {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}, edges));
      if (edges == 8) begin
        fail("axi_clk_out did not restart after a core reset with s_axi_aresetn low");
        break;
      end
      @(negedge clk);
    end
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk_out);
    axi_edge();
    s_axi_aresetn = 1'b1;
    expect_reg(REG_CTRL, 32'h0, 32'h3);
    expect_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET, 32'hFFFF);
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);

    random_traffic(300, 2);
    drain();
    check_counters();
  endtask

  // SCAN
  task automatic scan_period(input bit shift);
    if (shift) begin
      scan_clk0 = 1'b1;
      #1.25 scan_clk1 = 1'b1;
      #1.25 scan_clk2 = 1'b1;
      #1.25 scan_clk3 = 1'b1;
      #1.25 scan_clk0 = 1'b0;
      #1.25 scan_clk1 = 1'b0;
      #1.25 scan_clk2 = 1'b0;
      #1.25 scan_clk3 = 1'b0;
      #1.25;
    end else begin
      scan_clk0 = 1'b1;
      scan_clk1 = 1'b1;
      scan_clk2 = 1'b1;
      scan_clk3 = 1'b1;
      #5.0;
      scan_clk0 = 1'b0;
      scan_clk1 = 1'b0;
      scan_clk2 = 1'b0;
      scan_clk3 = 1'b0;
      #5.0;
    end
  endtask

  // Longer than any chain, so every scan flop takes a random bit.
  localparam int CHAIN_FLOPS_MAX = 250;

  task automatic shift_random(input int periods);
    for (int n = 0; n < periods; n++) begin
      scan_in = SCAN_WIDTH'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      scan_period(1'b1);
    end
  endtask

  task automatic run_shift();
    logic held_valid;
    logic [31:0] held_mask;
    logic [2047:0] held_data;
    logic [3:0] held_ready;
    watchdog_limit = 60000;
    start_unit();
    round_trip = 16;
    write_reg(REG_FLUSH_TIMEOUT, 0);

    // Scan mode with the scan clocks low stops every group at once, so traffic
    // frozen mid-flight resumes without loss. The switch is made with clk and
    // the AXI clock low, to add no clock edge.
    make_pool(32);
    random_traffic(600, 1);
    for (int pause = 0; pause < 3; pause++) begin
      logic [31:0] frozen_mask;
      logic [2047:0] frozen_data;
      logic frozen_valid;
      logic [5:0] frozen_ready;
      wait_cycles(60 + 37 * pause);
      @(negedge clk);
      while (axi_clk_out) @(negedge clk);
      monitors_on = 1'b0;
      scan_mode = 1'b1;
      #0.1;
      frozen_valid = launch_valid;
      frozen_mask = launch_mask;
      frozen_data = launch_data;
      frozen_ready = {frag_ready, rel_ready};
      wait_cycles(40);
      if (launch_valid !== frozen_valid || launch_mask !== frozen_mask
          || launch_data !== frozen_data || {frag_ready, rel_ready} !== frozen_ready)
        fail("the unit moved on clk in scan mode");
      scan_mode = 1'b0;
      last_release_edge = '{cycle, cycle};
      monitors_on = 1'b1;
    end
    drain();
    check_counters(1'b0);

    // a warp held at the launch port
    stall_enable = 1'b0;
    @(negedge clk);
    force_launch_ready_low = 1'b1;
    for (int n = 0; n < 3; n++) void'(send_fragment(new_pixel(n, n, 5), -1, cycle + 1));
    wait_cycles(60);
    if (!launch_valid) fail("no warp waiting at the launch port before scan");

    // scan mode with idle scan clocks freezes the unit
    @(negedge clk);
    monitors_on = 1'b0;
    held_valid = launch_valid;
    held_mask = launch_mask;
    held_data = launch_data;
    held_ready = frag_ready;
    scan_mode = 1'b1;
    wait_cycles(50);
    if (launch_valid !== held_valid || launch_mask !== held_mask || launch_data !== held_data
        || frag_ready !== held_ready)
      fail("the unit changed state on clk in scan mode");

    // Every chain is filled with random data, captured once and filled again,
    // so each scan flop starts from a random value. Both resets at their
    // minimum lengths follow, then traffic.
    #5.0 scan_en = 1'b1;
    #5.0;
    $display("shift: random chain data from seed %0d", start_seed);
    $display("FIGURE shift_start_ns %0.1f", $realtime);
    shift_random(CHAIN_FLOPS_MAX);
    $display("FIGURE shift_end_ns %0.1f", $realtime);
    scan_en = 1'b0;
    #5.0;
    scan_period(1'b0);
    scan_en = 1'b1;
    #5.0;
    shift_random(CHAIN_FLOPS_MAX);
    scan_en = 1'b0;
    #5.0;
    @(negedge clk);
    scan_mode = 1'b0;

    force_launch_ready_low = 1'b0;
    for (int i = 0; i < LANES; i++) lane_queue[i].delete();
    reset_both();
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    make_pool(32);
    random_traffic(400, 2);
    drain();
    check_counters();

    // The core reset alone from a random state of every chain.
    @(negedge clk);
    while (axi_clk_out) @(negedge clk);
    monitors_on = 1'b0;
    scan_mode = 1'b1;
    #5.0 scan_en = 1'b1;
    #5.0;
    shift_random(CHAIN_FLOPS_MAX);
    scan_en = 1'b0;
    #5.0;
    @(negedge clk);
    scan_mode = 1'b0;
    reset_core_from_any_state();
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    random_traffic(300, 2);
    drain();
    check_counters();
  endtask

  // CREDIT LOOP OF COLUMN 3
  // One lane sends a run of misses to u_bank6, one a cycle, and the release
  // of an earlier fragment of that bank enters in the middle of the run. The
  // bank loses one cycle of lookups to the release, and the seventh credit
  // covers it, so the lane must never wait.
  localparam int CREDIT_BANK = 6;
  localparam int CREDIT_LANE = 2;
  localparam int CREDIT_RUN = 40;
  localparam int CREDIT_RELEASE_AT = 16;   // handshakes after the run's first

  task automatic credit_loop_case();
    logic [23:0] keys [CREDIT_RUN + 1];
    int ids [CREDIT_RUN];
    int earlier;
    longint first_edge;
    longint last_edge;
    longint released;
    foreach (keys[n]) begin
      keys[n] = pixel_for(CREDIT_LANE, CREDIT_BANK, n, serial, seed);
      serial++;
      if (key_bank(keys[n], seed) != CREDIT_BANK || key_set(keys[n], seed) != n)
        fail($sformatf("credit run: pixel %06h is not in set %0d of bank %0d", keys[n], n, CREDIT_BANK));
    end
    auto_release = 1'b0;
    earlier = send_fragment(keys[CREDIT_RUN], CREDIT_LANE);
    wait_launch(earlier);
    wait_cycles(20);

    @(negedge clk);
    foreach (ids[n]) ids[n] = send_fragment(keys[n], CREDIT_LANE, cycle + 1);
    release_at(earlier, cycle + 1 + CREDIT_RELEASE_AT);
    while (!lanes_empty() || port_busy != 0 || release_queue.size() != 0) @(negedge clk);

    first_edge = sent_accept_cycle(ids[0]);
    last_edge = sent_accept_cycle(ids[CREDIT_RUN - 1]);
    released = release_cycle[earlier];
    $display("overlap: %0d misses from lane %0d to bank %0d taken at edges %0d to %0d, one release to the bank taken at edge %0d",
             CREDIT_RUN, CREDIT_LANE, CREDIT_BANK, first_edge, last_edge, released);
    if (released != first_edge + CREDIT_RELEASE_AT)
      fail($sformatf("credit run: the release was taken at edge %0d, not at %0d in the middle of the run", released,
                     first_edge + CREDIT_RELEASE_AT));
    if (last_edge - first_edge + 1 != CREDIT_RUN)
      fail($sformatf("credit run: %0d misses to bank %0d with one release took %0d cycles from the first handshake to the last, expected %0d",
                     CREDIT_RUN, CREDIT_BANK, last_edge - first_edge + 1, CREDIT_RUN));
    drain();
  endtask

  // TILE BOUNDARIES
  // From an odd tile column to the next, x[1] and x[6] both flip, so bank
  // bit 1 keeps its value and the last quad of one tile and the first quad
  // of the next land on the same four banks in consecutive cycles.
  localparam int TILE_COLUMNS = 128;
  localparam int WALK_QUADS = 2 * TILE_QUADS;
  localparam int WINDOW_COLUMN = 61;

  function automatic logic [23:0] walk_pixel(input int quad, input int lane);
    int tile;
    int in_tile;
    logic [11:0] x;
    logic [11:0] y;
    tile = quad / TILE_QUADS;
    in_tile = quad % TILE_QUADS;
    x = 12'((tile % TILE_COLUMNS) * 32 + (in_tile % 16) * 2 + (lane & 1));
    y = 12'((tile / TILE_COLUMNS) * 32 + (in_tile / 16) * 2 + (lane >> 1));
    return {y, x};
  endfunction

  function automatic void check_quad_banks(input int quad);
    bit [BANKS-1:0] used;
    used = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      int bank;
      bank = key_bank(walk_pixel(quad, lane), seed);
      if (used[bank]) fail($sformatf("quad %0d puts two lanes on bank %0d", quad, bank));
      used[bank] = 1'b1;
    end
  endfunction

  // A walk of two tiles from an idle unit must take one quad a cycle. Its
  // launches are logged, so that every fragment is matched with the pixel
  // that the bank check was made on.
  task automatic tile_walk(input int column, input int row, output longint span);
    int first_quad;
    int first_id;
    int last_id;
    int matched;
    longint first_edge;
    longint last_edge;
    longint deadline;
    first_quad = (row * TILE_COLUMNS + column) * TILE_QUADS;
    for (int quad = first_quad; quad < first_quad + WALK_QUADS; quad++) begin
      check_quad_banks(quad);
      quad_plan.push_back(quad);
    end

    first_id = next_id;
    launch_log.delete();
    log_launches = 1'b1;
    deadline = cycle + 4 * WALK_QUADS;
    workload_on = 1'b1;
    while ((quad_plan.size() != 0 || !lanes_empty()) && cycle < deadline) @(negedge clk);
    workload_on = 1'b0;
    last_id = next_id - 1;
    span = -1;
    if (last_id - first_id + 1 != LANES * WALK_QUADS || !lanes_empty()) begin
      fail($sformatf("tile columns %0d to %0d, tile row %0d: the walk was not taken within %0d cycles", column,
                     column + 1, row, 4 * WALK_QUADS));
    end else begin
      first_edge = sent_accept_cycle(first_id);
      last_edge = first_edge;
      for (int id = first_id; id <= last_id; id++) begin
        longint taken;
        taken = sent_accept_cycle(id);
        if (taken < first_edge) first_edge = taken;
        if (taken > last_edge) last_edge = taken;
      end
      span = last_edge - first_edge + 1;
      $display("overlap: tile columns %0d to %0d, tile row %0d, y[10:8] = %0d: %0d fragments in %0d cycles, edges %0d to %0d",
                 column, column + 1, row, row / 8, LANES * WALK_QUADS, span, first_edge, last_edge);
      if (span != WALK_QUADS)
        fail($sformatf("tile columns %0d to %0d, tile row %0d (y[10:8] = %0d): %0d fragments took %0d cycles from the first handshake to the last, expected %0d",
                       column, column + 1, row, row / 8, LANES * WALK_QUADS, span, WALK_QUADS));
    end

    drain();
    log_launches = 1'b0;
    matched = 0;
    foreach (launch_log[n]) begin
      int id;
      id = int'(launch_log[n][55:24]);
      if (id < first_id || id > last_id) continue;
      if (launch_log[n][23:0] != walk_pixel(first_quad + (id - first_id) / LANES, (id - first_id) % LANES))
        fail($sformatf("fragment %0d of the walk carried pixel %06h, not the pixel of its quad and lane", id,
                       launch_log[n][23:0]));
      else matched++;
    end
    if (matched != LANES * WALK_QUADS)
      fail($sformatf("%0d of the walk's %0d fragments matched their quad and lane", matched, LANES * WALK_QUADS));
    launch_log.delete();
  endtask

  task automatic run_tile_boundaries();
    int columns [2] = '{1, 3};
    int slow;
    int walks;
    int raster_quads;
    real intake;
    write_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET);
    round_trip = 32;
    auto_release = 1'b1;
    overdraw_first_quad = 32'h7FFF_FFFF;

    // both kinds of odd column, at the row phases whose repeated banks
    // include column 3 with the longest credit loop
    slow = 0;
    walks = 0;
    foreach (columns[n])
      for (int phase = 0; phase < 8; phase++) begin
        longint span;
        int boundary_quad;
        bit column_three;
        boundary_quad = (8 * phase * TILE_COLUMNS + columns[n] + 1) * TILE_QUADS;
        column_three = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
          if (key_bank(walk_pixel(boundary_quad, lane), seed) == CREDIT_BANK) column_three = 1'b1;
        if (!column_three) continue;
        tile_walk(columns[n], 8 * phase, span);
        walks++;
        if (span != WALK_QUADS) slow++;
      end
    $display("overlap: %0d of %0d two-tile walks took other than %0d cycles", slow, walks, WALK_QUADS);
    if (walks != 8) fail($sformatf("%0d tile boundaries put column 3 on the repeated banks, expected 8", walks));

    // the window from an odd tile column, measured by the workload's monitor
    raster_quads = WARMUP_CYCLES + WINDOW_CYCLES + 32;
    for (int quad = 0; quad < raster_quads; quad++) begin
      check_quad_banks(WINDOW_COLUMN * TILE_QUADS + quad);
      quad_plan.push_back(WINDOW_COLUMN * TILE_QUADS + quad);
    end
    window_start = -1;
    window_end = -1;
    window_accepts = 0;
    window_warps = 0;
    window_stalls = 0;
    workload_armed = 1'b1;
    workload_on = 1'b1;
    while (window_end < 0 || cycle < window_end) @(negedge clk);
    intake = real'(window_accepts) / real'(WINDOW_CYCLES);
    $display("overlap: window from tile column %0d, edges %0d to %0d, %0d fragments and %0d warps, intake %0.3f fragments per cycle",
             WINDOW_COLUMN, window_start, window_end - 1, window_accepts, window_warps, intake);
    if (window_stalls != 0)
      $display("overlap: a lane was held back in %0d window cycles, first at edge %0d", window_stalls,
               window_first_stall);
    if (intake < 4.0)
      fail($sformatf("window from tile column %0d: intake %0.3f fragments per cycle is below 4", WINDOW_COLUMN,
                     intake));
    while (quad_plan.size() != 0 || !lanes_empty()) @(negedge clk);
    workload_on = 1'b0;
    workload_armed = 1'b0;
    drain();
    write_reg(REG_FLUSH_TIMEOUT, 0);
  endtask

  // PARTIAL WARPS BEHIND A BLOCKED BANK
  // Every lane waits on one bank, so with FLUSH_EN clear no warp can fill,
  // and the partial warp holds the fragments whose releases the bank needs.
  // It must move once the bank cannot take its oldest lookup. After the
  // stream the last partial warps wait for lanes that never come, so the
  // flush timer launches them.
  localparam int RELEASE_DELAY = 4;
  localparam int BLOCKED_BANK = 6;
  localparam int RETRY_SET = 90;
  localparam int RETRY_OTHERS = 200;
  localparam int STREAM_PIXELS = 7;    // per lane, so that a round of wakes leaves a warp partial
  localparam int STREAM_REPEATS = 12;  // 28 pixels x 11 repeats overfill the 256 held entries
  localparam int STREAM_OTHERS = 1000;

  // A round of the 28 pixels is the move a few cycles after the bank stops
  // (8), the launch (1), the release delay (4), 28 releases at two per cycle
  // (14), their wakes at one per cycle from the bank (28) and release to
  // assembly buffer (11), 66 cycles taken as 80. Each stream is given a
  // round for each of its repeats, a cycle for each lookup into the bank
  // and a cycle for every other pixel.
  localparam int ROUND_BOUND = 80;
  localparam int RETRY_BOUND = 3 * ROUND_BOUND + 7 * LANES + RETRY_OTHERS;
  localparam int STREAM_BOUND = STREAM_REPEATS * (ROUND_BOUND + LANES * STREAM_PIXELS) + STREAM_OTHERS;

  task automatic wait_stream(input string what, input longint limit);
    longint start;
    longint progress;
    int taken;
    start = cycle;
    progress = cycle;
    taken = count_accepted;
    while (!lanes_empty() && cycle < start + limit) begin
      @(negedge clk);
      if (count_accepted != taken) progress = cycle;
      taken = count_accepted;
    end
    if (!lanes_empty()) begin
      int waiting;
      waiting = 0;
      foreach (lane_queue[i]) waiting += lane_queue[i].size();
      fail($sformatf("%s with FLUSH_EN clear: %0d fragments still at the lanes after %0d cycles, none taken since edge %0d, %0d warps launched, launch_valid %0d",
                     what, waiting, limit, progress, count_warps, launch_valid));
    end else begin
      $display("flush: %s taken in %0d cycles with FLUSH_EN clear, %0d warps launched so far", what, cycle - start,
               count_warps);
    end
  endtask

  task automatic flush_tail();
    longint start;
    start = cycle;
    write_reg(REG_FLUSH_TIMEOUT, 0);
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    drain();
    $display("flush: the rest launched within %0d cycles of FLUSH_EN", cycle - start);
    write_reg(REG_CTRL, CTRL_INTAKE);
  endtask

  function automatic void send_others(input int count);
    for (int n = 0; n < count; n++)
      void'(send_fragment(new_pixel(n % LANES, n % BANKS, (n / BANKS) % SETS), n % LANES, cycle + 1));
  endfunction

  // Four ways of a set, eight lookups in the retry queue and four more from
  // each lane behind them. The set's twelve pixels need three rounds.
  task automatic flush_retry_queue_full();
    write_reg(REG_CTRL, CTRL_INTAKE);
    round_trip = RELEASE_DELAY;
    auto_release = 1'b1;
    @(negedge clk);
    for (int n = 0; n < 3; n++)
      for (int lane = 0; lane < LANES; lane++)
        void'(send_fragment(new_pixel(lane, BLOCKED_BANK, RETRY_SET), lane, cycle + 1));
    for (int n = 0; n < 4; n++)
      for (int lane = 0; lane < LANES; lane++)
        void'(send_fragment(new_pixel(lane, BLOCKED_BANK, RETRY_SET + 1 + n), lane, cycle + 1));
    send_others(RETRY_OTHERS);
    wait_stream($sformatf("a full retry queue in bank 6 and %0d other pixels", RETRY_OTHERS), RETRY_BOUND);
    flush_tail();
  endtask

  // A repeat launches only after the release of the one before it, so the
  // pixels advance one round a round trip while their chains fill the held
  // buffer.
  task automatic flush_held_buffer_full();
    logic [23:0] pixels [LANES][STREAM_PIXELS];
    write_reg(REG_CTRL, CTRL_INTAKE);
    round_trip = RELEASE_DELAY;
    auto_release = 1'b1;
    foreach (pixels[lane, k]) pixels[lane][k] = new_pixel(lane, BLOCKED_BANK, 10 + STREAM_PIXELS * lane + k);
    @(negedge clk);
    for (int n = 0; n < STREAM_REPEATS; n++)
      for (int k = 0; k < STREAM_PIXELS; k++)
        for (int lane = 0; lane < LANES; lane++) void'(send_fragment(pixels[lane][k], lane, cycle + 1));
    send_others(STREAM_OTHERS);
    wait_stream($sformatf("%0d repeats of %0d pixels in bank 6 and %0d other pixels", STREAM_REPEATS,
                          LANES * STREAM_PIXELS, STREAM_OTHERS), STREAM_BOUND);
    flush_tail();
  endtask

  // TIME OF THE MOVE
  // A set of u_bank6 is full, or its held buffer is, and lookups come from
  // one lane on consecutive edges, the first written into the bank's input
  // queue at edge n. Cycle m ends at edge m, as in the bank timing table.
  // In the first case L1 to L8 enter T0 in cycles n + 1 to n + 8, each is
  // queued from the third cycle after, and L9 finds the queue full from
  // cycle n + 11. In the second case 256 hits take every held entry in
  // cycles n + 1 to n + 256, and the next lookup waits from n + 257. The
  // partial warp moves at the fourth edge after the first cycle of the
  // stop, edge n + stop + 3. Edge n is not seen at the ports, so a lone miss
  // from the same lane gives it: written at edge n, in T2 in cycle n + 3,
  // through the wake and gather registers into the assembly buffer at n + 5,
  // and moved at n + 6 with FLUSH_TIMEOUT 0.
  localparam int WAIT_SET = 70;
  localparam int WAIT_LANE = 2;
  localparam int MISS_MOVE = 6;
  localparam int OWNERS = 64;

  // Three lanes of other banks make the partial warp, and the lookups follow
  // with FLUSH_EN clear.
  task automatic stopped_bank_move(input string cause, input logic [23:0] keys [$], input int stop,
                                   input longint base);
    int partial [3];
    int lookups [$];
    longint expected;
    write_reg(REG_CTRL, CTRL_INTAKE);
    wait_cycles(8);
    @(negedge clk);
    foreach (partial[n]) partial[n] = send_fragment(new_pixel(n, n, WAIT_SET), n, cycle + 1);
    wait_cycles(60);
    foreach (partial[n])
      if (launch_cycle.exists(partial[n])) fail("a partial warp launched with FLUSH_EN clear and no bank stopped");

    @(negedge clk);
    foreach (keys[n]) lookups.push_back(send_fragment(keys[n], WAIT_LANE, cycle + 1));
    wait_launch(partial[0], keys.size() + 200);
    wait_cycles(20);
    for (int n = 1; n < lookups.size(); n++)
      if (sent_accept_cycle(lookups[n]) != sent_accept_cycle(lookups[0]) + n) begin
        fail($sformatf("%s: lookup %0d was not taken on the edge after lookup %0d", cause, n, n - 1));
        break;
      end
    foreach (partial[n])
      if (!launch_cycle.exists(partial[n]) || launch_cycle[partial[n]] != launch_cycle[partial[0]])
        fail($sformatf("%s: the partial warp was split", cause));
    foreach (lookups[n])
      if (launch_cycle.exists(lookups[n])) begin
        fail($sformatf("%s: lookup %0d launched before any release", cause, n));
        break;
      end

    expected = sent_accept_cycle(lookups[0]) + base - MISS_MOVE + stop + 3;
    if (launch_cycle.exists(partial[0])) begin
      $display("flush: %s, the partial warp is taken %0d cycles after the first lookup's handshake, expected %0d",
               cause, launch_cycle[partial[0]] - sent_accept_cycle(lookups[0]), expected - sent_accept_cycle(lookups[0]));
      if (launch_cycle[partial[0]] != expected)
        fail($sformatf("%s: the partial warp was taken at edge %0d, %0d after the first lookup's handshake, expected %0d (the bank stops in cycle n + %0d, and a lone miss written at n is taken %0d after its handshake and moves at n + %0d)",
                       cause, launch_cycle[partial[0]], launch_cycle[partial[0]] - sent_accept_cycle(lookups[0]),
                       expected - sent_accept_cycle(lookups[0]), stop, base, MISS_MOVE));
    end

    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    drain();
  endtask

  task automatic flush_wait_timing();
    int miss;
    int ways [4];
    int owners [OWNERS];
    logic [23:0] keys [$];
    longint base;
    write_reg(REG_FLUSH_TIMEOUT, 0);
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    auto_release = 1'b0;
    wait_cycles(8);

    // the lone miss
    @(negedge clk);
    miss = send_fragment(new_pixel(WAIT_LANE, BLOCKED_BANK, WAIT_SET + 1), WAIT_LANE, cycle + 1);
    wait_launch(miss);
    base = launch_cycle[miss] - sent_accept_cycle(miss);
    $display("flush: a lone miss from lane %0d to bank %0d is taken %0d cycles after its handshake", WAIT_LANE,
             BLOCKED_BANK, base);

    // full retry queue
    fill_set(BLOCKED_BANK, WAIT_SET, ways);
    for (int n = 0; n <= RETRY_DEPTH; n++) keys.push_back(new_pixel(WAIT_LANE, BLOCKED_BANK, WAIT_SET));
    stopped_bank_move("retry queue full", keys, RETRY_DEPTH + 3, base);

    // full held buffer
    auto_release = 1'b0;
    foreach (owners[n]) owners[n] = send_fragment(new_pixel(WAIT_LANE, BLOCKED_BANK, n), WAIT_LANE);
    foreach (owners[n]) wait_launch(owners[n]);
    keys.delete();
    for (int n = 0; n <= HELD_DEPTH; n++) keys.push_back(owned_pixel(owners[n % OWNERS]));
    stopped_bank_move("held buffer full", keys, HELD_DEPTH + 1, base);
    write_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET);
  endtask

  // AXI SAMPLING
  // Handshakes are counted at every core edge in the block that finds the
  // edges first sampling rvalid and bvalid high, so that every edge number
  // below comes from one count. An AXI edge that raises rvalid or bvalid
  // follows core edge k, the edge before the first one that samples it high.
  longint core_edge = 0;
  longint fragments_taken = 0;
  longint releases_taken = 0;
  longint last_release_taken = -1;
  longint fragments_by_edge [longint];
  longint releases_by_edge [longint];
  bit edge_history_on = 1'b0;
  logic rvalid_before = 1'b0;
  logic bvalid_before = 1'b0;
  longint rvalid_rise = -1;
  longint bvalid_rise = -1;

  always @(posedge clk) begin
    core_edge++;
    if (!rst_n) begin
      fragments_taken = 0;
      releases_taken = 0;
    end else begin
      for (int i = 0; i < LANES; i++)
        if (frag_valid[i] && frag_ready[i]) fragments_taken++;
      for (int p = 0; p < PORTS; p++)
        if (rel_valid[p] && rel_ready[p]) begin
          releases_taken++;
          last_release_taken = core_edge;
        end
    end
    if (edge_history_on) begin
      fragments_by_edge[core_edge] = fragments_taken;
      releases_by_edge[core_edge] = releases_taken;
    end
    if (s_axi_rvalid === 1'b1 && rvalid_before !== 1'b1) rvalid_rise = core_edge - 1;
    if (s_axi_bvalid === 1'b1 && bvalid_before !== 1'b1) bvalid_rise = core_edge - 1;
    rvalid_before = s_axi_rvalid;
    bvalid_before = s_axi_bvalid;
  end

  function automatic longint taken_by(input bit releases, input longint at);
    if (releases && releases_by_edge.exists(at)) return releases_by_edge[at];
    if (!releases && fragments_by_edge.exists(at)) return fragments_by_edge[at];
    fail($sformatf("no handshake count kept for core edge %0d", at));
    return -1;
  endfunction

  // A counter takes an event two edges after its handshake, and the read
  // takes the counter as it was before edge k, so it returns the handshakes
  // up to edge k - 3.
  task automatic sample_counter(input bit releases, input bit report, output bit moving, output bit wrong);
    logic [31:0] value;
    logic [1:0] resp;
    longint rise_before;
    longint k;
    longint expected;
    string name;
    name = releases ? "CNT_RELEASES" : "CNT_FRAGMENTS";
    rise_before = rvalid_rise;
    axi_read(releases ? REG_CNT_RELEASES : REG_CNT_FRAGMENTS, value, resp);
    k = rvalid_rise;
    moving = 1'b0;
    wrong = 1'b1;
    if (k == rise_before) begin
      fail($sformatf("%s read: no rise of rvalid seen", name));
      return;
    end
    expected = taken_by(releases, k - 3);
    moving = taken_by(releases, k - 2) != expected;
    wrong = resp !== RESP_OKAY || value !== 32'(expected);
    if (verbose)
      $display("seed: %s read, rvalid raised after core edge %0d, %0d read, %0d expected", name, k, value, expected);
    if (wrong && report)
      fail($sformatf("%s read with rvalid raised after core edge k = %0d returned %0d, expected %0d (handshakes up to k - 3), up to k - 2 there were %0d and up to k - 1 %0d",
                     name, k, value, expected, taken_by(releases, k - 2), taken_by(releases, k - 1)));
  endtask

  // Counter reads back to back, one to three AXI cycles apart, until the
  // stream has ended. The first three wrong reads are reported one by one.
  task automatic sample_stream(input bit releases, output int reads, output int moving_reads);
    int wrong_reads;
    string name;
    name = releases ? "CNT_RELEASES" : "CNT_FRAGMENTS";
    reads = 0;
    moving_reads = 0;
    wrong_reads = 0;
    while (releases ? (release_queue.size() != 0 || port_busy != 0) : (quad_plan.size() != 0 || !lanes_empty())) begin
      bit moving;
      bit wrong;
      sample_counter(releases, wrong_reads < 3, moving, wrong);
      reads++;
      if (moving) moving_reads++;
      if (wrong) wrong_reads++;
      repeat (reads % 3) axi_edge();
    end
    if (wrong_reads > 3) fail($sformatf("%0d of %0d %s reads were wrong", wrong_reads, reads, name));
  endtask

  localparam int SAMPLED_RELEASES = 128;
  localparam int SAMPLED_QUADS = 128;

  task automatic counters_in_motion();
    int reads;
    int moving_reads;
    int total_moving [2];
    edge_history_on = 1'b1;
    total_moving = '{0, 0};

    // CNT_RELEASES, releases at two per cycle from both AXI phases
    for (int phase = 0; phase < 2; phase++) begin
      int ids [SAMPLED_RELEASES];
      auto_release = 1'b0;
      foreach (ids[n]) ids[n] = send_fragment(new_pixel(n % LANES, n % BANKS, (n / BANKS + 32 * phase) % SETS));
      foreach (ids[n]) wait_launch(ids[n]);
      @(posedge axi_clk_out);
      wait_cycles(1 + phase);
      release_all_held();
      sample_stream(1'b1, reads, moving_reads);
      $display("seed: CNT_RELEASES, stream phase %0d, %0d reads, %0d while the count moved", phase, reads,
               moving_reads);
      total_moving[1] += moving_reads;
      auto_release = 1'b1;
      drain();
    end

    // CNT_FRAGMENTS, fragments at four per cycle
    round_trip = 32;
    for (int phase = 0; phase < 2; phase++) begin
      @(posedge axi_clk_out);
      wait_cycles(1 + phase);
      for (int quad = 0; quad < SAMPLED_QUADS; quad++)
        quad_plan.push_back((8 * phase * TILE_COLUMNS + 8) * TILE_QUADS + quad);
      workload_on = 1'b1;
      sample_stream(1'b0, reads, moving_reads);
      workload_on = 1'b0;
      $display("seed: CNT_FRAGMENTS, stream phase %0d, %0d reads, %0d while the count moved", phase, reads,
               moving_reads);
      total_moving[0] += moving_reads;
      drain();
    end
    if (fragments_taken != count_accepted || releases_taken != count_releases)
      fail($sformatf("%0d fragment and %0d release handshakes counted at the edges, the scoreboard has %0d and %0d",
                     fragments_taken, releases_taken, count_accepted, count_releases));
    edge_history_on = 1'b0;
    fragments_by_edge.delete();
    releases_by_edge.delete();
    if (total_moving[0] < 8 || total_moving[1] < 8)
      fail($sformatf("only %0d CNT_FRAGMENTS and %0d CNT_RELEASES reads fell while the count moved",
                     total_moving[0], total_moving[1]));
  endtask

  // QUIESCENT ACROSS THE CROSSING
  // The QUIESCENT register is 1 from edge r + 24 after a last release
  // handshake at edge r, and from edge c + 17 after the write that clears
  // INTAKE_EN when that write comes last. An access whose valid rises after
  // core edge k sees the register as it was before edge k.
  localparam int QUIET_AFTER_RELEASE = 24;
  localparam int QUIET_AFTER_CLEAR = 17;

  int quiet_set = 64;
  int seed_writes = 0;

  // One busy pixel under the present seed, with INTAKE_EN clear
  task automatic quiet_busy_pixel(output int id);
    logic [23:0] key;
    logic [31:0] status;
    int bank;
    quiet_set++;
    bank = quiet_set % BANKS;
    key = new_pixel(bank % LANES, bank, quiet_set);
    auto_release = 1'b0;
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    id = send_fragment(key);
    wait_launch(id);
    read_reg(REG_STATUS, status);
    if (status[15:8] != ~(8'h1 << bank))
      fail($sformatf("seed %03h: STATUS bank idle %02h, expected only bank %0d busy", seed, status[15:8], bank));
    write_reg(REG_CTRL, CTRL_FLUSH);
  endtask

  // A STATUS read or a SEED write whose valid is aimed at core edge
  // event + gap. The event is the last release handshake, or edge c of the
  // write that clears INTAKE_EN. An access started just after an AXI edge
  // that follows core edge a raises its valid after core edge a + 4, plus
  // two for each AXI edge waited.
  task automatic quiet_sample(input bit after_clear, input bit write, input int gap, output int seen_gap,
                              output string outcome);
    int id;
    int waits;
    int rise;
    longint shift;
    longint anchor;
    longint event_edge;
    longint k;
    logic [31:0] value;
    logic [1:0] resp;
    logic [9:0] new_seed;
    bit quiet;
    string event_name;
    string access;
    string what;

    if (after_clear) begin
      write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
      write_reg(REG_CTRL, CTRL_FLUSH);
      event_edge = bvalid_rise + 1;
      @(posedge axi_clk_out);
      anchor = core_edge;
      waits = int'(event_edge + gap - anchor - 4) / 2;
    end else begin
      quiet_busy_pixel(id);
      wait_cycles(8);
      @(negedge clk);
      shift = cycle - core_edge;
      @(posedge axi_clk_out);
      anchor = core_edge;
      waits = gap / 2;
      release_at(id, anchor + 2 * waits + 4 - gap + shift);
    end
    repeat (waits) @(posedge axi_clk_out);

    new_seed = seed ^ {7'(37 * seed_writes), 3'(seed_writes % 7 + 1)};
    if (write) axi_write(REG_SEED, {22'b0, new_seed}, resp);
    else axi_read(REG_STATUS, value, resp);
    wait_cycles(4);
    if (!after_clear) event_edge = last_release_taken;
    k = write ? bvalid_rise : rvalid_rise;
    seen_gap = int'(k - event_edge);
    rise = after_clear ? QUIET_AFTER_CLEAR : QUIET_AFTER_RELEASE;
    quiet = k - 1 >= event_edge + rise;
    event_name = after_clear ? "c" : "r";
    access = write ? "SEED write with bvalid" : "STATUS read with rvalid";
    what = $sformatf("%s raised after core edge k = %s + %0d", access, event_name, seen_gap);
    if (!write) outcome = $sformatf("%0d", value[0]);
    else if (resp === RESP_OKAY) outcome = "OKAY";
    else if (resp === RESP_SLVERR) outcome = "SLVERR";
    else outcome = $sformatf("resp %0d", resp);

    if (write) begin
      seed_writes++;
      read_reg(REG_SEED, value);
      if (resp !== (quiet ? RESP_OKAY : RESP_SLVERR))
        fail($sformatf("%s answered %0d, expected %0d, since QUIESCENT is 1 from edge %s + %0d and is taken as it was before edge k",
                       what, resp, quiet ? RESP_OKAY : RESP_SLVERR, event_name, rise));
      if (value[9:0] != (quiet ? new_seed : seed))
        fail($sformatf("%s: SEED reads %03h, expected %03h", what, value[9:0], quiet ? new_seed : seed));
      seed = value[9:0];
    end else begin
      if (resp !== RESP_OKAY) fail($sformatf("%s answered %0d", what, resp));
      if (value[0] !== quiet)
        fail($sformatf("%s returned QUIESCENT %0d, expected %0d, since the register is 1 from edge %s + %0d and is read as it was before edge k",
                       what, value[0], quiet, event_name, rise));
      if (value[15:8] !== 8'hFF) fail($sformatf("%s returned bank idle %02h", what, value[15:8]));
    end
  endtask

  // Every core edge from two before to two after the boundary, read and
  // written. After c only every second edge can raise a valid, because c
  // itself comes from a bvalid.
  task automatic quiet_sweep(input bit after_clear);
    int first;
    int last;
    int step;
    bit seen [2][int];
    string event_name;
    string outcomes [2];
    first = after_clear ? QUIET_AFTER_CLEAR - 2 : QUIET_AFTER_RELEASE - 1;
    last = after_clear ? QUIET_AFTER_CLEAR + 4 : QUIET_AFTER_RELEASE + 3;
    step = after_clear ? 2 : 1;
    event_name = after_clear ? "c" : "r";
    for (int gap = first; gap <= last; gap += step)
      for (int write = 0; write < 2; write++) begin
        int seen_gap;
        string outcome;
        quiet_sample(after_clear, write, gap, seen_gap, outcome);
        seen[write][seen_gap] = 1'b1;
        outcomes[write] = {outcomes[write], $sformatf(" %s+%0d:%s", event_name, seen_gap, outcome)};
      end
    for (int gap = first; gap <= last; gap += step) begin
      if (!seen[0][gap]) fail($sformatf("no STATUS read raised rvalid after core edge %s + %0d", event_name, gap));
      if (!seen[1][gap]) fail($sformatf("no SEED write raised bvalid after core edge %s + %0d", event_name, gap));
    end
    $display("seed: QUIESCENT read by STATUS after core edge k =%s", outcomes[0]);
    $display("seed: SEED writes answered after core edge k =%s", outcomes[1]);
  endtask

  // QUIESCENT'S FALL
  // A release handshake at edge h clears QUIESCENT from edge h + 2. While the
  // unit is quiescent no pixel is busy, so the release is a stray one, which
  // is dropped and captured. ERROR is cleared after each access.
  localparam int QUIET_FALL = 2;

  task automatic quiet_fall_sample(input bit write, input int gap, output int seen_gap, output string outcome);
    int waits;
    longint shift;
    longint anchor;
    longint k;
    logic [31:0] value;
    logic [1:0] resp;
    logic [9:0] new_seed;
    bit quiet;
    string access;
    string what;

    wait_quiescent();
    @(negedge clk);
    shift = cycle - core_edge;
    @(posedge axi_clk_out);
    anchor = core_edge;
    waits = gap / 2;
    stray_release(new_pixel(gap % LANES, (gap + 3) % BANKS, 50 + gap), 16'(16'hF000 + 16'(16 * write + gap)),
                  anchor + 2 * waits + 4 - gap + shift);
    repeat (waits) @(posedge axi_clk_out);

    new_seed = seed ^ {7'(37 * seed_writes), 3'(seed_writes % 7 + 1)};
    if (write) axi_write(REG_SEED, {22'b0, new_seed}, resp);
    else axi_read(REG_STATUS, value, resp);
    wait_cycles(4);
    k = write ? bvalid_rise : rvalid_rise;
    seen_gap = int'(k - last_release_taken);
    quiet = k - 1 < last_release_taken + QUIET_FALL;
    access = write ? "SEED write with bvalid" : "STATUS read with rvalid";
    what = $sformatf("%s raised after core edge k = h + %0d, a stray release at h", access, seen_gap);
    if (!write) outcome = $sformatf("%0d", value[0]);
    else if (resp === RESP_OKAY) outcome = "OKAY";
    else if (resp === RESP_SLVERR) outcome = "SLVERR";
    else outcome = $sformatf("resp %0d", resp);

    if (write) begin
      seed_writes++;
      read_reg(REG_SEED, value);
      if (resp !== (quiet ? RESP_OKAY : RESP_SLVERR))
        fail($sformatf("%s answered %0d, expected %0d, since QUIESCENT is 0 from edge h + %0d and is taken as it was before edge k",
                       what, resp, quiet ? RESP_OKAY : RESP_SLVERR, QUIET_FALL));
      if (value[9:0] != (quiet ? new_seed : seed))
        fail($sformatf("%s: SEED reads %03h, expected %03h", what, value[9:0], quiet ? new_seed : seed));
      seed = value[9:0];
    end else begin
      if (resp !== RESP_OKAY) fail($sformatf("%s answered %0d", what, resp));
      if (value[0] !== quiet)
        fail($sformatf("%s returned QUIESCENT %0d, expected %0d, since the register is 0 from edge h + %0d and is read as it was before edge k",
                       what, value[0], quiet, QUIET_FALL));
    end
    wait_cycles(20);
    write_reg(REG_STATUS, 32'h2);
  endtask

  // Every core edge from h to two after the last one that still reads 1
  task automatic quiet_fall_sweep();
    bit seen [2][int];
    string outcomes [2];
    write_reg(REG_CTRL, CTRL_FLUSH);
    for (int gap = 0; gap <= QUIET_FALL + 2; gap++)
      for (int write = 0; write < 2; write++) begin
        int seen_gap;
        string outcome;
        quiet_fall_sample(write, gap, seen_gap, outcome);
        seen[write][seen_gap] = 1'b1;
        outcomes[write] = {outcomes[write], $sformatf(" h+%0d:%s", seen_gap, outcome)};
      end
    for (int gap = 0; gap <= QUIET_FALL + 2; gap++) begin
      if (!seen[0][gap]) fail($sformatf("no STATUS read raised rvalid after core edge h + %0d", gap));
      if (!seen[1][gap]) fail($sformatf("no SEED write raised bvalid after core edge h + %0d", gap));
    end
    $display("seed: QUIESCENT read by STATUS after core edge k =%s", outcomes[0]);
    $display("seed: SEED writes answered after core edge k =%s", outcomes[1]);
  endtask

  // SEED WRITES BACK TO BACK
  // The second write's address and data wait on the bus while the first
  // completes, which is as close as the slave takes two writes: the first is
  // performed after core edge k, its B handshake comes at the next AXI edge,
  // and the second is taken at the one after and performed after k + 6.
  task automatic seed_write_pair(input logic [9:0] first, input logic [9:0] second, input logic [3:0] strobe,
                                 output logic [1:0] resp [2], output longint performed [2]);
    int done;
    longint start;
    axi_edge();
    axi_write_busy = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_SEED;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = {22'b0, first};
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    resp = '{RESP_NONE, RESP_NONE};
    performed = '{-1, -1};
    done = 0;
    start = axi_edges;
    while (done < 2 && axi_edges < start + 24) begin
      axi_edge();
      if (done == 0 && aw_done && w_done) begin
        s_axi_wdata = {22'b0, second};
        s_axi_wstrb = strobe;
      end
      if (b_done) begin
        resp[done] = b_resp;
        performed[done] = bvalid_rise;
        done++;
        aw_done = 1'b0;
        w_done = 1'b0;
        b_done = 1'b0;
      end
      if (done == 1 && aw_done) s_axi_awvalid = 1'b0;
      if (done == 1 && w_done) s_axi_wvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_write_busy = 1'b0;
    if (done < 2) fail($sformatf("SEED writes back to back: %0d of 2 answered", done));
  endtask

  // A partial SEED write keeps the bytes of the full write just before it.
  // Only the bank bits of the seed show at the ports, so the hash is checked
  // when the kept byte is the low one.
  task automatic seed_partial_writes();
    logic [3:0] strobes [2] = '{4'b0001, 4'b0010};
    for (int n = 0; n < 2; n++) begin
      logic [9:0] first;
      logic [9:0] second;
      logic [9:0] expected;
      logic [1:0] resp [2];
      longint performed [2];
      logic [31:0] value;
      first = seed ^ (n == 0 ? 10'h2A5 : 10'h15D);
      second = first ^ 10'h3FF;
      expected = strobes[n][0] ? {first[9:8], second[7:0]} : {second[9:8], first[7:0]};
      write_reg(REG_CTRL, CTRL_FLUSH);
      wait_quiescent();
      seed_write_pair(first, second, strobes[n], resp, performed);
      read_reg(REG_SEED, value);
      $display("seed: SEED %03h in full after core edge %0d, %03h with strobes %04b after %0d, reads %03h",
               first, performed[0], second, strobes[n], performed[1], value[9:0]);
      if (resp[0] !== RESP_OKAY || resp[1] !== RESP_OKAY)
        fail($sformatf("SEED writes back to back on a quiescent unit answered %0d and %0d", resp[0], resp[1]));
      if (value[9:0] !== expected)
        fail($sformatf("SEED %03h with strobes %04b, performed %0d core edges after a full write of %03h, reads %03h, expected %03h",
                       second, strobes[n], performed[1] - performed[0], first, value[9:0], expected));
      seed = expected;
      if (strobes[n][0]) continue;

      // the kept low byte in the hash
      begin
        int id;
        logic [31:0] status;
        write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
        auto_release = 1'b0;
        id = send_fragment(new_pixel(1, 5, 77));
        wait_launch(id);
        read_reg(REG_STATUS, status);
        if (status[15:8] != ~8'h20)
          fail($sformatf("seed %03h after a partial write: STATUS bank idle %02h, expected only bank 5 busy", seed,
                         status[15:8]));
        drain();
      end
    end
  endtask

  task automatic run_axi_sampling();
    logic [31:0] status;
    int id;
    write_reg(REG_FLUSH_TIMEOUT, 0);
    overdraw_first_quad = 32'h7FFF_FFFF;
    counters_in_motion();
    quiet_sweep(1'b0);
    wait_cycles(40);
    quiet_sweep(1'b1);

    // the last seed in the hash
    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
    auto_release = 1'b0;
    id = send_fragment(new_pixel(3, 6, 90));
    wait_launch(id);
    read_reg(REG_STATUS, status);
    if (status[15:8] != ~8'h40)
      fail($sformatf("seed %03h: STATUS bank idle %02h, expected only bank 6 busy", seed, status[15:8]));
    drain();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("verilator+seed+%d", start_seed)) start_seed = 0;
    $display("bench: test %s, clk period %0.3f ns, simulator seed %0d", test_name, period_ns, start_seed);
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "overlap":      run_overlap();
      "full_tables":  run_full_tables();
      "launch_stall": run_launch_stall();
      "flush":        run_flush();
      "errors":       run_errors();
      "seed":         run_seed();
      "reset_core":   run_reset_core();
      "reset_axi":    run_reset_axi();
      "reset_both":   run_reset_both();
      "shift":        run_shift();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
