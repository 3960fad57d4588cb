// Queue store of one port: input register, landing buffer, eight rings in the queue SRAM
// and the head caches. An entry goes straight to its class's head cache when the class
// holds nothing else; otherwise a free SRAM cycle writes it into the class's ring, from the
// input register when the six-entry landing buffer is empty and from that buffer in order
// otherwise. Refill reads take the SRAM first. A refill is also read ahead for the class on
// offer, so that its next entry is cached before the link takes the head; a refill that
// finds the cache still full is dropped and read again later.
module eqs_port_queue (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                in_valid,
  input  logic [eqs_pkg::ENTRY_BITS-1:0]      in_entry,
  input  logic [7:0]                          gate_open,
  input  logic [79:0]                         open_ticks,
  input  logic [7:0]                          latency,
  input  logic                                offer_first,
  input  logic [7:0]                          offer_class,
  input  logic [7:0]                          pop,
  output logic                                ram_enable,
  output logic                                ram_write,
  output logic [7:0]                          ram_address,
  output logic [63:0]                         ram_write_data,
  input  logic [63:0]                         ram_read_data,
  output logic [7:0]                          head_valid,
  output logic [7:0]                          head_pass,
  output logic [7:0][eqs_pkg::ENTRY_BITS-1:0] head_entry,
  output logic [7:0]                          class_holds,
  output logic                                credit_return,
  output logic                                active
);

  import eqs_pkg::*;

  localparam int LANDING_ENTRIES = PORT_CREDITS;

  logic [7:0][9:0]       threshold;
  logic [9:0]            input_room;
  logic [10:0]           input_need;
  logic                  input_valid;
  logic [ENTRY_BITS-1:0] input_entry;
  logic [2:0]            input_class;
  logic [7:0]            input_class_onehot;
  logic                  input_pass;
  logic                  direct;

  logic [7:0][5:0] write_pointer;
  logic [7:0][5:0] read_pointer;
  logic [7:0]      ring_empty;
  logic [7:0]      ring_full;

  logic [LANDING_ENTRIES-1:0][ENTRY_BITS-1:0] landing_entry;
  logic [2:0]                                 landing_first;
  logic [2:0]                                 landing_last;
  logic [2:0]                                 landing_count;
  logic [7:0][2:0]                            landing_class_count;
  logic [ENTRY_BITS-1:0]                      landing_head;
  logic [2:0]                                 landing_after_first;
  logic [LANDING_ENTRIES-1:0][2:0]            landing_class;
  logic [2:0]                                 landing_second;
  logic [7:0]                                 landing_second_onehot;
  logic [7:0]                                 landing_head_next;
  logic [7:0]                                 landing_head_onehot;
  logic                                       landing_push;
  logic                                       landing_write;
  logic                                       landing_empty;
  logic [7:0]                                 write_onehot;
  logic [ENTRY_BITS-1:0]                      write_entry;
  logic [7:0]                                 head_room;

  logic [7:0]      next_valid;
  logic [7:0]      accept;
  logic [7:0]      refill_request;
  logic [7:0]      refill_grant;
  logic            refill_issue;
  logic [7:0]      refill_pending;
  logic [9:0]      refill_threshold;
  logic            refill_pass;
  logic [7:0][7:0] refill_address_by_class;
  logic [7:0]      refill_address;
  logic [7:0][7:0] write_address_by_class;
  logic [7:0]      write_address;

  logic [1:0] credit_events;
  logic [2:0] credit_owed;
  logic [3:0] credit_total;

  // Guard thresholds: a frame passes when its frame_ticks is at most open_ticks - latency - 2.
  // The two ticks of margin cover the registers from the time count to the commit, this
  // one included, across which the count may have advanced twice. A closed gate gives a
  // threshold of zero, so open_ticks of a closed class is never used.
  for (genvar c = 0; c < 8; c++) begin : g_threshold
    logic [10:0] margin;

    assign margin = {1'b0, open_ticks[10*c +: 10]} - {3'b000, latency} - 11'd2;

    always_ff @(posedge clk) begin
      threshold[c] <= (margin[10] | !gate_open[c]) ? 10'd0 : margin[9:0];
    end
  end

  // Port input register
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  // The input entry's guard takes open_ticks as it arrives, not the threshold
  // registers: those stand still while the region clock is stopped, so after an
  // idle gap they still hold the room from before the stop.
  logic [2:0] arriving_class;

  assign arriving_class = in_entry[ENTRY_CLASS_LSB +: 3];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      input_entry <= in_entry;
      input_room <= gate_open[arriving_class] ? open_ticks[10*arriving_class +: 10] : 10'd0;
      input_need <= {1'b0, in_entry[ENTRY_TICKS_LSB +: TICKS_BITS]} + {3'b000, latency} + 11'd2;
    end
  end

  assign input_class = input_entry[ENTRY_CLASS_LSB +: 3];

  for (genvar c = 0; c < 8; c++) begin : g_input_class
    assign input_class_onehot[c] = input_class == 3'(c);
  end

  // Guard of the input entry, written with it into an empty head
  assign input_pass = {1'b0, input_room} >= input_need;

  // Straight to the head cache when the class holds nothing that must go first
  for (genvar c = 0; c < 8; c++) begin : g_head_room
    assign head_room[c] = !(head_valid[c] & next_valid[c]);
  end

  assign direct = input_valid
                & head_room[input_class]
                & ring_empty[input_class]
                & (landing_class_count[input_class] == 3'd0);

  assign landing_push = input_valid & !direct;

  // Ring state
  for (genvar c = 0; c < 8; c++) begin : g_ring
    assign ring_empty[c] = write_pointer[c] == read_pointer[c];
    assign ring_full[c] = (write_pointer[c] ^ read_pointer[c]) == 6'b100000;
  end

  // Refill requests: room for one more entry, or the class is on offer
  for (genvar c = 0; c < 8; c++) begin : g_request
    assign refill_request[c] = !ring_empty[c]
                             & !refill_pending[c]
                             & (!next_valid[c] | (offer_first & offer_class[c]));
    assign refill_address_by_class[c] = {3'(c), read_pointer[c][4:0]};
  end

  eqs_port_priority_mux #(
    .WIDTH(8)
  ) u_refill_select (
    .request(refill_request),
    .data(refill_address_by_class),
    .any(refill_issue),
    .selected(refill_address)
  );

  for (genvar c = 0; c < 8; c++) begin : g_grant
    assign refill_grant[c] = refill_issue & (refill_address[7:5] == 3'(c));
  end

  // A read is pending in the cycle after it was issued, when its data is on the SRAM output
  always_ff @(posedge clk) begin
    if (rst) begin
      refill_pending <= '0;
    end else begin
      refill_pending <= refill_grant;
    end
  end

  // Guard bit of a refilled entry, loaded with it so that it is eligible at once
  always_comb begin
    refill_threshold = '0;
    for (int c = 0; c < 8; c++) begin
      refill_threshold = refill_threshold | (threshold[c] & {10{refill_pending[c]}});
    end
  end

  assign refill_pass = refill_threshold >= ram_read_data[ENTRY_TICKS_LSB +: TICKS_BITS];

  // Landing buffer. The class of its oldest entry is kept in a register of its own, so
  // that the ring-full test and the write address do not wait on the entry multiplexer.
  assign landing_head = landing_entry[landing_first];
  for (genvar i = 0; i < LANDING_ENTRIES; i++) begin : g_landing_entry
    assign landing_class[i] = landing_entry[i][ENTRY_CLASS_LSB +: 3];
  end

  assign landing_after_first = (landing_first == 3'(LANDING_ENTRIES - 1)) ? 3'd0 : landing_first + 3'd1;
  assign landing_second = landing_class[landing_after_first];

  for (genvar c = 0; c < 8; c++) begin : g_landing_second
    assign landing_second_onehot[c] = landing_second == 3'(c);
  end

  // Ring write. While the landing buffer is empty we write the entry straight from the input
  // register, pushed and taken out at the same edge, so that its refill can reach the head
  // cache by the time its class may commit again. An entry that goes to its head cache
  // instead is found from its class, which keeps the direct decision off the SRAM pins.
  assign landing_empty = landing_count == 3'd0;
  assign write_onehot = landing_empty ? input_class_onehot & {8{input_valid}} & ~(head_room & ring_empty)
                                      : landing_head_onehot;
  assign write_entry = landing_empty ? input_entry : landing_head;

  assign landing_write = !refill_issue & (|(write_onehot & ~ring_full));

  always_comb begin
    landing_head_next = landing_head_onehot;
    if (landing_write) begin
      landing_head_next = '0;
      if (landing_count > 3'd1) begin
        landing_head_next = landing_second_onehot;
      end else if (landing_count == 3'd1 && landing_push) begin
        landing_head_next = input_class_onehot;
      end
    end else if (landing_empty && landing_push) begin
      landing_head_next = input_class_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (landing_push) begin
      landing_entry[landing_last] <= input_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      landing_first <= '0;
      landing_last <= '0;
      landing_count <= '0;
      landing_head_onehot <= '0;
    end else begin
      landing_head_onehot <= landing_head_next;
      if (landing_push) begin
        landing_last <= (landing_last == 3'(LANDING_ENTRIES - 1)) ? 3'd0 : landing_last + 3'd1;
      end
      if (landing_write) begin
        landing_first <= (landing_first == 3'(LANDING_ENTRIES - 1)) ? 3'd0 : landing_first + 3'd1;
      end
      landing_count <= landing_count + 3'(landing_push) - 3'(landing_write);
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_landing_class
    always_ff @(posedge clk) begin
      if (rst) begin
        landing_class_count[c] <= '0;
      end else begin
        landing_class_count[c] <= landing_class_count[c]
                                + 3'(landing_push & input_class_onehot[c])
                                - 3'(landing_write & write_onehot[c]);
      end
    end
  end

  // Queue SRAM port
  assign ram_enable = refill_issue | landing_write;
  assign ram_write = landing_write;
  for (genvar c = 0; c < 8; c++) begin : g_write_address
    assign write_address_by_class[c] = {3'(c), write_pointer[c][4:0]} & {8{write_onehot[c]}};
  end

  always_comb begin
    write_address = '0;
    for (int c = 0; c < 8; c++) begin
      write_address = write_address | write_address_by_class[c];
    end
  end

  assign ram_address = refill_issue ? refill_address : write_address;
  assign ram_write_data = {{(64 - ENTRY_BITS){1'b0}}, write_entry};

  // Ring pointers; a read pointer moves only when its refill is taken into the cache
  for (genvar c = 0; c < 8; c++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[c] <= '0;
        read_pointer[c] <= '0;
      end else begin
        if (landing_write & write_onehot[c]) begin
          write_pointer[c] <= write_pointer[c] + 6'd1;
        end
        if (refill_pending[c] & accept[c]) begin
          read_pointer[c] <= read_pointer[c] + 6'd1;
        end
      end
    end
  end

  // Head caches
  for (genvar c = 0; c < 8; c++) begin : g_class
    eqs_port_head u_head (
      .clk(clk),
      .rst(rst),
      .threshold(threshold[c]),
      .direct(direct & input_class_onehot[c]),
      .direct_pass(input_pass),
      .input_entry(input_entry),
      .refill(refill_pending[c]),
      .refill_entry(ram_read_data[ENTRY_BITS-1:0]),
      .refill_pass(refill_pass),
      .pop(pop[c]),
      .head_valid(head_valid[c]),
      .next_valid(next_valid[c]),
      .head_pass(head_pass[c]),
      .head_entry(head_entry[c]),
      .accept(accept[c])
    );

    assign class_holds[c] = head_valid[c]
                          | !ring_empty[c]
                          | (landing_class_count[c] != 3'd0)
                          | (input_valid & input_class_onehot[c]);
  end

  // Credit return, one pulse a cycle; a second credit in the same cycle waits
  assign credit_events = 2'(landing_write) + 2'(direct);
  assign credit_total = 4'(credit_owed) + 4'(credit_events);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      credit_owed <= '0;
    end else begin
      credit_return <= credit_total != 4'd0;
      credit_owed <= (credit_total != 4'd0) ? 3'(credit_total - 4'd1) : 3'd0;
    end
  end

  assign active = input_valid
                | (|head_valid)
                | !(&ring_empty)
                | (landing_count != 3'd0)
                | (credit_owed != 3'd0);

endmodule
