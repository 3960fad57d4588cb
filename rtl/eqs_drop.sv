// Drop return link: an output register with a six-entry queue behind it, seven words in all.
// The pipeline behind the ingress never stalls, so each descriptor holds a word here from the
// edge that takes it until it is handed to its port or its drop word is taken. The ingress
// raises desc_ready only while the held words, plus one for a take in the next cycle, fit in
// the seven, so a held drop link stops the input before a descriptor is taken, never behind it.
module eqs_drop (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [28:0] push_word,
  input  logic        reserve,
  input  logic        release_accepted,
  input  logic [1:0]  buffer_reserve,
  output logic        drop_space,
  output logic        drop_valid,
  output logic [31:0] drop_data,
  input  logic        drop_ready,
  output logic [3:0]  drop_event,
  output logic        busy
);

  import eqs_pkg::*;

  localparam int DEPTH = 6;
  localparam int CAPACITY = DEPTH + 1;

  logic             out_valid_q;
  logic [28:0]      out_word_q;
  logic [28:0]      queue_word [DEPTH];
  logic [2:0]       read_pointer_q;
  logic [2:0]       write_pointer_q;
  logic [2:0]       queue_count_q;
  logic             pop;
  logic             refill;
  logic             queue_empty;
  logic             queue_read;
  logic             queue_write;

  assign pop = out_valid_q & drop_ready;
  assign refill = ~out_valid_q | pop;
  assign queue_empty = queue_count_q == 3'd0;
  assign queue_read = refill & ~queue_empty;
  assign queue_write = push & ~(refill & queue_empty);

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (refill) begin
      out_valid_q <= ~queue_empty | push;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      if (!queue_empty) begin
        out_word_q <= queue_word[read_pointer_q];
      end else if (push) begin
        out_word_q <= push_word;
      end
    end
  end

  // Queue
  logic [2:0] read_pointer_next;
  logic [2:0] write_pointer_next;

  assign read_pointer_next = (read_pointer_q == 3'(DEPTH - 1)) ? 3'd0 : read_pointer_q + 3'd1;
  assign write_pointer_next = (write_pointer_q == 3'(DEPTH - 1)) ? 3'd0 : write_pointer_q + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer_q <= 3'd0;
      write_pointer_q <= 3'd0;
      queue_count_q <= 3'd0;
    end else begin
      if (queue_read) begin
        read_pointer_q <= read_pointer_next;
      end
      if (queue_write) begin
        write_pointer_q <= write_pointer_next;
      end
      queue_count_q <= queue_count_q + 3'(queue_write) - 3'(queue_read);
    end
  end

  for (genvar n = 0; n < DEPTH; n++) begin : g_queue
    logic [28:0] word_q;

    always_ff @(posedge clk) begin
      if (queue_write && write_pointer_q == 3'(n)) begin
        word_q <= push_word;
      end
    end

    assign queue_word[n] = word_q;
  end

  // Reserved words. The late reserve term only selects between two sums formed early.
  logic [2:0] reserved_q;
  logic [2:0] reserved_kept;
  logic [2:0] reserved_added;

  assign reserved_kept = reserved_q - 3'(release_accepted) - 3'(pop);
  assign reserved_added = reserved_kept + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_q <= 3'd0;
    end else begin
      reserved_q <= reserve ? reserved_added : reserved_kept;
    end
  end

  // Room for the skid buffer's entries and a take at the next edge. We keep drop_ready out of
  // this term because it arrives late, so a word taken in this cycle frees its room a cycle later.
  assign drop_space = ({1'b0, reserved_q} + 4'(buffer_reserve)) < 4'(CAPACITY);

  // Link and counter events
  logic [2:0] out_reason;

  assign out_reason = out_word_q[DROP_REASON_LSB +: 3];
  assign drop_valid = out_valid_q;
  assign drop_data = {3'b000, out_word_q};

  // The counter events are registered: drop_ready arrives late in the cycle, and a 32-bit
  // increment behind it did not fit (worst placed path). A pending event keeps the region
  // awake until the next edge has counted it.
  logic [3:0] drop_event_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_event_q <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        drop_event_q[r] <= pop && (out_reason == 3'(r + 1));
      end
    end
  end

  assign drop_event = drop_event_q;
  assign busy = out_valid_q | (|drop_event_q);

endmodule
