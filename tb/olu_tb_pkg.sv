package olu_tb_pkg;

  // REGISTER MAP
  localparam logic [7:0] REG_CTRL            = 8'h00;
  localparam logic [7:0] REG_SEED            = 8'h04;
  localparam logic [7:0] REG_FLUSH_TIMEOUT   = 8'h08;
  localparam logic [7:0] REG_STATUS          = 8'h0C;
  localparam logic [7:0] REG_ERROR_INFO      = 8'h10;
  localparam logic [7:0] REG_ERROR_KEY       = 8'h14;
  localparam logic [7:0] REG_CNT_FRAGMENTS   = 8'h20;
  localparam logic [7:0] REG_CNT_RELEASES    = 8'h24;
  localparam logic [7:0] REG_CNT_WARPS       = 8'h28;
  localparam logic [7:0] REG_CNT_LANES       = 8'h2C;
  localparam logic [7:0] REG_CNT_CHAINED     = 8'h30;
  localparam logic [7:0] REG_CNT_RETRIES     = 8'h34;
  localparam logic [7:0] REG_CNT_DROPPED     = 8'h38;
  localparam logic [7:0] REG_CNT_LANE_ERRORS = 8'h3C;
  localparam logic [7:0] REG_ID              = 8'h40;

  localparam logic [31:0] ID_VALUE = 32'h4F4C_0002;
  localparam int FLUSH_TIMEOUT_RESET = 32;

  localparam logic [31:0] CTRL_INTAKE = 32'h1;
  localparam logic [31:0] CTRL_FLUSH  = 32'h2;
  localparam logic [31:0] CTRL_CLEAR  = 32'h100;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam logic [1:0] RESP_NONE   = 2'b01;   // no response: AXI4-Lite never answers EXOKAY

  // UNIT SIZES
  localparam int LANES            = 4;
  localparam int PORTS            = 2;
  localparam int BANKS            = 8;
  localparam int SETS             = 128;
  localparam int HELD_DEPTH       = 256;
  localparam int RETRY_DEPTH      = 8;
  localparam int WARP_LANES       = 32;
  localparam int RESET_CYCLES     = 160;   // rst_n, core edges
  localparam int AXI_RESET_CYCLES = 4;     // s_axi_aresetn, AXI edges

  // PIXEL HASH
  function automatic logic [13:0] key_tag(input logic [23:0] key);
    return {key[23:17], key[11:5]};
  endfunction

  function automatic logic [9:0] key_index(input logic [23:0] key, input logic [9:0] seed);
    logic [11:0] x;
    logic [11:0] y;
    logic [13:0] tag;
    x = key[11:0];
    y = key[23:12];
    tag = {y[11:5], x[11:5]};
    return {y[4:1], x[4:2], y[0], x[1], x[0]} ^ tag[9:0] ^ {6'b0, tag[13:10]} ^ seed;
  endfunction

  function automatic int key_bank(input logic [23:0] key, input logic [9:0] seed);
    logic [9:0] index;
    index = key_index(key, seed);
    return int'(index[2:0]);
  endfunction

  function automatic int key_set(input logic [23:0] key, input logic [9:0] seed);
    logic [9:0] index;
    index = key_index(key, seed);
    return int'(index[9:3]);
  endfunction

  function automatic int key_lane(input logic [23:0] key);
    return int'({key[12], key[0]});
  endfunction

  // The pixel of a tag and an index; the key is rebuilt from both.
  function automatic logic [23:0] key_of(input logic [13:0] tag, input logic [9:0] index,
                                        input logic [9:0] seed);
    logic [9:0] low;
    logic [11:0] x;
    logic [11:0] y;
    low = index ^ tag[9:0] ^ {6'b0, tag[13:10]} ^ seed;
    y = {tag[13:7], low[9:6], low[2]};
    x = {tag[6:0], low[5:3], low[1], low[0]};
    return {y, x};
  endfunction

  // A pixel on a given lane, bank and set. Tag bits 2 and 0 steer the
  // quad position; the other twelve bits come from the serial number.
  function automatic logic [23:0] pixel_for(input int lane, input int bank, input int set,
                                           input int serial, input logic [9:0] seed);
    logic [13:0] tag;
    logic [9:0] index;
    logic [9:0] low;
    index = {7'(set), 3'(bank)};
    tag = {11'(serial >> 1), 1'b0, 1'(serial), 1'b0};
    low = index ^ tag[9:0] ^ {6'b0, tag[13:10]} ^ seed;
    tag[2] = tag[2] ^ low[2] ^ 1'((lane >> 1) & 1);
    tag[0] = tag[0] ^ low[0] ^ 1'(lane & 1);
    return key_of(tag, index, seed);
  endfunction

endpackage
