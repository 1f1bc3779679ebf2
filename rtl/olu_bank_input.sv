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

  logic [DEPTH-1:0]        slot_valid;
  logic [DEPTH-1:0]        write_select;   // one-hot slot for the next lookup
  logic [DEPTH-1:0]        read_select;    // one-hot slot at the head
  logic [FRAG_W-1:0]       slot_data [DEPTH];
  logic [SET_W-1:0]        slot_set [DEPTH];

  // LOOKUP QUEUE
  // The slots serve as the port registers. The top sends only with a
  // credit, so the slot at the write pointer is always free. The write
  // pointer is one-hot, so that lookup_valid meets each slot's clock-gate
  // enable through a single gate. The read pointer is one-hot too: a binary
  // pointer that wraps at 6 has an unused value, from which the RTL and the
  // netlist need not agree, and the equivalence check could not decide.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid    <= '0;
      write_select  <= DEPTH'(1);
      read_select   <= DEPTH'(1);
      lookup_credit <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (lookup_valid && write_select[i]) begin
          slot_valid[i] <= 1'b1;
        end else if (head_take && read_select[i]) begin
          slot_valid[i] <= 1'b0;
        end
      end
      if (lookup_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (head_take) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      lookup_credit <= head_take;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    olu_gated_register #(
      .WIDTH (FRAG_W + SET_W)
    ) u_slot (
      .clk      (clk),
      .load     (lookup_valid && write_select[i]),
      .scan_en  (scan_en),
      .data_in  ({lookup_set, lookup_data}),
      .data_out ({slot_set[i], slot_data[i]})
    );
  end

  always_comb begin
    head_valid = |(slot_valid & read_select);
    head_data  = '0;
    head_set   = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (slot_data[i] & {FRAG_W{read_select[i]}});
      head_set  = head_set | (slot_set[i] & {SET_W{read_select[i]}});
    end
  end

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
    if (rst_n && reset_run > SETS && lookup_valid) begin
      credit_held: assert (!(|(slot_valid & write_select)));
    end
  end

endmodule
