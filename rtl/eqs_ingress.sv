// Descriptor input: a two-entry skid buffer with a registered ready, and the per-port credits.
// The skid buffer runs on the ungated clock so that a descriptor can be taken while the shared
// region is still stopped; the credits run in the shared region, which is always awake while the
// buffer holds a descriptor. A descriptor leaves the buffer only when its port has a credit and
// the register port does not own the stream table in that cycle. The drop link acts on the ready
// alone, so a descriptor once taken never waits for it.
module eqs_ingress (
  input  logic        clk,
  input  logic        clk_shared,
  input  logic        rst,
  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,
  output logic        accept_pulse,
  output logic        buffer_busy,
  output logic [1:0]  buffer_reserve,
  input  logic        drop_space,
  input  logic        table_hold,
  input  logic [7:0]  credit_return,
  input  logic [7:0]  drop_return,
  output logic        out_valid,
  output logic [63:0] out_desc
);

  import eqs_pkg::*;

  logic        ready_q;
  logic        head_valid_q;
  logic [63:0] head_q;
  logic        spare_valid_q;
  logic [63:0] spare_q;
  logic        take;
  logic        advance;
  logic        head_free;
  logic [2:0]  head_port;
  logic [7:0]  credit_available;

  // Leave condition
  assign take = desc_valid & ready_q;
  assign head_port = head_q[DESC_PORT_LSB +: 3];
  assign advance = head_valid_q & credit_available[head_port] & ~table_hold;
  assign head_free = advance | ~head_valid_q;

  // Skid buffer control
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b1;
      accept_pulse <= 1'b0;
    end else begin
      accept_pulse <= take;
      if (head_free) begin
        head_valid_q <= spare_valid_q | take;
        spare_valid_q <= 1'b0;
        ready_q <= drop_space;
      end else begin
        spare_valid_q <= spare_valid_q | take;
        ready_q <= drop_space & ~(spare_valid_q | take);
      end
    end
  end

  // Skid buffer data
  always_ff @(posedge clk) begin
    if (head_free && (spare_valid_q || take)) begin
      head_q <= spare_valid_q ? spare_q : desc_data;
    end
    if (take && !head_free) begin
      spare_q <= desc_data;
    end
  end

  assign desc_ready = ready_q;
  assign buffer_busy = head_valid_q;
  assign out_valid = advance;
  assign out_desc = head_q;

  // Drop words to hold for the buffer's entries and for a take at the next edge
  assign buffer_reserve = 2'(head_valid_q) + 2'(spare_valid_q) + 2'(ready_q);

  // Port credits
  for (genvar p = 0; p < 8; p++) begin : g_credit
    logic [2:0] credit_q;
    logic [2:0] credit_returned;
    logic       credit_taken;

    assign credit_taken = advance && (head_port == 3'(p));
    assign credit_returned = credit_q + 3'(credit_return[p]) + 3'(drop_return[p]);
    assign credit_available[p] = |credit_q;

    always_ff @(posedge clk_shared) begin
      if (rst) begin
        credit_q <= 3'(PORT_CREDITS);
      end else begin
        credit_q <= credit_taken ? credit_returned - 3'd1 : credit_returned;
      end
    end
  end

endmodule
