// Gate tracker of one port. It holds the port's list registers, the current
// gate state and the next entry, and counts the current interval down with the
// timer. A read-ahead pointer walks the list from the end of the current entry to
// find where each open class closes next. It restarts at every entry boundary at
// which a class opens, and a class keeps the best bound it already had, so a bound
// never exceeds the true distance to the close. When the list starts, every entry
// is scanned once to find the classes that are open in all entries and never close.
module eqs_gcl_tracker (
  input  logic              clk,
  input  logic              clk_config,
  input  logic              rst,
  input  logic              time_valid,
  input  logic              tick,
  input  logic              config_write,
  input  logic [2:0]        config_offset,
  input  logic [31:0]       config_wdata,
  output logic              list_run,
  output logic              list_started,
  output logic [4:0]        last_entry,
  output logic [23:0]       list_cycle,
  output logic [39:0]       list_base,
  output logic [7:0]        default_gates,
  output logic              start_request,
  input  logic              start_load,
  input  logic [23:0]       start_value,
  input  logic              start_one,
  input  logic              start_due,
  output logic              need_next,
  output logic              need_scan,
  output logic              need_ahead,
  output logic [4:0]        next_index,
  output logic [23:0]       next_base,
  output logic [4:0]        ahead_index,
  output logic [23:0]       ahead_base,
  output logic [9:0]        ahead_room,
  input  logic              grant,
  input  logic              result_valid,
  input  logic              result_next,
  input  logic              result_scan,
  input  logic              result_ahead,
  input  logic [7:0]        result_gates,
  input  logic [23:0]       result_length,
  input  logic [23:0]       result_after,
  input  logic              result_wrap,
  input  logic [4:0]        result_index,
  input  logic              result_short,
  input  logic              result_fits,
  input  logic [9:0]        result_length_minus_one,
  output logic [7:0]        gate_open,
  output logic [7:0][9:0]   open_ticks
);

  localparam logic [9:0] FAR = 10'd1023;

  // List registers, written only from the register bus
  always_ff @(posedge clk_config) begin
    if (rst) begin
      list_run <= 1'b0;
      last_entry <= 5'd0;
      list_cycle <= 24'd4;
      list_base <= '0;
      default_gates <= 8'hFF;
    end else if (config_write) begin
      case (config_offset)
        3'd0: list_run <= config_wdata[0];
        3'd1: last_entry <= config_wdata[4:0] - 5'd1;
        3'd2: list_cycle <= config_wdata[23:0];
        3'd3: list_base[31:0] <= config_wdata;
        3'd4: list_base[39:32] <= config_wdata[7:0];
        3'd5: default_gates <= config_wdata[7:0];
        default: ;
      endcase
    end
  end

  // Prefetched entries. An entry cut to under four ticks at the end of the cycle
  // is too short to fetch the next one behind it, so it waits in its own register
  // while entry 0 of the next cycle is fetched into next.
  logic        next_valid;
  logic [7:0]  next_gates;
  logic [23:0] next_length;
  logic        short_valid;
  logic [7:0]  short_gates;
  logic [1:0]  short_length;

  // Timer
  logic        running;
  logic        start;
  logic        expire;
  logic [23:0] remaining;
  logic [23:0] incoming_length;
  logic [7:0]  incoming_gates;
  logic        enter_short;
  logic        transition;

  // A waiting short entry is always the next one to begin
  assign enter_short = expire & short_valid;
  assign incoming_length = short_valid ? {22'd0, short_length} : next_length;
  assign incoming_gates = short_valid ? short_gates : next_gates;
  assign transition = start | expire;

  logic waiting;

  eqs_gcl_timer u_timer (
    .clk(clk),
    .rst(rst),
    .enable(list_run & time_valid),
    .tick(tick),
    .ready(next_valid),
    .due(start_due),
    .load(start_load),
    .load_value(start_value),
    .load_one(start_one),
    .reload(incoming_length),
    .waiting(waiting),
    .running(running),
    .start(start),
    .expire(expire),
    .remaining(remaining)
  );

  assign list_started = running;
  assign start_request = waiting & next_valid;

  logic active_next;
  logic clear_pointers;

  assign active_next = (running & list_run & time_valid) | start;
  assign clear_pointers = !list_run | (running & !time_valid);

  // Result of a read for this tracker, unless its pointer was reset since the
  // read was issued
  logic void_next;
  logic void_ahead;
  logic accept_next;
  logic accept_scan;
  logic accept_ahead;
  logic restart;

  assign accept_next = result_valid & result_next & !void_next & !clear_pointers;
  assign accept_scan = result_valid & result_scan & !void_next & list_run;
  assign accept_ahead = result_valid & result_ahead & !void_ahead & running & !restart;

  // A close found by a read stays true across a restart, only the pointer moves
  logic class_result;

  assign class_result = result_valid & result_ahead & !void_ahead & running;

  // Next entry fetch
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      short_valid <= 1'b0;
    end else if (clear_pointers) begin
      next_valid <= 1'b0;
      short_valid <= 1'b0;
    end else begin
      if (accept_next & !result_short) begin
        next_valid <= 1'b1;
      end else if (transition & !enter_short) begin
        next_valid <= 1'b0;
      end
      if (accept_next & result_short) begin
        short_valid <= 1'b1;
      end else if (enter_short) begin
        short_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_next & !result_short) begin
      next_gates <= result_gates;
      next_length <= result_length;
    end
    if (accept_next & result_short) begin
      short_gates <= result_gates;
      short_length <= result_length[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_index <= 5'd0;
      next_base <= 24'd4;
    end else if (clear_pointers) begin
      next_index <= 5'd0;
      next_base <= list_cycle;
    end else if (accept_next) begin
      next_index <= result_index;
      next_base <= result_wrap ? list_cycle : result_after;
    end
  end

  assign need_next = list_run & !clear_pointers & !next_valid;

  // Scan for classes open in every entry. ahead_index serves as the scan index
  // because the read-ahead waits for the scan to finish.
  logic       scan_done;
  logic [7:0] never_close;
  logic [7:0] never_known;

  assign need_scan = list_run & !scan_done;
  assign never_known = never_close & {8{scan_done}};

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_done <= 1'b0;
      never_close <= 8'hFF;
    end else if (!list_run) begin
      scan_done <= 1'b0;
      never_close <= 8'hFF;
    end else if (accept_scan) begin
      never_close <= never_close & result_gates;
      if (ahead_index == last_entry) begin
        scan_done <= 1'b1;
      end
    end
  end

  // Read-ahead pointer
  logic [7:0] searching;
  logic       ahead_valid;
  logic       at_current;
  logic [9:0] reach;
  logic       far_current;
  logic [7:0] opening;
  logic [9:0] incoming_reach;
  logic [9:0] reach_decremented;
  logic [9:0] reach_advanced;
  logic       ends_current;

  assign far_current = (remaining > 24'd1023);
  assign opening = incoming_gates & ~gate_open & ~never_known;
  assign restart = transition & scan_done & (start | at_current | !ahead_valid | (|opening));
  assign incoming_reach = |incoming_length[23:10] ? FAR : incoming_length[9:0];
  assign reach_decremented = reach - {9'd0, tick};
  assign ends_current = !far_current & (reach == remaining[9:0]);
  assign ahead_room = ~reach;
  assign need_ahead = running & scan_done & ahead_valid & (|searching) & !(at_current & far_current);

  // reach + length - tick, as reach + (length - 1) + carry
  eqs_gcl_adder #(
    .WIDTH(10)
  ) u_reach (
    .a(reach),
    .b(result_length_minus_one),
    .carry_in(!tick),
    .sum(reach_advanced),
    .carry_out()
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_valid <= 1'b0;
      at_current <= 1'b1;
      ahead_index <= 5'd0;
    end else if (!list_run) begin
      ahead_valid <= 1'b0;
      at_current <= 1'b1;
      ahead_index <= 5'd0;
    end else if (!active_next) begin
      ahead_valid <= 1'b0;
      at_current <= 1'b1;
      if (accept_scan) begin
        ahead_index <= ahead_index + 5'd1;
      end
    end else if (restart) begin
      ahead_valid <= 1'b1;
      at_current <= 1'b1;
      ahead_index <= short_valid ? 5'd0 : next_index;
    end else begin
      // An entry change without a restart can leave the pointer at the end of
      // the new entry. We mark that in the cycle after, when remaining holds the
      // new entry, so the compare needs only registers.
      if (accept_ahead & result_fits) begin
        at_current <= 1'b0;
        ahead_index <= result_index;
      end else if (transition) begin
        at_current <= at_current | !scan_done;
      end else if (ends_current) begin
        at_current <= 1'b1;
      end
      if (accept_scan) begin
        ahead_index <= ahead_index + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      void_next <= 1'b1;
      void_ahead <= 1'b1;
    end else begin
      if (clear_pointers) begin
        void_next <= 1'b1;
      end else if (grant) begin
        void_next <= 1'b0;
      end
      if (clear_pointers | restart | !running) begin
        void_ahead <= 1'b1;
      end else if (grant) begin
        void_ahead <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      ahead_base <= short_valid ? list_cycle : next_base;
    end else if (accept_ahead & result_fits) begin
      ahead_base <= result_wrap ? list_cycle : result_after;
    end
  end

  // reach is exact below 1023: the pointer only passes an entry that ends within
  // the horizon, and while it stands at the end of a current entry that reaches
  // past the horizon it holds 1023. A restart takes priority, so the read result
  // needs no restart term here, which keeps restart out of the adder's select.
  always_ff @(posedge clk) begin
    if (rst) begin
      reach <= '0;
    end else if (restart | (transition & !scan_done)) begin
      reach <= incoming_reach;
    end else if (class_result & result_fits) begin
      reach <= reach_advanced;
    end else if (at_current & far_current) begin
      reach <= FAR;
    end else begin
      reach <= reach_decremented;
    end
  end

  // Gate state and bounds per class

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_open <= 8'hFF;
    end else if (!active_next) begin
      gate_open <= default_gates;
    end else if (transition) begin
      gate_open <= incoming_gates;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_class
    logic [9:0] bound_decremented;
    logic       follow;
    logic       found;
    logic       beyond;

    logic [9:0] bound_minus_one;

    eqs_gcl_decrement #(
      .WIDTH(10)
    ) u_bound_decrement (
      .value(open_ticks[c]),
      .result(bound_minus_one)
    );

    assign bound_decremented = (tick & (open_ticks[c] != 10'd0)) ? bound_minus_one : open_ticks[c];
    assign follow = searching[c] & (reach > open_ticks[c]);
    assign found = class_result & searching[c] & !result_gates[c];
    assign beyond = class_result & searching[c] & result_gates[c] & !result_fits;

    // The comparison for follow is the deepest select, so it goes last
    logic       hold_case;
    logic       take_reach;
    logic [9:0] other_value;

    assign hold_case = !active_next | (transition & (!incoming_gates[c] | start | !gate_open[c])) | never_known[c] | beyond;
    assign take_reach = !hold_case & (found | follow);

    always_comb begin
      if (!active_next) begin
        other_value = default_gates[c] ? FAR : 10'd0;
      end else if (transition & !incoming_gates[c]) begin
        other_value = 10'd0;
      end else if (never_known[c] | beyond) begin
        other_value = FAR;
      end else if (transition & (start | !gate_open[c])) begin
        other_value = incoming_reach;
      end else begin
        other_value = bound_decremented;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        open_ticks[c] <= FAR;
      end else begin
        open_ticks[c] <= take_reach ? reach_decremented : other_value;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        searching[c] <= 1'b0;
      end else if (!active_next) begin
        searching[c] <= 1'b0;
      end else if (transition & !incoming_gates[c]) begin
        searching[c] <= 1'b0;
      end else if (never_known[c]) begin
        searching[c] <= 1'b0;
      end else if (transition & (start | !gate_open[c])) begin
        searching[c] <= 1'b1;
      end else if (found) begin
        searching[c] <= 1'b0;
      end
    end
  end

endmodule
