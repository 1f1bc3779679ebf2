// Lookup input queue and release input register of one bank.
module olu_bank_input
  import olu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // PARTITION PORTS
  input  logic               lookup_valid,
  input  logic [FRAG_W-1:0]  lookup_data,
  input  logic [SET_W-1:0]   lookup_set,
  output logic               lookup_credit,
  input  logic               release_valid,
  input  logic [REL_W-1:0]   release_data,
  input  logic [SET_W-1:0]   release_set,

  // QUEUE HEAD
  output logic               head_valid,
  output logic [FRAG_W-1:0]  head_data,
  output logic [SET_W-1:0]   head_set,
  input  logic               head_take,

  // REGISTERED RELEASE
  output logic               rel_valid,
  output logic [REL_W-1:0]   rel_data,
  output logic [SET_W-1:0]   rel_set,

  output logic               input_empty
);

  localparam int DEPTH = LOOKUP_CREDITS;
  localparam int PTR_W = 2;

  logic [DEPTH-1:0]        slot_valid;
  logic [PTR_W-1:0]        write_ptr;
  logic [PTR_W-1:0]        read_ptr;
  logic [FRAG_W-1:0]       slot_data [DEPTH];
  logic [SET_W-1:0]        slot_set [DEPTH];

  // LOOKUP QUEUE
  // The slots serve as the port registers. The top sends only with a
  // credit, so the slot at the write pointer is always free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid    <= '0;
      write_ptr     <= '0;
      read_ptr      <= '0;
      lookup_credit <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (lookup_valid && write_ptr == PTR_W'(i)) begin
          slot_valid[i] <= 1'b1;
        end else if (head_take && read_ptr == PTR_W'(i)) begin
          slot_valid[i] <= 1'b0;
        end
      end
      if (lookup_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (head_take) begin
        read_ptr <= read_ptr + 1'b1;
      end
      lookup_credit <= head_take;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    olu_gated_register #(
      .WIDTH (FRAG_W + SET_W)
    ) u_slot (
      .clk      (clk),
      .load     (lookup_valid && write_ptr == PTR_W'(i)),
      .scan_en  (scan_en),
      .data_in  ({lookup_set, lookup_data}),
      .data_out ({slot_set[i], slot_data[i]})
    );
  end

  assign head_valid = slot_valid[read_ptr];
  assign head_data  = slot_data[read_ptr];
  assign head_set   = slot_set[read_ptr];

  // RELEASE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    rel_data <= release_data;
    rel_set  <= release_set;
  end

  assign input_empty = ~|slot_valid && !rel_valid;

  // CHECK ENABLE
  // The checks wait for a reset as long as the banks' tag sweep, because the
  // reset stages power up in an unknown state. Only the checks read reset_run.
  int reset_run;

  initial reset_run = 0;

  always @(posedge clk) begin
    reset_run <= (reset_run > SETS) ? reset_run : (rst_n ? 0 : reset_run + 1);
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && reset_run > SETS && lookup_valid) begin
      credit_held: assert (!slot_valid[write_ptr]);
    end
  end

endmodule
