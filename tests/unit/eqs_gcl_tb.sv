// Unit testbench of eqs_gcl against a model of the list timing
`timescale 1ns/1ps
module eqs_gcl_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [39:0]  now = 40'd5000;
  logic         time_valid = 1'b0;
  logic         tick = 1'b0;
  logic [63:0]  gate_open;
  logic [639:0] open_ticks;
  logic         reg_valid = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_done;
  logic [31:0]  reg_rdata;
  logic         reg_err;

  eqs_gcl dut (.*);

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

  // Time source: tick in the last cycle of each tick, 6 or 7 cycles apart
  int tick_phase = 0;
  int tick_period = 6;
  always @(posedge clk) begin
    if (tick) begin
      now <= now + 40'd1;
    end
    tick_phase <= tick_phase + 1;
    tick <= 1'b0;
    if (tick_phase + 1 >= tick_period) begin
      tick_phase <= 0;
      tick <= 1'b1;
      tick_period <= ($urandom_range(0, 4) == 0) ? 7 : 6;
    end
  end

  int errors = 0;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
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
    reg_wdata = 'x;
    while (!reg_done) @(negedge clk);
    rdata = reg_rdata;
    err = reg_err;
    access_active = 1'b0;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] r;
    logic e;
    access(1'b1, address, data, r, e);
    if (e) begin
      $display("ERROR write %h refused", address);
      errors++;
    end
  endtask

  task automatic write_refused(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] r;
    logic e;
    access(1'b1, address, data, r, e);
    if (!e || r != 0) begin
      $display("ERROR write %h = %h not refused", address, data);
      errors++;
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] r;
    logic e;
    access(1'b0, address, '0, r, e);
    if (e || r !== value) begin
      $display("ERROR read %h = %h err %b, expected %h", address, r, e, value);
      errors++;
    end
  endtask

  // Model of each port's list
  int          model_length [8];
  int          model_cycle [8];
  int          model_interval [8][32];
  logic [7:0]  model_gates [8][32];
  logic [7:0]  model_default [8];
  logic        model_running [8];
  longint      model_start [8];
  longint      model_base [8];

  function automatic logic [7:0] gates_at(int p, longint t);
    longint position;
    longint sum;
    position = (t - model_start[p]) % model_cycle[p];
    sum = 0;
    for (int e = 0; e < model_length[p]; e++) begin
      if (e == model_length[p] - 1) return model_gates[p][e];
      if (position < sum + model_interval[p][e]) return model_gates[p][e];
      sum += model_interval[p][e];
      if (sum >= model_cycle[p]) return model_gates[p][e];
    end
    return model_gates[p][0];
  endfunction

  // Ticks from t until class c closes, up to 1023
  function automatic int close_distance(int p, int c, longint t);
    for (int d = 0; d < 1023; d++) begin
      if (!gates_at(p, t + d)[c]) return d;
    end
    return 1023;
  endfunction

  task automatic program_list(int p, int length, int cycle, longint base, logic [7:0] defaults);
    write_ok(16'h0101 + 16'(32 * p), 32'(length));
    write_ok(16'h0102 + 16'(32 * p), 32'(cycle));
    write_ok(16'h0103 + 16'(32 * p), base[31:0]);
    write_ok(16'h0104 + 16'(32 * p), {24'd0, base[39:32]});
    write_ok(16'h0105 + 16'(32 * p), {24'd0, defaults});
    model_default[p] = defaults;
    model_base[p] = base;
    settle = 3;
    for (int e = 0; e < length; e++) begin
      write_ok(16'h2000 + 16'(32 * p + e), {model_gates[p][e], 24'(model_interval[p][e])});
    end
    model_length[p] = length;
    model_cycle[p] = cycle;
    model_default[p] = defaults;
  endtask

  // Checks every cycle
  int exact_checks = 0;
  int bound_checks = 0;
  longint last_change [8];
  logic [7:0] previous_model [8];

  int settle = 0;
  logic [7:0] restarting = '0;
  longint restart_deadline [8];

  // Ticks from now within which a list must start: up to its base when that
  // lies ahead, else one cycle plus a tick for every four cycles its search
  // steps over, plus margin
  function automatic longint search_ticks(int p);
    longint behind;
    behind = longint'(now) - model_base[p];
    if (behind < 0) begin
      return 10 - behind;
    end
    return model_cycle[p] + behind / model_cycle[p] / 4 + 10;
  endfunction

  // After time returns, a list must restart at one of its cycle starts, and
  // its own search alone sets the time it takes
  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (restarting[p] && dut.list_started[p]) begin
        if ((now - model_start[p]) % model_cycle[p] != 0) begin
          $display("ERROR port %0d restarted at %0d, off its cycle", p, now);
          errors++;
        end
        restarting[p] <= 1'b0;
      end else if (restarting[p] && now > restart_deadline[p]) begin
        $display("ERROR port %0d not restarted by %0d", p, restart_deadline[p]);
        errors++;
        restarting[p] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (settle > 0) begin
      settle <= settle - 1;
    end
    if (!rst && settle == 0) begin
      for (int p = 0; p < 8; p++) begin
        logic [7:0] expected;
        if (model_running[p] && time_valid && now >= model_start[p] && (!restarting[p] || dut.list_started[p])) begin
          expected = gates_at(p, now);
        end else begin
          expected = model_default[p];
        end
        if (expected != previous_model[p]) begin
          last_change[p] = now;
        end
        previous_model[p] = expected;
        if (gate_open[8*p +: 8] !== expected) begin
          $display("ERROR %0t port %0d now %0d gates %h expected %h", $time, p, now, gate_open[8*p +: 8], expected);
          errors++;
        end
        if (model_running[p] && time_valid && now >= model_start[p] && (!restarting[p] || dut.list_started[p])) begin
          for (int c = 0; c < 8; c++) begin
            int bound;
            int truth;
            bound = open_ticks[80*p + 10*c +: 10];
            if (expected[c]) begin
              truth = close_distance(p, c, now);
              bound_checks++;
              if (bound > truth) begin
                $display("ERROR %0t port %0d class %0d now %0d open_ticks %0d above %0d", $time, p, c, now, bound, truth);
                errors++;
              end
              // Settled: exact for lists of long entries
              if (now - last_change[p] > 60 && model_interval[p][0] >= 32 && bound != truth && !(truth == 1023 && bound >= 1022)) begin
                $display("ERROR %0t port %0d class %0d now %0d open_ticks %0d, exact %0d", $time, p, c, now, bound, truth);
                errors++;
              end else if (now - last_change[p] > 60) begin
                exact_checks++;
              end
            end else if (bound != 0) begin
              $display("ERROR port %0d class %0d closed with open_ticks %0d", p, c, bound);
              errors++;
            end
          end
        end
      end
    end
  end

  // Watch for the started bit to learn the start tick of a past base
  task automatic wait_started(int p, longint deadline);
    while (!dut.list_started[p]) begin
      @(posedge clk);
      if (now > deadline) begin
        $display("ERROR port %0d not started by %0d", p, deadline);
        errors++;
        return;
      end
    end
  endtask

  initial begin
    for (int p = 0; p < 8; p++) begin
      model_default[p] = 8'hFF;
      model_running[p] = 1'b0;
      previous_model[p] = 8'hFF;
      last_change[p] = 0;
      model_interval[p][0] = 100;
    end
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);
    time_valid = 1'b1;

    // Reset values and refusals
    read_expect(16'h0101, 32'd1);
    read_expect(16'h0102, 32'd4);
    read_expect(16'h0105, 32'hFF);
    write_refused(16'h0101, 32'd0);
    write_refused(16'h0101, 32'd33);
    write_refused(16'h0102, 32'd3);
    write_refused(16'h2000, 32'h0100_0003);
    write_refused(16'h0106, 32'd1);
    write_refused(16'h3000, 32'd1);

    // Port 3: base beyond the reach of the interval counter, so its start search
    // keeps giving way to the other ports
    model_interval[3][0] = 50;
    model_gates[3][0] = 8'h0F;
    program_list(3, 1, 50, now + 40'h200_0000, 8'h3C);
    model_start[3] = now + 40'h200_0000;
    write_ok(16'h0160, 32'd1);
    model_running[3] = 1'b1;

    // Port 4: base about 2^39 ticks back with a cycle of 4, so its search takes
    // minutes and the list never starts here. The other searches must not wait
    // for it.
    model_interval[4][0] = 4;
    model_gates[4][0] = 8'hF0;
    program_list(4, 1, 4, now + 40'h80_0000_1000, 8'h5A);
    write_ok(16'h0180, 32'd1);

    // Port 0: ten entries of 100 ticks; class 1 open in entries 0 and 2, class 2 in
    // 0 to 7, class 7 in all of them, class 0 in entry 5 only
    for (int e = 0; e < 10; e++) begin
      model_interval[0][e] = 100;
      model_gates[0][e] = 8'h80 | ((e == 0 || e == 2) ? 8'h02 : 8'h00) | ((e <= 7) ? 8'h04 : 8'h00)
                        | ((e == 5) ? 8'h01 : 8'h00);
    end
    program_list(0, 10, 1000, now + 200, 8'h0F);
    read_expect(16'h2002, {8'h86, 24'd100});
    model_start[0] = now + 200;
    // now moved on during programming, so take the base just written
    begin
      logic [31:0] low;
      logic [31:0] high;
      logic e;
      access(1'b0, 16'h0103, '0, low, e);
      access(1'b0, 16'h0104, '0, high, e);
      model_start[0] = {high[7:0], low};
    end
    write_ok(16'h0100, 32'd1);
    settle = 3;
    model_running[0] = 1'b1;
    write_refused(16'h2001, 32'h0100_0010);
    write_refused(16'h0102, 32'd500);

    // Port 1: cycle shorter than the entries, so the third entry is cut to one tick
    model_interval[1][0] = 40;
    model_gates[1][0] = 8'h11;
    model_interval[1][1] = 40;
    model_gates[1][1] = 8'h12;
    model_interval[1][2] = 40;
    model_gates[1][2] = 8'h14;
    program_list(1, 3, 81, now + 100, 8'hA5);
    model_start[1] = now + 100 - 6;
    begin
      logic [31:0] low;
      logic e;
      access(1'b0, 16'h0123, '0, low, e);
      model_start[1] = {8'd0, low};
    end
    write_ok(16'h0120, 32'd1);
    settle = 3;
    model_running[1] = 1'b1;

    // Port 2: base far in the past, short entries and a last entry stretched to the
    // end of the cycle
    model_interval[2][0] = 4;
    model_gates[2][0] = 8'h03;
    model_interval[2][1] = 5;
    model_gates[2][1] = 8'h01;
    model_interval[2][2] = 6;
    model_gates[2][2] = 8'h02;
    program_list(2, 3, 23, 40'd17, 8'h00);
    write_ok(16'h0140, 32'd1);
    wait_started(2, now + search_ticks(2));
    model_start[2] = 17 + ((now - 17) / 23) * 23;
    settle = 3;
    model_running[2] = 1'b1;
    read_expect(16'h0140, 32'd3);
    pointer_lists();

    // Port 5: base 50 ticks back, so the first cycle starts within one cycle time
    model_interval[5][0] = 60;
    model_gates[5][0] = 8'h33;
    model_interval[5][1] = 60;
    model_gates[5][1] = 8'hCC;
    program_list(5, 2, 120, now - 50, 8'h81);
    begin
      logic [31:0] low;
      logic e;
      access(1'b0, 16'h01A3, '0, low, e);
      model_start[5] = {8'd0, low};
    end
    write_ok(16'h01A0, 32'd1);
    wait_started(5, now + 120);
    if ((now - model_start[5]) % 120 != 0) begin
      $display("ERROR port 5 started at %0d, off its cycle", now);
      errors++;
    end
    settle = 3;
    model_running[5] = 1'b1;

    repeat (3000 * 7) @(posedge clk);

    // Stop port 1: defaults within a few cycles
    write_ok(16'h0120, 32'd0);
    settle = 3;
    model_running[1] = 1'b0;

    // Time invalid for a while, then lists restart at a cycle start
    repeat (100) @(posedge clk);
    @(negedge clk);
    time_valid = 1'b0;
    settle = 3;
    repeat (20) @(posedge clk);
    @(negedge clk);
    time_valid = 1'b1;
    for (int p = 0; p < 8; p++) begin
      restarting[p] = model_running[p];
      if (model_running[p]) begin
        restart_deadline[p] = now + search_ticks(p);
      end
    end
    repeat (2000 * 7) @(posedge clk);

    if (dut.list_started[3]) begin
      $display("ERROR port 3 started early");
      errors++;
    end
    if (dut.list_started[4]) begin
      $display("ERROR port 4 started");
      errors++;
    end
    $display("bound checks %0d, exact checks %0d", bound_checks, exact_checks);
    if (errors == 0 && exact_checks > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Lists in which the read-ahead pointer must stay in step without a restart.
  // Port 6 has 32 entries of 4 ticks with class 7 open only in entries 29 to 31
  // and no class opening in 30 or 31, so read results meet entry changes there.
  // On port 7 the pointer passes the 100-tick entry of class 1 during the 900-tick
  // entry, and nothing opens in the 100- or 1,100-tick entries that follow. Its
  // first entry is kept under 32 ticks to leave out the settled check, because a
  // bound far from the close may sit two ticks under 1023 between reads.
  task automatic pointer_lists();
    longint base;

    for (int e = 0; e < 32; e++) begin
      model_interval[6][e] = 4;
      model_gates[6][e] = (e >= 29) ? {1'b1, model_gates[6][28][6:0]} : {1'b0, 7'(e * 29 + 7) ^ 7'(e << 2)};
    end
    base = now + 400;
    program_list(6, 32, 128, base, 8'h7F);
    model_start[6] = base;
    write_ok(16'h01C0, 32'd1);
    settle = 3;
    model_running[6] = 1'b1;

    model_interval[7][0] = 20;
    model_gates[7][0] = 8'h02;
    model_interval[7][1] = 900;
    model_gates[7][1] = 8'h06;
    model_interval[7][2] = 100;
    model_gates[7][2] = 8'h02;
    model_interval[7][3] = 1100;
    model_gates[7][3] = 8'h02;
    model_interval[7][4] = 180;
    model_gates[7][4] = 8'h00;
    base = now + 200;
    program_list(7, 5, 2300, base, 8'hFD);
    model_start[7] = base;
    write_ok(16'h01E0, 32'd1);
    settle = 3;
    model_running[7] = 1'b1;
  endtask

endmodule
