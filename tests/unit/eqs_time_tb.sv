// Unit testbench of eqs_time and eqs_schedules
`timescale 1ns/1ps
module eqs_time_tb;

  logic        clk_ptp = 1'b0;
  logic        clk = 1'b0;
  logic        rst_ptp_n = 1'b0;
  logic        rst = 1'b1;
  logic [39:0] count = 40'd1_000_000;
  logic [39:0] ptp_time;
  logic [39:0] now;
  logic        time_valid;
  logic        tick;
  logic        shaper_tick;

  assign ptp_time = count ^ (count >> 1);

  eqs_time dut (.*);

  logic [3:0]  phase;
  logic [3:0]  running;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [3:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_err;

  eqs_schedules u_schedules (.*);

  always #4.0 clk_ptp = !clk_ptp;
  always #0.625 clk = !clk;

  // Gated register clock: runs in reset, from before a request until the edge
  // after reg_done, and now and then at random
  logic clk_config;
  logic access_active = 1'b0;
  logic gate_enable = 1'b1;
  logic gate_latch = 1'b1;

  always @(posedge clk) begin
    gate_enable <= rst | access_active | ($urandom_range(0, 3) == 0);
  end

  always @(negedge clk) begin
    gate_latch <= gate_enable;
  end

  assign clk_config = clk & gate_latch;

  // The time-sync unit steps the count only in reset
  always @(posedge clk_ptp) begin
    if (rst_ptp_n) begin
      count <= count + 40'd1;
    end
  end

  int errors = 0;
  int ticks = 0;
  logic [39:0] previous_now;
  logic previous_tick;
  logic [39:0] last_now;

  // now advances by one at the edge after each tick cycle, and only then
  always @(posedge clk) begin
    previous_now <= now;
    previous_tick <= tick;
    if (!rst && time_valid) begin
      if (previous_tick && now != previous_now + 40'd1 && $past(time_valid)) begin
        $display("ERROR %0t now %0d after tick, was %0d", $time, now, previous_now);
        errors++;
      end
      if (!previous_tick && now != previous_now && $past(time_valid)) begin
        $display("ERROR %0t now moved without tick", $time);
        errors++;
      end
      if (tick) ticks++;
      // now trails the count at the port by the crossing only
      if (count - now > 3) begin
        $display("ERROR %0t now %0d count %0d", $time, now, count);
        errors++;
      end
    end
  end

  // The shapers' tick follows tick while time was valid in the cycle before, and comes 5 times
  // in 32 cycles otherwise. Ticks and cycles are counted from the first valid time.
  logic previous_valid = 1'b0;
  logic counting = 1'b0;
  int   count_cycles = 0;
  int   shaper_ticks = 0;
  int   window_cycles = 0;
  int   window_ticks = 0;
  int   since_shaper_tick = 0;
  int   longest_gap = 0;

  always @(posedge clk) begin
    previous_valid <= time_valid;
    if (rst) begin
      previous_valid <= 1'b0;
    end else begin
      if (previous_valid && shaper_tick !== tick) begin
        $display("ERROR %0t shaper tick %b, tick %b", $time, shaper_tick, tick);
        errors++;
      end
      if (time_valid) counting <= 1'b1;
      if (counting) begin
        count_cycles++;
        if (shaper_tick) shaper_ticks++;
        since_shaper_tick = shaper_tick ? 0 : since_shaper_tick + 1;
        if (since_shaper_tick > longest_gap) longest_gap = since_shaper_tick;
      end
      window_cycles++;
      if (shaper_tick) window_ticks++;
    end
  end

  task automatic check_window(input string name, input int cycles);
    window_cycles = 0;
    window_ticks = 0;
    repeat (cycles) @(posedge clk);
    // A tick and a half of slack for the count's phase at the window's ends
    if (window_ticks * 32 < window_cycles * 5 - 48 || window_ticks * 32 > window_cycles * 5 + 48) begin
      $display("ERROR %s: %0d shaper ticks in %0d cycles", name, window_ticks, window_cycles);
      errors++;
    end
  endtask

  task automatic access(input logic write, input logic [3:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic err);
    @(negedge clk);
    access_active = 1'b1;
    repeat (2) @(negedge clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_valid = 1'b0;
    while (!reg_done) @(negedge clk);
    rdata = reg_rdata;
    err = reg_err;
    access_active = 1'b0;
  endtask

  // Schedule model: phase from the start
  longint sched_start [4];
  int     sched_cycle [4];
  logic   sched_on [4];

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (sched_on[s] && time_valid && running[s] && now >= sched_start[s]) begin
        logic expected;
        expected = ((now - sched_start[s]) / sched_cycle[s]) % 2;
        if (phase[s] !== expected) begin
          $display("ERROR %0t schedule %0d now %0d phase %b expected %b", $time, s, now, phase[s], expected);
          errors++;
        end
      end else if (!running[s] && phase[s] !== 1'b0) begin
        $display("ERROR schedule %0d phase while stopped", s);
        errors++;
      end
    end
  end

  initial begin
    logic [31:0] r;
    logic e;
    for (int s = 0; s < 4; s++) sched_on[s] = 1'b0;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    check_window("before time is valid", 20);
    if (time_valid) begin
      $display("ERROR time valid during clk_ptp reset");
      errors++;
    end
    rst_ptp_n = 1'b1;
    repeat (100) @(posedge clk);
    if (!time_valid) begin
      $display("ERROR time not valid");
      errors++;
    end

    // Schedule 0: future base, T = 3; schedule 1: past base, T = 7; SCHED_CYCLE 0 refused
    access(1'b1, 4'd1, 32'd0, r, e);
    if (!e) begin $display("ERROR SCHED_CYCLE 0 taken"); errors++; end
    access(1'b0, 4'd1, 32'd0, r, e);
    if (r != 1) begin $display("ERROR SCHED_CYCLE reset %0d", r); errors++; end
    access(1'b1, 4'd1, 32'd3, r, e);
    sched_start[0] = now + 50;
    sched_cycle[0] = 3;
    access(1'b1, 4'd2, sched_start[0][31:0], r, e);
    access(1'b1, 4'd3, {24'd0, sched_start[0][39:32]}, r, e);
    access(1'b1, 4'd0, 32'd1, r, e);
    sched_on[0] = 1'b1;
    sched_cycle[1] = 7;
    sched_start[1] = 123;
    access(1'b1, 4'd5, 32'd7, r, e);
    access(1'b1, 4'd6, 32'd123, r, e);
    access(1'b1, 4'd4, 32'd1, r, e);
    while (!running[1]) @(posedge clk);
    if ((now - 123) % 7 != 0) begin
      $display("ERROR schedule 1 started at %0d", now);
      errors++;
    end
    sched_start[1] = 123;
    sched_on[1] = 1'b1;
    repeat (3000) @(posedge clk);
    if (!running[0]) begin $display("ERROR schedule 0 not running"); errors++; end

    // clk_ptp reset alone: time invalid within a few cycles, schedules stop
    @(negedge clk_ptp);
    rst_ptp_n = 1'b0;
    repeat (6) @(posedge clk);
    if (time_valid || running != 0) begin
      $display("ERROR time still valid after clk_ptp reset");
      errors++;
    end
    check_window("clk_ptp reset", 6400);
    count = count + 40'd5;
    repeat (40) @(posedge clk);
    rst_ptp_n = 1'b1;
    sched_on[1] = 1'b0;
    repeat (12000) @(posedge clk);
    if (!running[0]) begin $display("ERROR schedule 0 did not restart"); errors++; end

    // One tick gained or lost at each switch between the two sources
    $display("ticks %0d, shaper ticks %0d in %0d cycles, longest gap %0d", ticks, shaper_ticks,
             count_cycles, longest_gap);
    if (shaper_ticks * 32 < count_cycles * 5 - 3 * 32 || shaper_ticks * 32 > count_cycles * 5 + 3 * 32) begin
      $display("ERROR shaper ticks %0d in %0d cycles", shaper_ticks, count_cycles);
      errors++;
    end
    if (longest_gap > 14) begin
      $display("ERROR %0d cycles without a shaper tick", longest_gap);
      errors++;
    end

    if (errors == 0 && ticks > 600) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
