// AXI4-Lite control registers, counters, first-error capture and quiescence.
module olu_csr
  import olu_pkg::*;
(
  input  logic                                  clk,             // core clock (group 0)
  input  logic                                  rst_n,           // core reset
  input  logic                                  axi_clk,
  input  logic                                  axi_ports_enable, // low through a core reset
  input  logic                                  axi_edge_next,   // the next clk edge raises axi_clk
  input  logic                                  scan_en,

  // AXI4-LITE SLAVE
  input  logic                                  s_axi_aresetn,
  input  logic                                  s_axi_awvalid,
  output logic                                  s_axi_awready,
  input  logic [7:0]                            s_axi_awaddr,
  input  logic                                  s_axi_wvalid,
  output logic                                  s_axi_wready,
  input  logic [31:0]                           s_axi_wdata,
  input  logic [3:0]                            s_axi_wstrb,
  output logic                                  s_axi_bvalid,
  input  logic                                  s_axi_bready,
  output logic [1:0]                            s_axi_bresp,
  input  logic                                  s_axi_arvalid,
  output logic                                  s_axi_arready,
  input  logic [7:0]                            s_axi_araddr,
  output logic                                  s_axi_rvalid,
  input  logic                                  s_axi_rready,
  output logic [31:0]                           s_axi_rdata,
  output logic [1:0]                            s_axi_rresp,

  // CONFIGURATION, CORE CLOCK
  output logic [SEED_W-1:0]                     seed,
  output logic                                  intake_enable,
  output logic                                  flush_enable,
  output logic                                  flush_timeout_zero,
  output logic [15:0]                           flush_timeout_less_one,

  // EVENTS
  input  logic [NUM_LANES-1:0]                  fragment_event,
  input  logic [NUM_LANES-1:0]                  lane_error_event,
  input  logic [NUM_LANES-1:0][KEY_W-1:0]       lane_key,
  input  logic [NUM_RELEASE-1:0]                release_event,
  input  logic                                  warp_event,
  input  logic [WARP_COUNT_W-1:0]               warp_lanes,
  input  logic [NUM_BANKS-1:0]                  stat_chain,
  input  logic [NUM_BANKS-1:0]                  stat_retry,
  input  logic [NUM_BANKS-1:0]                  stat_drop,
  input  logic [NUM_BANKS-1:0][REL_W-1:0]       stat_drop_data,
  input  logic [NUM_BANKS-1:0]                  stat_idle,

  // UNIT STATE
  input  logic                                  intake_empty,
  input  logic                                  xbar_empty,
  input  logic                                  router_empty,
  input  logic                                  gather_empty,
  input  logic                                  repacker_empty
);

  // REGISTER MAP
  localparam logic [5:0] ADDR_CTRL          = 6'h00;
  localparam logic [5:0] ADDR_SEED          = 6'h01;
  localparam logic [5:0] ADDR_FLUSH_TIMEOUT = 6'h02;
  localparam logic [5:0] ADDR_STATUS        = 6'h03;
  localparam logic [5:0] ADDR_ERROR_INFO    = 6'h04;
  localparam logic [5:0] ADDR_ERROR_KEY     = 6'h05;
  localparam logic [5:0] ADDR_COUNTER_FIRST = 6'h08;
  localparam logic [5:0] ADDR_COUNTER_LAST  = 6'h0F;
  localparam logic [5:0] ADDR_ID            = 6'h10;

  localparam logic [31:0] ID_VALUE              = 32'h4F4C_0003;
  localparam logic [15:0] FLUSH_TIMEOUT_RESET   = 16'd32;
  localparam int          QUIET_CYCLES          = 16;
  localparam int          NUM_COUNTERS          = 8;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [1:0] ERROR_WRONG_LANE = 2'd1;
  localparam logic [1:0] ERROR_DROPPED    = 2'd2;

  // Counter order follows the register map from 0x20
  localparam int CNT_FRAGMENTS   = 0;
  localparam int CNT_RELEASES    = 1;
  localparam int CNT_WARPS       = 2;
  localparam int CNT_LANES       = 3;
  localparam int CNT_CHAINED     = 4;
  localparam int CNT_RETRIES     = 5;
  localparam int CNT_DROPPED     = 6;
  localparam int CNT_LANE_ERRORS = 7;

  // AXI side
  logic                      axi_live;
  logic                      write_address_full;
  logic                      write_data_full;
  logic                      read_address_full;
  logic                      write_response_valid;
  logic                      read_data_valid;
  logic [5:0]                write_word;
  logic [5:0]                read_word;
  logic [15:0]               write_data;
  logic [1:0]                write_strobe;
  logic                      unused_address_bits;
  logic                      write_go;
  logic                      read_go;
  logic                      ctrl_intake_enable;
  logic                      ctrl_flush_enable;
  logic [15:0]               ctrl_flush_timeout;
  logic                      seed_command;
  logic                      clear_command;
  logic                      error_clear_command;
  logic [SEED_W-1:0]         seed_value;
  logic [31:0]               read_value;
  logic                      read_mapped;

  // Core side
  logic                      axi_running;
  logic [15:0]               flush_timeout;
  logic                      seed_seen;
  logic                      clear_seen;
  logic                      error_clear_seen;
  logic                      seed_apply;
  logic                      counter_clear;
  logic                      error_clear;
  logic [NUM_COUNTERS-1:0][31:0] counter;
  logic [NUM_COUNTERS-1:0][5:0]  increment;
  logic [3:0]                chain_count;
  logic [3:0]                retry_count;
  logic [3:0]                drop_count;
  logic                      drop_found;
  logic [REL_W-1:0]          drop_found_release;
  logic [NUM_BANKS-1:0]      bank_idle;
  logic                      all_empty;
  logic [4:0]                quiet_count;
  logic                      quiescent;
  logic                      error_flag;
  logic [1:0]                error_kind;
  logic [1:0]                error_where;
  logic [SRC_W-1:0]          error_source;
  logic [KEY_W-1:0]          error_key;

  // Core values as they stand after the coming edge
  logic [SEED_W-1:0]         seed_next;
  logic [NUM_BANKS-1:0]      bank_idle_next;
  logic [NUM_COUNTERS-1:0][31:0] counter_next;
  logic                      error_flag_next;
  logic [1:0]                error_kind_next;
  logic [1:0]                error_where_next;
  logic [SRC_W-1:0]          error_source_next;
  logic [KEY_W-1:0]          error_key_next;
  logic [4:0]                quiet_count_next;
  logic                      quiescent_next;
  logic [31:0]               read_core_next;

  // Core values held for the AXI side
  logic [31:0]               read_sample;
  logic                      quiescent_sample;
  logic [SEED_W-1:0]         seed_sample;

  // AXI CLOCK DOMAIN: HANDSHAKES
  // One write and one read at a time. A complete write is performed before a
  // read that is waiting with it, so the read returns the new value.
  // The AXI clock stops during a core reset and leaves these registers as they
  // were, unknown at power-up, so every handshake output is also gated by
  // axi_ports_enable, which is low from the first cycles of a core reset.
  assign s_axi_awready = axi_ports_enable && axi_live && !write_address_full;
  assign s_axi_wready  = axi_ports_enable && axi_live && !write_data_full;
  assign s_axi_arready = axi_ports_enable && axi_live && !read_address_full;
  assign s_axi_bvalid  = axi_ports_enable && write_response_valid;
  assign s_axi_rvalid  = axi_ports_enable && read_data_valid;

  assign write_go = write_address_full && write_data_full && !write_response_valid;
  assign read_go  = read_address_full && !read_data_valid && !(write_address_full && write_data_full && !write_response_valid);

  always_ff @(posedge axi_clk) begin
    axi_live <= s_axi_aresetn;
  end

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      write_address_full   <= 1'b0;
      write_data_full      <= 1'b0;
      read_address_full    <= 1'b0;
      write_response_valid <= 1'b0;
      read_data_valid      <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_full <= 1'b1;
      end else if (write_response_valid && s_axi_bready) begin
        write_address_full <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_full <= 1'b1;
      end else if (write_response_valid && s_axi_bready) begin
        write_data_full <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_address_full <= 1'b1;
      end else if (read_data_valid && s_axi_rready) begin
        read_address_full <= 1'b0;
      end
      if (write_go) begin
        write_response_valid <= 1'b1;
      end else if (s_axi_bready) begin
        write_response_valid <= 1'b0;
      end
      if (read_go) begin
        read_data_valid <= 1'b1;
      end else if (s_axi_rready) begin
        read_data_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_word <= s_axi_awaddr[7:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data   <= s_axi_wdata[15:0];
      write_strobe <= s_axi_wstrb[1:0];
    end
    if (s_axi_arvalid && s_axi_arready) begin
      read_word <= s_axi_araddr[7:2];
    end
  end

  // Registers are word aligned; the byte offset and the upper strobes select nothing
  assign unused_address_bits = &{1'b0, s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:16], s_axi_wstrb[3:2]};

  // REGISTER WRITES
  // Core-side registers are written through one-cycle commands that the
  // core clock takes exactly once.
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      ctrl_intake_enable  <= 1'b0;
      ctrl_flush_enable   <= 1'b0;
      ctrl_flush_timeout  <= FLUSH_TIMEOUT_RESET;
      seed_command        <= 1'b0;
      clear_command       <= 1'b0;
      error_clear_command <= 1'b0;
      s_axi_bresp         <= RESP_OKAY;
    end else begin
      seed_command        <= 1'b0;
      clear_command       <= 1'b0;
      error_clear_command <= 1'b0;
      if (write_go) begin
        s_axi_bresp <= RESP_OKAY;
        case (write_word)
          ADDR_CTRL: begin
            if (write_strobe[0]) begin
              ctrl_intake_enable <= write_data[0];
              ctrl_flush_enable  <= write_data[1];
            end
            clear_command <= write_strobe[1] && write_data[8];
          end
          ADDR_SEED: begin
            if (quiescent_sample) begin
              seed_command <= 1'b1;
            end else begin
              s_axi_bresp <= RESP_SLVERR;
            end
          end
          ADDR_FLUSH_TIMEOUT: begin
            if (write_strobe[0]) begin
              ctrl_flush_timeout[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              ctrl_flush_timeout[15:8] <= write_data[15:8];
            end
          end
          ADDR_STATUS: begin
            error_clear_command <= write_strobe[0] && write_data[1];
          end
          // read-only registers refuse writes
          ADDR_ERROR_INFO, ADDR_ERROR_KEY, ADDR_ID: begin
            s_axi_bresp <= RESP_SLVERR;
          end
          default: begin
            if (write_word < ADDR_COUNTER_FIRST || write_word > ADDR_COUNTER_LAST) begin
              s_axi_bresp <= RESP_DECERR;
            end else begin
              s_axi_bresp <= RESP_SLVERR;
            end
          end
        endcase
      end
    end
  end

  // The seed merges the enabled bytes with the present core value, which
  // cannot change until this command lands.
  always_ff @(posedge axi_clk) begin
    if (write_go) begin
      seed_value[7:0] <= write_strobe[0] ? write_data[7:0] : seed_sample[7:0];
      seed_value[SEED_W-1:8] <= write_strobe[1] ? write_data[SEED_W-1:8] : seed_sample[SEED_W-1:8];
    end
  end

  // REGISTER READS
  // Core values come from read_sample, which holds them as they stood before
  // the core edge that raises the AXI clock. The AXI-side fields are read
  // directly.
  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    case (read_word)
      ADDR_CTRL:          read_value = {30'b0, ctrl_flush_enable, ctrl_intake_enable};
      ADDR_FLUSH_TIMEOUT: read_value = {16'b0, ctrl_flush_timeout};
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_SEED, ADDR_STATUS, ADDR_ERROR_INFO, ADDR_ERROR_KEY: begin
        read_value = read_sample;
      end
      default: begin
        if (read_word >= ADDR_COUNTER_FIRST && read_word <= ADDR_COUNTER_LAST) begin
          read_value = read_sample;
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_go) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_DECERR;
    end
  end

  // CORE CLOCK DOMAIN: CONFIGURATION COPIES
  // AXI-side registers are taken from the second cycle after a core reset
  // on, after the AXI clock has had an edge; until then they may still hold
  // values from before an AXI reset. The crossing is a plain copy. The flush
  // timer wants the limit less one and a zero flag, formed a cycle later
  // here, away from the east cap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_running            <= 1'b0;
      intake_enable          <= 1'b0;
      flush_enable           <= 1'b0;
      flush_timeout          <= FLUSH_TIMEOUT_RESET;
      flush_timeout_zero     <= 1'b0;
      flush_timeout_less_one <= FLUSH_TIMEOUT_RESET - 1'b1;
    end else begin
      axi_running            <= 1'b1;
      flush_timeout_zero     <= flush_timeout == '0;
      flush_timeout_less_one <= flush_timeout - 1'b1;
      if (axi_running) begin
        intake_enable <= ctrl_intake_enable;
        flush_enable  <= ctrl_flush_enable;
        flush_timeout <= ctrl_flush_timeout;
      end
    end
  end

  // COMMANDS
  // A command lasts one AXI cycle, two core cycles; it acts on its first.
  // The seen flags come out of reset set, so a command that was frozen by a
  // core reset is dropped rather than replayed.
  assign seed_apply    = seed_command && !seed_seen;
  assign counter_clear = clear_command && !clear_seen;
  assign error_clear   = error_clear_command && !error_clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_seen        <= 1'b1;
      clear_seen       <= 1'b1;
      error_clear_seen <= 1'b1;
      seed             <= '0;
    end else begin
      seed_seen        <= seed_command;
      clear_seen       <= clear_command;
      error_clear_seen <= error_clear_command;
      seed             <= seed_next;
    end
  end

  assign seed_next = !rst_n ? '0 : (seed_apply ? seed_value : seed);

  // BANK STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_count <= '0;
      retry_count <= '0;
      drop_count  <= '0;
      drop_found  <= 1'b0;
      bank_idle   <= '0;
    end else begin
      chain_count <= 4'($countones(stat_chain));
      retry_count <= 4'($countones(stat_retry));
      drop_count  <= 4'($countones(stat_drop));
      drop_found  <= |stat_drop;
      bank_idle   <= bank_idle_next;
    end
  end

  assign bank_idle_next = rst_n ? stat_idle : '0;

  // First dropped release among the banks, lowest bank first
  always_ff @(posedge clk) begin
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (stat_drop[b]) begin
        drop_found_release <= stat_drop_data[b];
      end
    end
  end

  // COUNTERS
  // Increments are registered first so that each 32-bit add has the cycle.
  // A clear drops the staged events along with the counts.
  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      increment <= '0;
    end else begin
      increment                  <= '0;
      increment[CNT_FRAGMENTS]   <= 6'($countones(fragment_event));
      increment[CNT_RELEASES]    <= 6'($countones(release_event));
      increment[CNT_WARPS]       <= 6'(warp_event);
      increment[CNT_LANES]       <= warp_event ? warp_lanes : '0;
      increment[CNT_CHAINED]     <= 6'(chain_count);
      increment[CNT_RETRIES]     <= 6'(retry_count);
      increment[CNT_DROPPED]     <= 6'(drop_count);
      increment[CNT_LANE_ERRORS] <= 6'($countones(lane_error_event));
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      counter_next[c] = (!rst_n || counter_clear) ? '0 : counter[c] + 32'(increment[c]);
    end
  end

  always_ff @(posedge clk) begin
    counter <= counter_next;
  end

  // FIRST ERROR
  // A wrong lane wins over a drop reported in the same cycle, and the
  // lowest lane over the others. The write-1-to-clear of ERROR re-arms
  // capture in its own cycle. CLEAR starts a pass where the counters do, so
  // an error in its own cycle is dropped and capture is armed from the next.
  // The fields keep their values until the next capture.
  always_comb begin
    error_flag_next   = error_flag;
    error_kind_next   = error_kind;
    error_where_next  = error_where;
    error_source_next = error_source;
    error_key_next    = error_key;
    if (!rst_n) begin
      error_flag_next   = 1'b0;
      error_kind_next   = '0;
      error_where_next  = '0;
      error_source_next = '0;
      error_key_next    = '0;
    end else if (counter_clear) begin
      error_flag_next = 1'b0;
    end else if (!error_flag || error_clear) begin
      error_flag_next = |lane_error_event || drop_found;
      if (|lane_error_event) begin
        error_kind_next   = ERROR_WRONG_LANE;
        error_source_next = '0;
        for (int i = NUM_LANES - 1; i >= 0; i--) begin
          if (lane_error_event[i]) begin
            error_where_next = 2'(i);
            error_key_next   = lane_key[i];
          end
        end
      end else if (drop_found) begin
        error_kind_next   = ERROR_DROPPED;
        error_where_next  = '0;
        error_source_next = drop_found_release[REL_W-1:KEY_W];
        error_key_next    = drop_found_release[KEY_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    error_flag   <= error_flag_next;
    error_kind   <= error_kind_next;
    error_where  <= error_where_next;
    error_source <= error_source_next;
    error_key    <= error_key_next;
  end

  // QUIESCENCE
  always_comb begin
    quiet_count_next = quiet_count;
    quiescent_next   = quiescent;
    if (!rst_n || !all_empty) begin
      quiet_count_next = '0;
      quiescent_next   = 1'b0;
    end else if (quiet_count != 5'(QUIET_CYCLES)) begin
      quiet_count_next = quiet_count + 1'b1;
      quiescent_next   = quiet_count == 5'(QUIET_CYCLES - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_empty <= 1'b0;
    end else begin
      all_empty <= !intake_enable && intake_empty && xbar_empty && router_empty && (&stat_idle)
                   && gather_empty && repacker_empty;
    end
    quiet_count <= quiet_count_next;
    quiescent   <= quiescent_next;
  end

  // CORE VALUES FOR THE AXI SIDE
  // In silicon an AXI edge comes just after the core edge that starts it,
  // and hold is closed from the core registers to the AXI ones, so it takes
  // their values from before that edge. The samples load with the values that
  // the core registers take at the edge before, and skip the edge that raises
  // the AXI clock, so simulation without delays reads the same values.
  always_comb begin
    read_core_next = '0;
    case (read_word)
      ADDR_SEED:       read_core_next = {{(32 - SEED_W){1'b0}}, seed_next};
      ADDR_STATUS:     read_core_next = {16'b0, bank_idle_next, 6'b0, error_flag_next, quiescent_next};
      ADDR_ERROR_INFO: read_core_next = {error_source_next, 12'b0, error_where_next, error_kind_next};
      ADDR_ERROR_KEY:  read_core_next = {{(32 - KEY_W){1'b0}}, error_key_next};
      default:         read_core_next = counter_next[read_word[2:0]];
    endcase
  end

  // They load only while a read waits for its data, or a write for its
  // response, which is all that reads them.
  olu_gated_register #(
    .WIDTH (32)
  ) u_read_sample (
    .clk      (clk),
    .load     (!axi_edge_next && read_address_full && !read_data_valid),
    .scan_en  (scan_en),
    .data_in  (read_core_next),
    .data_out (read_sample)
  );

  olu_gated_register #(
    .WIDTH (SEED_W + 1)
  ) u_write_sample (
    .clk      (clk),
    .load     (!axi_edge_next && write_address_full && write_data_full && !write_response_valid),
    .scan_en  (scan_en),
    .data_in  ({quiescent_next, seed_next}),
    .data_out ({quiescent_sample, seed_sample})
  );

endmodule
