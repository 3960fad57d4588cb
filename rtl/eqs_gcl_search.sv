// Start search of one list or stream-gate schedule, so a base far in the past
// delays only its own start. While the timer waits, the search holds the first
// cycle start minus now as a 40-bit signed offset: the base is loaded, now is
// subtracted, and while the offset is not positive it steps by one period each
// cycle. The offset counts down with tick meanwhile, and once it is positive and
// below 2^24 it goes to the timer with the parity of the periods stepped. A future
// base also starts the timer directly through due, which flags a base that is the
// next tick.
module eqs_gcl_search (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,
  input  logic [39:0] base,
  input  logic [23:0] period,
  input  logic [39:0] now,
  input  logic        tick,
  output logic        load,
  output logic [23:0] load_value,
  output logic        load_one,
  output logic        load_phase,
  output logic        due
);

  // Sequence flags: base being added, now to subtract, stepping
  logic adding;
  logic loaded;
  logic stepping;
  logic busy;
  logic take;

  assign busy = adding | loaded | stepping;
  assign take = !busy & request;

  // Offset, with the upper part trailing the lower part by one cycle: carry_up
  // and carry_down still have to be added to offset_high, which keeps both
  // adders short
  logic [23:0] offset_low;
  logic [15:0] offset_high;
  logic        carry_up;
  logic        carry_down;

  logic high_all_ones;
  logic high_zero;
  logic high_one;
  logic negative;
  logic upper_zero;
  logic low_zero;

  assign high_all_ones = &offset_high;
  assign high_zero = (offset_high == 16'd0);
  assign high_one = (offset_high == 16'd1);
  assign low_zero = (offset_low == 24'd0);

  always_comb begin
    if (carry_up) begin
      negative = offset_high[15] & !high_all_ones;
      upper_zero = high_all_ones;
    end else if (carry_down) begin
      negative = offset_high[15] | high_zero;
      upper_zero = high_one;
    end else begin
      negative = offset_high[15];
      upper_zero = high_zero;
    end
  end

  // Search steps. The offset is cleared and the base added through the adder,
  // which keeps a load multiplexer off the adder's path. Now is subtracted in a
  // cycle without a tick, so that it does not move under the subtraction. A
  // start time equal to now counts as past, and a start 2^24 or more ahead is
  // held and counted down until the timer can take it.
  logic searching;
  logic add_select;
  logic subtract_select;
  logic period_select;
  logic step_select;
  logic decrement_select;
  logic hand_over;

  assign searching = stepping & request;
  assign add_select = adding & !tick;
  assign subtract_select = loaded & !tick;
  assign period_select = searching & !tick & (negative | (upper_zero & low_zero));
  assign step_select = add_select | subtract_select | period_select;
  assign decrement_select = searching & tick;
  assign hand_over = searching & !tick & !negative & upper_zero & !low_zero;

  assign load = hand_over;
  assign load_value = offset_low;
  assign load_one = (offset_low == 24'd1);

  // One adder serves the lower part: add the base, subtract now, count down one
  // tick, or step by one period. The operand is selected by flops alone; base
  // and period cannot change while the timer waits, because their writes are
  // refused while the run bit is set.
  logic [23:0] operand;
  logic [23:0] sum_low;
  logic        sum_carry;

  // In a cycle with a tick while loaded nothing is stored, so the operand and
  // carry need not look at the tick there
  assign operand = ({24{adding}} & base[23:0])
                 | ({24{loaded}} & ~now[23:0])
                 | ({24{stepping}} & period)
                 | {24{tick}};

  eqs_gcl_adder #(
    .WIDTH(24)
  ) u_low (
    .a(offset_low),
    .b(operand),
    .carry_in(loaded),
    .sum(sum_low),
    .carry_out(sum_carry)
  );

  logic [15:0] settled_high;

  eqs_gcl_adder #(
    .WIDTH(16)
  ) u_settle (
    .a(offset_high),
    .b(loaded ? ~now[39:24] : {16{carry_down}}),
    .carry_in(!loaded & carry_up),
    .sum(settled_high),
    .carry_out()
  );

  // Datapath registers need no reset: the sequence flags guard them. The clear
  // of offset_low maps onto the synchronous reset of its flops.
  always_ff @(posedge clk) begin
    if (take) begin
      offset_low <= '0;
    end else if (step_select | decrement_select) begin
      offset_low <= sum_low;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      offset_high <= base[39:24];
    end else if (busy & !(loaded & tick)) begin
      offset_high <= settled_high;
    end
  end

  // Parity of the whole periods between the base and the start
  logic step_parity;

  always_ff @(posedge clk) begin
    if (take) begin
      step_parity <= 1'b0;
    end else if (period_select) begin
      step_parity <= !step_parity;
    end
  end

  assign load_phase = step_parity;

  // The search ends at the hand-over, or as soon as the timer stops waiting:
  // disabled, or started directly by due
  logic finish;

  assign finish = busy & (!request | hand_over);

  always_ff @(posedge clk) begin
    if (rst) begin
      adding <= 1'b0;
      loaded <= 1'b0;
      stepping <= 1'b0;
      carry_up <= 1'b0;
      carry_down <= 1'b0;
    end else begin
      if (take) begin
        adding <= 1'b1;
      end else if (finish) begin
        adding <= 1'b0;
        loaded <= 1'b0;
        stepping <= 1'b0;
      end else if (add_select) begin
        adding <= 1'b0;
        loaded <= 1'b1;
      end else if (subtract_select) begin
        loaded <= 1'b0;
        stepping <= 1'b1;
      end
      if (take) begin
        carry_up <= 1'b0;
        carry_down <= 1'b0;
      end else begin
        carry_up <= step_select & sum_carry;
        carry_down <= decrement_select & !sum_carry;
      end
    end
  end

  // Due flag: base = now + 1. A flag registered one cycle earlier is still
  // right in a tick cycle, because now moves only at the edge after a tick and
  // ticks never come in successive cycles.
  logic base_next;

  eqs_successor #(
    .WIDTH(40)
  ) u_due (
    .value(base),
    .previous(now),
    .successor(base_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      due <= 1'b0;
    end else begin
      due <= base_next;
    end
  end

endmodule
