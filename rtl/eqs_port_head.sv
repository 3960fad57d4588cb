// Head cache of one class: the two oldest entries of the class in flops.
// An entry comes either straight from the port input register, when the class holds
// nothing else, or from a ring refill, each with its guard bit. The head's guard bit is kept
// in a register and recomputed every cycle; on a pop it is taken from the next entry's fresh
// result.
module eqs_port_head (
  input  logic                           clk,
  input  logic                           rst,
  input  logic [9:0]                     threshold,
  input  logic                           direct,
  input  logic                           direct_pass,
  input  logic [eqs_pkg::ENTRY_BITS-1:0] input_entry,
  input  logic                           refill,
  input  logic [eqs_pkg::ENTRY_BITS-1:0] refill_entry,
  input  logic                           refill_pass,
  input  logic                           pop,
  output logic                           head_valid,
  output logic                           next_valid,
  output logic                           head_pass,
  output logic [eqs_pkg::ENTRY_BITS-1:0] head_entry,
  output logic                           accept
);

  import eqs_pkg::*;

  logic [ENTRY_BITS-1:0] next_entry;
  logic [ENTRY_BITS-1:0] incoming_entry;
  logic                  incoming_valid;
  logic                  incoming_pass;
  logic                  head_now_pass;
  logic                  next_now_pass;

  // Incoming entry
  assign incoming_entry = direct ? input_entry : refill_entry;
  assign incoming_valid = direct | refill;

  assign incoming_pass = (direct & direct_pass) | (refill & refill_pass);

  // Guard of the cached entries
  assign head_now_pass = threshold >= head_entry[ENTRY_TICKS_LSB +: TICKS_BITS];
  assign next_now_pass = threshold >= next_entry[ENTRY_TICKS_LSB +: TICKS_BITS];

  // A refill finds no room only while both entries are held and none leaves
  assign accept = !(head_valid & next_valid) | pop;

  // Valid and guard bits
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      head_pass <= 1'b0;
    end else if (pop) begin
      head_valid <= next_valid | incoming_valid;
      next_valid <= next_valid & incoming_valid;
      head_pass <= next_valid ? next_now_pass : incoming_pass;
    end else begin
      head_valid <= head_valid | incoming_valid;
      next_valid <= head_valid & (next_valid | incoming_valid);
      head_pass <= head_valid ? head_now_pass : incoming_pass;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (pop) begin
      head_entry <= next_valid ? next_entry : incoming_entry;
    end else if (!head_valid & incoming_valid) begin
      head_entry <= incoming_entry;
    end

    if ((pop | (head_valid & !next_valid)) & incoming_valid) begin
      next_entry <= incoming_entry;
    end
  end

endmodule
