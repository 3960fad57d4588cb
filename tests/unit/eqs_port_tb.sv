// Unit testbench of eqs_port
`timescale 1ns / 1ps

module eqs_port_tb;

  localparam int SHAPED = 4;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [61:0] in_entry = '0;
  logic        credit_return;
  logic        report_valid;
  logic [2:0]  report_class;
  logic        tick = 1'b0;
  logic [7:0]  gate_open = 8'hff;
  logic [79:0] open_ticks = {8{10'd1023}};
  logic        tx_valid;
  logic [31:0] tx_data;
  logic        tx_ready = 1'b0;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [4:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        busy;

  eqs_port #(
    .SHAPED_CLASSES(SHAPED)
  ) dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_entry(in_entry),
    .credit_return(credit_return),
    .report_valid(report_valid),
    .report_class(report_class),
    .shaper_tick(tick),
    .gate_open(gate_open),
    .open_ticks(open_ticks),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_ready(tx_ready),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .busy(busy)
  );

  always #0.625 clk = !clk;

  // Bench state
  int          errors = 0;
  int          cycle = 0;
  int          credits = 6;
  int          commits = 0;
  int          reports = 0;
  int          pushed = 0;
  int          returned = 0;
  int          held [8];
  logic [63:0] expected [8][$];
  int          pushed_at [8][$];
  logic [7:0]  gate_at [int];
  logic        second = 1'b0;
  logic [31:0] low_word;
  int          commit_cycle = -1;
  logic        check_priority = 1'b0;
  int          priority_age = 24;
  logic        pending_report = 1'b0;
  logic [2:0]  pending_class;
  int          seed = 1;
  int          held_cycles = 0;
  int          commit_log_cycle [$];
  int          commit_log_class [$];

  function automatic logic [9:0] frame_ticks(input int length);
    return 10'((length + 20 + 24) / 25);
  endfunction

  function automatic logic [61:0] make_entry(input int handle, input int length, input int class_id,
                                             input int tag);
    return {15'(tag), frame_ticks(length), 3'(class_id), 14'(length), 20'(handle)};
  endfunction

  task automatic fail(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // Monitor on every rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    gate_at[cycle] = gate_open;
    if (!rst) begin
      // The region clock must keep running while the port holds a descriptor
      held_cycles = (pushed != commits) ? held_cycles + 1 : 0;
      if (held_cycles > 2 && !busy) begin
        fail("busy low while the port holds a descriptor");
      end
      if (credit_return) begin
        credits++;
        returned++;
      end
      if (pending_report) begin
        if (!report_valid) begin
          fail("missing issue report");
        end
        pending_class = report_class;
        reports++;
      end else if (report_valid) begin
        fail("report without commit");
      end
      pending_report = 1'b0;
      if (tx_valid && tx_ready) begin
        if (!second) begin
          low_word = tx_data;
          second = 1'b1;
          pending_report = 1'b1;
          commit_cycle = cycle;
          commits++;
        end else begin
          logic [63:0] word;
          int          class_id;
          word = {tx_data, low_word};
          class_id = int'(word[36:34]);
          second = 1'b0;
          commit_log_cycle.push_back(commit_cycle);
          commit_log_class.push_back(class_id);
          if (pending_class != 3'(class_id)) begin
            fail("issue report class");
          end
          if (word[48:37] != 12'h000) begin
            fail("egress word zero field set");
          end
          if (expected[class_id].size() == 0) begin
            fail($sformatf("class %0d committed with nothing queued", class_id));
          end else begin
            if (word != expected[class_id][0]) begin
              fail($sformatf("class %0d order or data: got %h expected %h", class_id, word,
                             expected[class_id][0]));
            end
            void'(expected[class_id].pop_front());
            void'(pushed_at[class_id].pop_front());
            held[class_id]--;
          end
          // The pick that made this offer saw the gates of the cycle before the commit
          if (!gate_at[commit_cycle - 1][class_id]) begin
            fail($sformatf("class %0d committed through a closed gate", class_id));
          end
          if (check_priority) begin
            for (int h = class_id + 1; h < 8; h++) begin
              // The guard of a class sees its gate two cycles after the pick does
              if (pushed_at[h].size() != 0 && gate_at[commit_cycle - 1][h]
                  && gate_at[commit_cycle - 2][h] && gate_at[commit_cycle - 3][h]
                  && commit_cycle - 1 - pushed_at[h][0] > priority_age) begin
                fail($sformatf("class %0d committed while class %0d waited", class_id, h));
              end
            end
          end
        end
      end
    end
  end

  // Stimulus helpers, driven after the falling edge
  task automatic step(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic push(input int class_id, input int length);
    logic [61:0] entry;
    while (credits == 0) begin
      step();
    end
    entry = make_entry(pushed, length, class_id, (pushed * 7) & 32'h7fff);
    in_valid = 1'b1;
    in_entry = entry;
    credits--;
    pushed++;
    held[class_id]++;
    expected[class_id].push_back({entry[61:47], 12'h000, 3'(class_id), entry[33:0]});
    pushed_at[class_id].push_back(cycle);
    step();
    in_valid = 1'b0;
  endtask

  task automatic register_access(input logic write, input logic [4:0] offset, input logic [31:0] data,
                                 output logic [31:0] rdata, output logic err);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = offset;
    reg_wdata = data;
    step();
    reg_valid = 1'b0;
    while (!reg_done) begin
      step();
    end
    rdata = reg_rdata;
    err = reg_err;
    step();
  endtask

  task automatic write_register(input logic [4:0] offset, input logic [31:0] data);
    logic [31:0] rdata;
    logic        err;
    register_access(1'b1, offset, data, rdata, err);
    if (err) begin
      fail($sformatf("write to offset %h refused", offset));
    end
  endtask

  task automatic read_register(input logic [4:0] offset, output logic [31:0] rdata);
    logic err;
    register_access(1'b0, offset, 32'h0, rdata, err);
    if (err) begin
      fail($sformatf("read of offset %h refused", offset));
    end
  endtask

  task automatic expect_refused(input logic write, input logic [4:0] offset);
    logic [31:0] rdata;
    logic        err;
    register_access(write, offset, 32'hffffffff, rdata, err);
    if (!err || rdata != 0) begin
      fail($sformatf("access to offset %h not refused", offset));
    end
  endtask

  task automatic drain(input int limit = 4000);
    int waited = 0;
    tx_ready = 1'b1;
    while ((commits != pushed || second) && waited < limit) begin
      step();
      waited++;
    end
    if (commits != pushed) begin
      fail($sformatf("drain: %0d of %0d committed", commits, pushed));
    end
    step(8);
  endtask

  task automatic pulse_tick();
    tick = 1'b1;
    step();
    tick = 1'b0;
  endtask

  task automatic reset_dut();
    rst = 1'b1;
    step(4);
    rst = 1'b0;
    step(2);
  endtask

  // Latency: the input register takes the entry at edge 5 of the block count, so the
  // first beat must show three edges later.
  task automatic test_latency();
    int sampled;
    int shown;
    tx_ready = 1'b0;
    in_valid = 1'b1;
    in_entry = make_entry(pushed, 64, 5, 1);
    expected[5].push_back({15'd1, 12'h000, 3'd5, 14'd64, 20'(pushed)});
    pushed_at[5].push_back(cycle);
    held[5]++;
    credits--;
    pushed++;
    @(posedge clk);
    sampled = cycle;
    @(negedge clk);
    in_valid = 1'b0;
    while (!tx_valid) begin
      @(posedge clk);
    end
    shown = cycle;
    if (shown - sampled != 3) begin
      fail($sformatf("latency: first beat %0d edges after the input register, expected 3",
                     shown - sampled));
    end
    drain();
  endtask

  // One class with a standing backlog must commit one descriptor every two cycles
  task automatic test_throughput();
    int start;
    int window_commits;
    tx_ready = 1'b0;
    for (int i = 0; i < 34; i++) begin
      push(2, 64 + i);
    end
    step(40);
    tx_ready = 1'b1;
    step(4);
    start = commits;
    for (int i = 0; i < 500; i++) begin
      if (held[2] < 34) begin
        push(2, 100);
      end else begin
        step();
      end
      step();
    end
    window_commits = commits - start;
    $display("throughput: %0d commits in 1000 cycles", window_commits);
    if (window_commits < 499) begin
      fail("throughput below one commit every two cycles");
    end
    drain();
  endtask

  // A burst for one class, taken on successive edges, commits one descriptor every two
  // cycles, and a lower class with a backlog gets no slot in between. The third descriptor
  // reaches its head cache through the ring, so its refill must land with its guard bit at
  // the edge that commits the second.
  task automatic test_back_to_back();
    tx_ready = 1'b1;
    for (int count = 3; count <= 6; count++) begin
      for (int phase = 0; phase < 3; phase++) begin
        int first;
        int burst [$];
        if (phase != 0) begin
          tx_ready = 1'b0;
          for (int i = 0; i < 30; i++) begin
            push(1, 64);
          end
        end
        while (credits != 6) begin
          step();
        end
        tx_ready = 1'b1;
        step(phase);
        first = commit_log_cycle.size();
        for (int i = 0; i < count; i++) begin
          push(6, 100);
        end
        drain();
        for (int i = first; i < commit_log_cycle.size(); i++) begin
          if (commit_log_class[i] == 6) begin
            burst.push_back(i);
          end
        end
        if (burst.size() != count) begin
          fail($sformatf("back to back: %0d of %0d committed", burst.size(), count));
          continue;
        end
        for (int i = 1; i < count; i++) begin
          if (commit_log_cycle[burst[i]] - commit_log_cycle[burst[i - 1]] != 2) begin
            fail($sformatf("back to back, %0d descriptors, phase %0d: descriptor %0d committed %0d cycles after the one ahead",
                           count, phase, i, commit_log_cycle[burst[i]] - commit_log_cycle[burst[i - 1]]));
          end
        end
        for (int i = burst[0]; i < burst[count - 1]; i++) begin
          if (commit_log_class[i] != 6) begin
            fail($sformatf("back to back, %0d descriptors, phase %0d: class %0d committed inside the burst",
                           count, phase, commit_log_class[i]));
          end
        end
      end
    end
  endtask

  // The guard bit that a refill brings with it: a third descriptor that does not fit stays
  // behind two that do, and one that fits exactly follows them two cycles apart
  task automatic test_refill_guard();
    int need;
    int first;
    need = 10 + int'(frame_ticks(1500)) + 2;
    tx_ready = 1'b1;
    for (int fits = 0; fits < 2; fits++) begin
      open_ticks[10*4 +: 10] = 10'(need - 1 + fits);
      step(4);
      first = commit_log_cycle.size();
      push(4, 64);
      push(4, 64);
      push(4, 1500);
      step(30);
      if (commit_log_cycle.size() != first + 2 + fits) begin
        fail($sformatf("refill guard: %0d of 3 committed with open_ticks %0d", commit_log_cycle.size() - first, need - 1 + fits));
      end else if (fits == 1 && commit_log_cycle[first + 2] - commit_log_cycle[first + 1] != 2) begin
        fail("refill guard: a frame that fits waited");
      end
      open_ticks[10*4 +: 10] = 10'd1023;
      drain();
    end
  endtask

  // Guard: a frame needs open_ticks >= latency + frame_ticks + 2
  task automatic test_guard();
    int need;
    int start;
    need = 10 + int'(frame_ticks(1500)) + 2;
    open_ticks[10*1 +: 10] = 10'(need - 1);
    tx_ready = 1'b1;
    start = commits;
    step(4);
    push(1, 1500);
    step(30);
    if (commits != start) begin
      fail("guard passed a frame that does not fit");
    end
    open_ticks[10*1 +: 10] = 10'(need);
    step(10);
    if (commits != start + 1) begin
      fail("guard held a frame that fits");
    end
    open_ticks[10*1 +: 10] = 10'd1023;
    drain();
  endtask

  // Shaper: charge on commit, idle slope per tick while waiting or negative, zero when empty
  task automatic test_shaper();
    logic [31:0] value;
    logic [31:0] frozen_value;
    int          slope;
    int          start;
    int          ticks;
    slope = 1000;
    write_register(5'h11, 32'(slope << 4) | 32'(4 << 1) | 32'd1);
    read_register(5'h11, value);
    if (value != (32'(slope << 4) | 32'(4 << 1) | 32'd1)) begin
      fail("SHAPER_CONTROL read-back");
    end
    tx_ready = 1'b1;
    start = commits;
    push(4, 480);
    push(4, 480);
    step(12);
    if (commits != start + 1) begin
      fail("shaped class sent past negative credit");
    end
    read_register(5'h19, value);
    if (value != 32'(-500 * 256)) begin
      fail($sformatf("credit after charge %0d", $signed(value)));
    end
    ticks = 1;
    while (commits == start + 1 && ticks < 200) begin
      pulse_tick();
      step(5);
      ticks++;
    end
    // One tick per pass, counted from 1, so the credit reached zero on the last one
    if (ticks != (500 * 256 + slope - 1) / slope + 1) begin
      fail($sformatf("second frame after %0d ticks", ticks));
    end
    step(10);
    read_register(5'h19, value);
    if ($signed(value) >= 0) begin
      fail("credit not negative after the second frame");
    end
    read_register(5'h19, value);
    frozen_value = value;
    gate_open[4] = 1'b0;
    repeat (10) begin
      pulse_tick();
      step(5);
    end
    read_register(5'h19, value);
    if (value != frozen_value) begin
      fail("credit moved while the gate was closed");
    end
    gate_open[4] = 1'b1;
    while ($signed(value) < 0) begin
      pulse_tick();
      step(5);
      read_register(5'h19, value);
    end
    if (value != 0) begin
      fail($sformatf("credit of an empty class not zero: %0d", $signed(value)));
    end
    write_register(5'h11, 32'h0);
    drain();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    read_register(5'h06, value);
    if (value != 32'd10) begin
      fail("EGRESS_LATENCY reset value");
    end
    write_register(5'h06, 32'h1ff);
    read_register(5'h06, value);
    if (value != 32'hff) begin
      fail("EGRESS_LATENCY write");
    end
    write_register(5'h06, 32'd10);
    read_register(5'h07, value);
    if (value != 32'(commits)) begin
      fail($sformatf("ISSUE_COUNT %0d, expected %0d", value, commits));
    end
    write_register(5'h07, 32'h5);
    read_register(5'h07, value);
    if (value != 0) begin
      fail("ISSUE_COUNT clear");
    end
    expect_refused(1'b0, 5'h00);
    expect_refused(1'b1, 5'h08);
    expect_refused(1'b0, 5'(16 + SHAPED));
    expect_refused(1'b0, 5'(24 + SHAPED));
    expect_refused(1'b1, 5'h18);
    read_register(5'h18, value);
    if (value != 0) begin
      fail("idle credit not zero");
    end
  endtask

  // Random traffic over all classes with gates, backpressure and a held link
  task automatic test_random(input int cycles);
    check_priority = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      int class_id;
      class_id = $urandom_range(7, 0);
      if ($urandom_range(9, 0) < 2) begin
        gate_open[$urandom_range(7, 0)] = $urandom_range(3, 0) != 0;
      end
      tx_ready = (i % 400 < 300) ? ($urandom_range(3, 0) != 0) : 1'b0;
      if ($urandom_range(2, 0) == 0 && credits != 0 && held[class_id] < 34) begin
        push(class_id, $urandom_range(1500, 1));
      end else begin
        step();
      end
    end
    check_priority = 1'b0;
    gate_open = 8'hff;
    drain();
    $display("random: %0d descriptors committed", commits);
  endtask

  initial begin
    for (int c = 0; c < 8; c++) begin
      held[c] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    reset_dut();
    if (busy) begin
      fail("busy after reset");
    end
    test_registers();
    test_latency();
    test_throughput();
    test_back_to_back();
    test_guard();
    test_refill_guard();
    test_shaper();
    test_random(20000);
    test_registers();
    step(10);
    if (busy) begin
      fail("busy with an empty port");
    end
    if (returned != pushed || credits != 6) begin
      fail($sformatf("credits: %0d returned for %0d descriptors", returned, pushed));
    end
    if (reports != commits) begin
      fail("report count");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
