// Two ways of the tag array in one two-port register file macro.
module olu_tag_ram (
  input  logic        clk,

  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask    // 1 writes the bit
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .raddr_in  (read_row),
    .ren_in    (read_enable),
    .rdata_out (read_data),
    .wclk      (clk),
    .waddr_in  (write_row),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
