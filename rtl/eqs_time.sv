// Time base for schedule tracking. The Gray count captured in clk_ptp crosses
// through two-flop synchronizers, is converted to binary in a stage of its own and
// accepted once two successive samples differ by 0 or 1. tick is high in the last
// cycle of each tick: now takes the new count at the edge that ends that cycle, so
// a counter decremented on tick moves at the same edge as now. shaper_tick follows
// tick while time is valid and a tick made from clk_core while it is not.
module eqs_time (
  input  logic        clk_ptp,
  input  logic        rst_ptp_n,
  input  logic [39:0] ptp_time,
  input  logic        clk,
  input  logic        rst,
  output logic [39:0] now,
  output logic        time_valid,
  output logic        tick,
  output logic        shaper_tick
);

  logic [39:0] captured_time;
  logic        captured_valid;
  logic [39:0] gray_time;
  logic        source_valid;
  logic        source_released;

  eqs_time_capture u_capture (
    .clk_ptp(clk_ptp),
    .rst_ptp_n(rst_ptp_n),
    .ptp_time(ptp_time),
    .captured_time(captured_time),
    .captured_valid(captured_valid)
  );

  // Crossing into clk_core
  eqs_sync_noreset #(
    .WIDTH(40)
  ) u_time_sync (
    .clk(clk),
    .async_in(captured_time),
    .sync_out(gray_time)
  );

  eqs_sync u_valid_sync (
    .clk(clk),
    .rst(rst),
    .async_in(captured_valid),
    .sync_out(source_valid)
  );

  // The raw reset also drops time at once, even if clk_ptp stops
  eqs_sync u_reset_status_sync (
    .clk(clk),
    .rst(rst),
    .async_in(rst_ptp_n),
    .sync_out(source_released)
  );

  // Gray to binary: suffix XOR over the 40 bits, six levels
  (* keep *) logic [39:0] suffix_parity [7];

  assign suffix_parity[0] = gray_time;

  for (genvar level = 0; level < 6; level++) begin : g_parity
    for (genvar bit_index = 0; bit_index < 40; bit_index++) begin : g_bit
      if (bit_index + (1 << level) < 40) begin : g_combine
        assign suffix_parity[level+1][bit_index] = suffix_parity[level][bit_index]
                                                 ^ suffix_parity[level][bit_index + (1 << level)];
      end else begin : g_pass
        assign suffix_parity[level+1][bit_index] = suffix_parity[level][bit_index];
      end
    end
  end

  logic [39:0] sample;
  logic        sample_valid;

  always_ff @(posedge clk) begin
    sample <= suffix_parity[6];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= source_valid & source_released;
    end
  end

  // Sample against now: equal, or exactly one more
  logic same;
  logic step;
  logic sample_ok;

  assign same = (sample == now);

  eqs_successor #(
    .WIDTH(40)
  ) u_step (
    .value(sample),
    .previous(now),
    .successor(step)
  );

  assign sample_ok = same | step;

  // Accepted time
  logic tracking;
  logic accept;
  logic tick_next;

  assign accept = sample_valid & tracking & sample_ok;
  assign tick_next = accept & time_valid & !same & !tick;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      tracking <= 1'b0;
      time_valid <= 1'b0;
      tick <= 1'b0;
    end else begin
      if (sample_valid & (!time_valid | tick)) begin
        now <= sample;
      end
      tracking <= sample_valid;
      time_valid <= accept;
      tick <= tick_next;
    end
  end

  // Shaper tick. Without valid time we add 5/32 of a tick each cycle, since 8 ns is 6.4
  // cycles of clk_core at 800 MHz, and tick on the carry. Every tick of time restarts the
  // count, so a switch between the two sources gains or loses one tick at most.
  logic [4:0] tick_phase;
  logic [5:0] tick_phase_next;

  assign tick_phase_next = {1'b0, tick_phase} + 6'd5;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_phase <= '0;
      shaper_tick <= 1'b0;
    end else begin
      tick_phase <= tick ? 5'd0 : tick_phase_next[4:0];
      shaper_tick <= tick_next | (!time_valid & tick_phase_next[5]);
    end
  end

endmodule
