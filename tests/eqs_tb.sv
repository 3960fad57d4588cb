// Self-checking top-level testbench of eqs
`timescale 1ns/1ps

module eqs_tb;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_ptp = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ptp_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  real  core_period = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The time-sync unit may hold clk_ptp low
  bit ptp_clock_stopped = 1'b0;

  always #4.0 clk_ptp = ~clk_ptp & !ptp_clock_stopped;
  always #5.0 clk_cfg = ~clk_cfg;

  // Ports of the design
  logic         desc_valid = 1'b0;
  logic [63:0]  desc_data = '0;
  wire          desc_ready;
  wire          drop_valid;
  wire  [31:0]  drop_data;
  logic         drop_ready = 1'b1;
  wire  [7:0]   tx_valid;
  wire  [255:0] tx_data;
  logic [7:0]   tx_ready = 8'hFF;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire          cfg_err;
  wire  [31:0]  cfg_rdata;
  logic [39:0]  ptp_count = 40'd1000;
  wire  [39:0]  ptp_time = ptp_count ^ (ptp_count >> 1);
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;

  eqs dut (
    .clk_core   (clk_core),
    .clk_ptp    (clk_ptp),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_ptp_n  (rst_ptp_n),
    .rst_cfg_n  (rst_cfg_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .drop_valid (drop_valid),
    .drop_data  (drop_data),
    .drop_ready (drop_ready),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data),
    .tx_ready   (tx_ready),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_err    (cfg_err),
    .cfg_rdata  (cfg_rdata),
    .ptp_time   (ptp_time),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Constants of the specification
  localparam int MAX_SHAPERS = 6;
  localparam int CLASS_DEPTH = 34;
  localparam int TICK_TOL = 2;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0001;
  localparam logic [15:0] A_TIME_LOW = 16'h0002;
  localparam logic [15:0] A_TIME_HIGH = 16'h0003;
  localparam logic [15:0] A_ACCEPT = 16'h0004;
  localparam logic [15:0] A_DROP = 16'h0005;
  localparam logic [15:0] A_SCHED = 16'h0010;
  localparam logic [15:0] A_PORT = 16'h0100;
  localparam logic [15:0] A_STREAM = 16'h1000;
  localparam logic [15:0] A_ENTRY = 16'h2000;

  localparam int R_LIST_CONTROL = 0;
  localparam int R_LIST_LENGTH = 1;
  localparam int R_LIST_CYCLE = 2;
  localparam int R_LIST_BASE_LOW = 3;
  localparam int R_LIST_BASE_HIGH = 4;
  localparam int R_DEFAULT_GATES = 5;
  localparam int R_EGRESS_LATENCY = 6;
  localparam int R_ISSUE_COUNT = 7;
  localparam int R_MAX_FRAME = 8;
  localparam int R_SHAPER_CONTROL = 16;
  localparam int R_SHAPER_CREDIT = 24;

  function automatic logic [15:0] port_reg(int p, int r);
    return A_PORT + 16'(32 * p + r);
  endfunction

  // Run state
  string test_name = "workload";
  // Shapers of the build, from ID bits 11:8 at start-up
  int    shapers = 2;
  logic [31:0] id_value = 32'h4551_0201;
  int    errors = 0;
  longint cycle = 0;
  int    seed = 1;

  always @(posedge clk_core) cycle <= cycle + 1;

  always @(posedge clk_ptp) ptp_count <= ptp_count + 40'd1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL [%0t ns, cycle %0d, tick %0d] %s", $time / 1000.0, cycle, ptp_count, text);
  endtask

  function automatic longint sdiff(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] d;
    d = a - b;
    return longint'($signed(d));
  endfunction

  function automatic int wire_ticks(input int length);
    return (length + 20 + 24) / 25;
  endfunction

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_ticks(input int n);
    logic [39:0] target;
    target = ptp_count + 40'(n);
    while (sdiff(ptp_count, target) < 0)
      @(posedge clk_ptp);
  endtask

  // Register mirrors
  logic [31:0] m_stream [256];
  logic [31:0] m_stream_prev [256];
  time         m_stream_ack [256];
  logic        m_sched_run [4];
  logic [23:0] m_sched_cycle [4];
  logic [39:0] m_sched_base [4];
  logic [39:0] m_sched_amb_until [4];
  logic        m_list_run [8];
  logic [5:0]  m_list_length [8];
  logic [23:0] m_list_cycle [8];
  logic [39:0] m_list_base [8];
  logic [31:0] m_entry [8][32];
  logic [7:0]  m_default [8];
  logic [7:0]  m_latency [8];
  logic [13:0] m_max_frame [8][8];
  logic [16:0] m_shaper [8][MAX_SHAPERS];
  longint      m_plain_since [8];

  // Gate epochs: each holds two views, equal unless the state is in transition
  localparam int EPOCHS = 32;
  int          ep_count [8];
  int          list_entries = 32;
  bit          time_ok = 1'b1;
  logic [39:0] ep_start [8][EPOCHS];
  logic        ep_list [8][EPOCHS][2];
  logic [39:0] ep_base [8][EPOCHS][2];
  logic [23:0] ep_cycle [8][EPOCHS][2];
  logic [5:0]  ep_length [8][EPOCHS][2];
  logic [7:0]  ep_default [8][EPOCHS][2];
  logic [31:0] ep_entry [8][EPOCHS][2][32];
  logic        ep_either [8][EPOCHS];

  task automatic push_epoch(input int p, input logic [39:0] start, input bit either);
    int k;
    int prev;
    k = ep_count[p] % EPOCHS;
    prev = (ep_count[p] + EPOCHS - 1) % EPOCHS;
    ep_start[p][k] = start;
    ep_either[p][k] = either;
    // view 1 is the state before, view 0 the new one
    ep_list[p][k][1] = ep_list[p][prev][0];
    ep_base[p][k][1] = ep_base[p][prev][0];
    ep_cycle[p][k][1] = ep_cycle[p][prev][0];
    ep_length[p][k][1] = ep_length[p][prev][0];
    ep_default[p][k][1] = ep_default[p][prev][0];
    for (int e = 0; e < list_entries; e++)
      ep_entry[p][k][1][e] = ep_entry[p][prev][0][e];
    ep_list[p][k][0] = m_list_run[p] && time_ok;
    ep_base[p][k][0] = m_list_base[p];
    ep_cycle[p][k][0] = m_list_cycle[p];
    ep_length[p][k][0] = m_list_length[p];
    ep_default[p][k][0] = m_default[p];
    for (int e = 0; e < list_entries; e++)
      ep_entry[p][k][0][e] = m_entry[p][e];
    if (!either) begin
      ep_list[p][k][1] = ep_list[p][k][0];
      ep_base[p][k][1] = ep_base[p][k][0];
      ep_cycle[p][k][1] = ep_cycle[p][k][0];
      ep_length[p][k][1] = ep_length[p][k][0];
      ep_default[p][k][1] = ep_default[p][k][0];
      for (int e = 0; e < list_entries; e++)
        ep_entry[p][k][1][e] = ep_entry[p][k][0][e];
    end
    ep_count[p]++;
  endtask

  // A state change is ambiguous from its request to some ticks after its acknowledge
  task automatic gate_change(input int p, input logic [39:0] from_tick, input int settle_ticks);
    logic [39:0] settled;
    push_epoch(p, from_tick - 40'd1, 1'b1);
    settled = ptp_count + 40'(settle_ticks);
    push_epoch(p, settled, 1'b0);
    m_plain_since[p] = cycle + 40 + longint'(settle_ticks) * 7;
  endtask

  // Split form for register writes: ambiguous from the request, settled after the acknowledge
  task automatic gate_settle(input int p, input int settle_ticks);
    push_epoch(p, ptp_count + 40'(settle_ticks), 1'b0);
    m_plain_since[p] = cycle + 40 + longint'(settle_ticks) * 7;
  endtask

  function automatic int find_epoch(input int p, input logic [39:0] t);
    int first;
    first = (ep_count[p] > EPOCHS) ? ep_count[p] - EPOCHS : 0;
    for (int n = ep_count[p] - 1; n >= first; n--)
      if (sdiff(t, ep_start[p][n % EPOCHS]) >= 0)
        return n;
    return first;
  endfunction

  function automatic logic [7:0] view_gates(input int p, input int n, input int v, input logic [39:0] t);
    int k;
    longint since;
    longint offset;
    longint total;
    k = n % EPOCHS;
    if (!ep_list[p][k][v])
      return ep_default[p][k][v];
    since = sdiff(t, ep_base[p][k][v]);
    if (since < 0)
      return ep_default[p][k][v];
    offset = since % longint'(ep_cycle[p][k][v]);
    total = 0;
    for (int e = 0; e < list_entries; e++) begin
      if (e >= ep_length[p][k][v])
        return ep_entry[p][k][v][e - 1][31:24];
      total += longint'(ep_entry[p][k][v][e][23:0]);
      if (offset < total)
        return ep_entry[p][k][v][e][31:24];
    end
    return ep_entry[p][k][v][31][31:24];
  endfunction

  function automatic bit gate_may_be_open(input int p, input int q, input logic [39:0] t);
    int n;
    n = find_epoch(p, t);
    return view_gates(p, n, 0, t)[q] || view_gates(p, n, 1, t)[q];
  endfunction

  // Guard rule at the block's own commit tick, which lags the bench's t by up to TICK_TOL ticks: some t'
  // in [t-TOL, t] must keep the gate open for latency + wire ticks + 1. close is the first closed tick
  // from t on.
  function automatic int guard_check(input int p, input int q, input logic [39:0] t, input int length,
                                     input int latency, output logic [39:0] close);
    int n;
    int span;
    logic [39:0] first;
    bit closed [1024];
    bit fits;
    span = latency + wire_ticks(length) + 1;
    first = t - 40'(TICK_TOL);
    close = t + 40'(span);
    n = find_epoch(p, first);
    if (n != find_epoch(p, t + 40'(span)) || ep_either[p][n % EPOCHS])
      return -1;
    if (ep_list[p][n % EPOCHS][0] && sdiff(first, ep_base[p][n % EPOCHS][0]) < 0 &&
        sdiff(t + 40'(span), ep_base[p][n % EPOCHS][0]) >= 0)
      return -1;
    for (int u = 0; u < span + TICK_TOL && u < 1024; u++)
      closed[u] = !view_gates(p, n, 0, first + 40'(u))[q];
    for (int u = span + TICK_TOL - 1; u >= TICK_TOL; u--)
      if (u < 1024 && closed[u])
        close = first + 40'(u);
    for (int o = 0; o <= TICK_TOL; o++) begin
      fits = 1'b1;
      for (int u = o; u < o + span && u < 1024; u++)
        if (closed[u])
          fits = 1'b0;
      if (fits)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit sched_phase(input int s, input logic [39:0] t);
    longint since;
    if (!m_sched_run[s])
      return 1'b0;
    since = sdiff(t, m_sched_base[s]);
    if (since < 0)
      return 1'b0;
    return ((since / longint'(m_sched_cycle[s])) % 2) != 0;
  endfunction

  // What a descriptor accepted at tick t may meet: bit 0 phase 0, bit 1 phase 1, bit 2 a stopped schedule
  function automatic logic [2:0] sched_phases(input int s, input logic [39:0] t);
    logic [2:0] seen;
    seen = 3'b000;
    if (!m_sched_run[s] || !time_ok)
      seen[2] = 1'b1;
    else
      for (int d = -3; d <= 1; d++)
        if (sdiff(t + 40'(d), m_sched_base[s]) < 0)
          seen[2] = 1'b1;
        else
          seen[sched_phase(s, t + 40'(d))] = 1'b1;
    if (sdiff(m_sched_amb_until[s], t) > 0)
      seen = 3'b111;
    return seen;
  endfunction

  // Descriptor records, indexed by handle[15:0]
  localparam int RECORDS = 65536;
  bit          r_live [RECORDS];
  logic [63:0] r_desc [RECORDS];
  int          r_seq [RECORDS];
  longint      r_accept_cycle [RECORDS];
  logic [39:0] r_accept_tick [RECORDS];
  logic [7:0]  r_classes [RECORDS];
  logic [4:0]  r_reasons [RECORDS];
  int          r_occupancy [RECORDS];
  bit          r_in_case [RECORDS];
  longint      r_min_commit [RECORDS];
  longint      r_max_commit [RECORDS];
  longint      r_commit_cycle [RECORDS];
  logic [39:0] r_commit_tick [RECORDS];
  bit          r_single [RECORDS];

  int     accept_total = 0;
  int     live_count = 0;
  int     live_port_class [8][8];
  int     accept_since_clear = 0;
  int     drop_since_clear [5];
  int     issue_since_clear [8];
  int     drop_total = 0;
  int     drop_reason_total [5] = '{0, 0, 0, 0, 0};
  int     issue_total = 0;
  int     last_drop_seq = -1;
  int     last_commit_seq [8][8];
  longint recent_commit [8][8][4];
  // Oldest first per port and class, as a ring; retired entries are skipped
  int     ring_handle [64][128];
  int     ring_head [64];
  int     ring_tail [64];
  bit     check_priority = 1'b1;
  longint last_accept_cycle = 0;
  int     recent_handles [32];

  // Observed link sequences of the current directed case
  bit          case_active = 1'b0;
  logic [67:0] seen_all [$];
  logic [63:0] seen_word [9][1024];
  int          seen_count [9];

  // Latency
  int     latency_max = 0;
  bit     latency_track = 1'b0;

  function automatic int recent_commits(input int p, input int c, input longint now, input int window);
    int n;
    n = 0;
    for (int i = 0; i < 4; i++)
      if (recent_commit[p][c][i] > 0 && now - recent_commit[p][c][i] <= window)
        n++;
    return n;
  endfunction

  task automatic predict(input int h, input bit widen_only);
    logic [63:0] d;
    int port;
    int pcp;
    int length;
    int stream;
    logic [31:0] entries [2];
    int entry_count;
    logic [2:0] phases;
    logic [7:0] classes;
    logic [4:0] reasons;
    int c;
    d = r_desc[h];
    length = int'(d[33:20]);
    stream = int'(d[41:34]);
    port = int'(d[44:42]);
    pcp = int'(d[47:45]);
    classes = '0;
    reasons = '0;
    entries[0] = m_stream[stream];
    entries[1] = m_stream[stream];
    entry_count = 1;
    if ($time <= m_stream_ack[stream]) begin
      entries[1] = m_stream_prev[stream];
      entry_count = 2;
    end
    for (int e = 0; e < entry_count; e++) begin
      if (!d[48] || !entries[e][0]) begin
        classes[pcp] = 1'b1;
      end else if (length > int'(entries[e][14:1])) begin
        reasons[1] = 1'b1;
      end else begin
        phases = sched_phases(int'(entries[e][16:15]), r_accept_tick[h]);
        if (phases[2])
          classes[entries[e][19:17]] = 1'b1;
        for (int ph = 0; ph < 2; ph++) begin
          if (phases[ph]) begin
            if (!entries[e][23 + ph])
              reasons[2] = 1'b1;
            else
              classes[ph ? entries[e][22:20] : entries[e][19:17]] = 1'b1;
          end
        end
      end
    end
    for (c = 0; c < 8; c++) begin
      if (classes[c] && length > int'(m_max_frame[port][c])) begin
        classes[c] = 1'b0;
        reasons[3] = 1'b1;
      end
    end
    if (widen_only) begin
      for (c = 0; c < 8; c++)
        if (classes[c] && !r_classes[h][c])
          live_port_class[port][c]++;
      if ((classes | r_classes[h]) != r_classes[h] || (reasons | r_reasons[h]) != r_reasons[h])
        r_single[h] = 1'b0;
      r_classes[h] = r_classes[h] | classes;
      r_reasons[h] = r_reasons[h] | reasons;
      return;
    end
    r_classes[h] = classes;
    r_reasons[h] = reasons;
    r_occupancy[h] = 0;
    for (c = 0; c < 8; c++) begin
      if (classes[c]) begin
        if (live_port_class[port][c] + recent_commits(port, c, cycle, 24) > r_occupancy[h])
          r_occupancy[h] = live_port_class[port][c] + recent_commits(port, c, cycle, 24);
        live_port_class[port][c]++;
      end
    end
    r_single[h] = ($countones(classes) == 1 && reasons == 0);
    if (r_single[h]) begin
      for (c = 0; c < 8; c++) begin
        if (classes[c]) begin
          ring_handle[port * 8 + c][ring_tail[port * 8 + c] % 128] = h;
          ring_tail[port * 8 + c]++;
        end
      end
    end
  endtask

  task automatic accept(input logic [63:0] d);
    int h;
    h = int'(d[15:0]);
    if (r_live[h])
      fail($sformatf("bench reuses live handle %05h", d[19:0]));
    r_live[h] = 1'b1;
    r_desc[h] = d;
    r_seq[h] = accept_total;
    r_accept_cycle[h] = cycle;
    r_accept_tick[h] = ptp_count;
    r_in_case[h] = case_active;
    r_commit_cycle[h] = -1;
    accept_total++;
    accept_since_clear++;
    live_count++;
    last_accept_cycle = cycle;
    recent_handles[accept_total % 32] = h;
    predict(h, 1'b0);
  endtask

  task automatic retire(input int h);
    int port;
    port = int'(r_desc[h][44:42]);
    for (int c = 0; c < 8; c++) begin
      if (r_classes[h][c])
        live_port_class[port][c]--;
    end
    r_live[h] = 1'b0;
    live_count--;
  endtask

  // Descriptor driver
  logic [63:0] send_queue [$];

  always @(posedge clk_core) begin
    if (desc_valid && desc_ready) begin
      if (!rst_core_n)
        fail("descriptor taken during reset");
      accept(desc_data);
      void'(send_queue.pop_front());
    end
    if (send_queue.size() > 0) begin
      desc_valid <= 1'b1;
      desc_data <= send_queue[0];
    end else begin
      desc_valid <= 1'b0;
    end
  end

  task automatic send(input logic [63:0] d);
    send_queue.push_back(d);
  endtask

  function automatic logic [63:0] make_desc(input int handle, input int length, input int port, input int pcp,
                                            input bit stream_valid, input int stream, input int tag);
    logic [63:0] d;
    d = '0;
    d[19:0] = 20'(handle);
    d[33:20] = 14'(length);
    d[41:34] = 8'(stream);
    d[44:42] = 3'(port);
    d[47:45] = 3'(pcp);
    d[48] = stream_valid;
    d[63:49] = 15'(tag);
    return d;
  endfunction

  int next_handle = 16'h8000;

  function automatic int new_handle();
    int h;
    h = next_handle;
    next_handle = (next_handle == 16'hFFFF) ? 16'h8000 : next_handle + 1;
    return h;
  endfunction

  task automatic send_random(input int port, input int pcp, input int length);
    int h;
    h = new_handle();
    send(make_desc(h, length, port, pcp, 1'b0, 0, $urandom_range(0, 32767)));
  endtask

  // Transmit links: 0 ready, 1 MAC model, 2 paused, 3 random
  int          tx_mode [8];
  int          mac_start_delay [8];
  logic [39:0] mac_busy_until [8];
  bit          mac_lower [8];
  int          beat_state [8];
  logic [31:0] beat_low [8];
  longint      commit_cycle [8];
  logic [39:0] commit_tick [8];
  int          commit_latency [8];
  bit          held_seen [8];
  logic [31:0] held_value [8];
  int          link_commits [8];
  int          commit_log_port = -1;
  longint      commit_log [$];
  longint      link_last_commit [8];

  // Rate window for shapers
  bit          rate_on = 1'b0;
  int          rate_port;
  int          rate_class;
  longint      rate_bytes;
  logic [39:0] rate_start;

  task automatic complete_egress(input int p, input logic [63:0] word, input longint first_cycle,
                                 input logic [39:0] first_tick);
    int h;
    int q;
    int length;
    int g;
    logic [39:0] close;
    h = int'(word[15:0]);
    q = int'(word[36:34]);
    length = int'(word[33:20]);
    if (!r_live[h] || r_desc[h][19:0] != word[19:0]) begin
      fail($sformatf("link %0d carries unknown or repeated handle %05h", p, word[19:0]));
      return;
    end
    if (int'(r_desc[h][44:42]) != p)
      fail($sformatf("handle %05h for port %0d left on link %0d", word[19:0], r_desc[h][44:42], p));
    if (word[33:20] != r_desc[h][33:20] || word[63:49] != r_desc[h][63:49] || word[48:37] != 0)
      fail($sformatf("egress word %016h does not match descriptor %016h", word, r_desc[h]));
    if (!r_classes[h][q])
      fail($sformatf("handle %05h (stream %0d, taken at tick %0d) queued in class %0d, allowed %08b (drop reasons %05b)",
                     word[19:0], r_desc[h][41:34], r_accept_tick[h], q, r_classes[h], r_reasons[h]));
    if (r_seq[h] < last_commit_seq[p][q])
      fail($sformatf("FIFO order broken on port %0d class %0d by handle %05h", p, q, word[19:0]));
    last_commit_seq[p][q] = r_seq[h];
    if (!gate_may_be_open(p, q, first_tick) && !gate_may_be_open(p, q, first_tick - 40'd1) &&
        !gate_may_be_open(p, q, first_tick - 40'd2))
      fail($sformatf("handle %05h committed on port %0d while gate %0d was closed", word[19:0], p, q));
    g = guard_check(p, q, first_tick, length, commit_latency[p], close);
    if (g == 0)
      fail($sformatf("guard: handle %05h (%0d bytes, class %0d) committed on port %0d at tick %0d, close at %0d: %s",
                     word[19:0], length, q, p, first_tick, close,
                     $sformatf("t + EGRESS_LATENCY (%0d) + %0d + 1 <= close fails for t >= %0d", commit_latency[p],
                               wire_ticks(length), first_tick - 40'(TICK_TOL))));
    if (r_min_commit[h] > 0 && sdiff(first_tick, 40'(r_min_commit[h])) < 0)
      fail($sformatf("handle %05h committed at tick %0d, before tick %0d", word[19:0], first_tick, r_min_commit[h]));
    if (r_max_commit[h] > 0 && sdiff(first_tick, 40'(r_max_commit[h])) > 0)
      fail($sformatf("handle %05h committed at tick %0d, after tick %0d", word[19:0], first_tick, r_max_commit[h]));
    if (latency_track && first_cycle - r_accept_cycle[h] > latency_max)
      latency_max = int'(first_cycle - r_accept_cycle[h]);
    if (rate_on && p == rate_port && q == rate_class)
      rate_bytes += longint'(length + 20);
    priority_check(p, q, first_cycle);
    r_commit_cycle[h] = first_cycle;
    r_commit_tick[h] = first_tick;
    for (int i = 3; i > 0; i--)
      recent_commit[p][q][i] = recent_commit[p][q][i - 1];
    recent_commit[p][q][0] = first_cycle;
    issue_since_clear[p]++;
    issue_total++;
    if (case_active)
      seen_all.push_back({4'(p), word});
    retire(h);
  endtask

  // Strict priority where the order is fixed: a port with defaults only, no shaper and a ready link
  task automatic priority_check(input int p, input int q, input longint at_cycle);
    int h;
    if (!check_priority || m_list_run[p] || at_cycle < m_plain_since[p])
      return;
    for (int s = 0; s < shapers; s++)
      if (m_shaper[p][s][0])
        return;
    for (int c = q + 1; c < 8; c++) begin
      while (ring_head[p * 8 + c] < ring_tail[p * 8 + c] &&
             !(r_live[ring_handle[p * 8 + c][ring_head[p * 8 + c] % 128]] &&
               r_single[ring_handle[p * 8 + c][ring_head[p * 8 + c] % 128]] &&
               r_desc[ring_handle[p * 8 + c][ring_head[p * 8 + c] % 128]][44:42] == 3'(p) &&
               r_classes[ring_handle[p * 8 + c][ring_head[p * 8 + c] % 128]][c]))
        ring_head[p * 8 + c]++;
      if (ring_head[p * 8 + c] < ring_tail[p * 8 + c] && m_default[p][c]) begin
        h = ring_handle[p * 8 + c][ring_head[p * 8 + c] % 128];
        if (r_accept_cycle[h] + 14 <= at_cycle && r_occupancy[h] < CLASS_DEPTH - 6)
          fail($sformatf("port %0d committed class %0d while class %0d held handle %05h since cycle %0d",
                         p, q, c, r_desc[h][19:0], r_accept_cycle[h]));
      end
    end
  endtask

  always @(posedge clk_core) begin : transmit_monitor
    logic [63:0] word;
    for (int p = 0; p < 8; p++) begin
      if (!rst_core_n) begin
        if (tx_valid[p] && tx_ready[p])
          fail($sformatf("beat taken on link %0d during reset", p));
        beat_state[p] = 0;
        held_seen[p] = 1'b0;
      end else begin
        if (beat_state[p] == 1) begin
          if (!tx_valid[p])
            fail($sformatf("second beat withdrawn on link %0d", p));
          else if (held_seen[p] && tx_data[32 * p +: 32] != held_value[p])
            fail($sformatf("second beat changed on link %0d before it was taken", p));
        end
        held_seen[p] = 1'b0;
        if (tx_valid[p] && tx_ready[p]) begin
          if (beat_state[p] == 0) begin
            beat_low[p] = tx_data[32 * p +: 32];
            commit_cycle[p] = cycle;
            commit_tick[p] = ptp_count;
            commit_latency[p] = int'(m_latency[p]);
            beat_state[p] = 1;
            link_commits[p]++;
            if (p == commit_log_port)
              commit_log.push_back(cycle);
            link_last_commit[p] = cycle;
            if (tx_mode[p] == 1) begin
              if (sdiff(mac_busy_until[p], ptp_count) > 0)
                fail($sformatf("first beat taken on link %0d while its MAC is busy", p));
              mac_busy_until[p] = ptp_count + 40'(mac_start_delay[p] + 1);
              mac_lower[p] = 1'b1;
            end
          end else begin
            word = {tx_data[32 * p +: 32], beat_low[p]};
            complete_egress(p, word, commit_cycle[p], commit_tick[p]);
            if (tx_mode[p] == 1)
              mac_busy_until[p] = mac_busy_until[p] + 40'(wire_ticks(int'(word[33:20])));
            beat_state[p] = 0;
          end
        end else if (beat_state[p] == 1 && tx_valid[p]) begin
          held_seen[p] = 1'b1;
          held_value[p] = tx_data[32 * p +: 32];
        end
      end
    end
  end

  // Link ready policy
  always @(posedge clk_core) begin
    for (int p = 0; p < 8; p++) begin
      case (tx_mode[p])
        0: tx_ready[p] <= 1'b1;
        1: begin
          // Ready falls one cycle after a first beat, so the second beat still goes
          if (beat_state[p] == 1 || mac_lower[p]) begin
            tx_ready[p] <= (beat_state[p] == 1);
            if (beat_state[p] == 0)
              mac_lower[p] = 1'b0;
          end else begin
            tx_ready[p] <= sdiff(ptp_count, mac_busy_until[p]) >= 0;
          end
        end
        2: tx_ready[p] <= 1'b0;
        default: tx_ready[p] <= 1'($urandom_range(0, 1));
      endcase
    end
  end

  // Drop link
  int          drop_mode = 1;
  bit          drop_held = 1'b0;
  logic [31:0] drop_held_value;

  task automatic complete_drop(input logic [31:0] word);
    int h;
    int reason;
    int c;
    int port;
    reason = int'(word[25:23]);
    c = int'(word[28:26]);
    h = int'(word[15:0]);
    if (!r_live[h] || r_desc[h][19:0] != word[19:0]) begin
      fail($sformatf("drop link carries unknown or repeated handle %05h", word[19:0]));
      return;
    end
    port = int'(r_desc[h][44:42]);
    if (word[22:20] != r_desc[h][44:42] || word[31:29] != 0)
      fail($sformatf("drop word %08h does not match descriptor %016h", word, r_desc[h]));
    if (r_seq[h] <= last_drop_seq)
      fail($sformatf("drop word %08h out of acceptance order", word));
    last_drop_seq = r_seq[h];
    if (reason == 4) begin
      if (!r_classes[h][c])
        fail($sformatf("tail drop of handle %05h names class %0d, allowed %08b", word[19:0], c, r_classes[h]));
      else if (r_occupancy[h] < CLASS_DEPTH)
        fail($sformatf("handle %05h tail-dropped from port %0d class %0d holding at most %0d", word[19:0], port, c,
                       r_occupancy[h]));
    end else if (reason < 1 || reason > 3 || !r_reasons[h][reason]) begin
      fail($sformatf("handle %05h dropped with reason %0d, allowed reasons %05b, classes %08b", word[19:0], reason,
                     r_reasons[h], r_classes[h]));
    end else if (reason == 3 && !(length_over_frame(h, c))) begin
      fail($sformatf("handle %05h dropped for MAX_FRAME with class %0d", word[19:0], c));
    end
    if (reason >= 1 && reason <= 4)
      drop_since_clear[reason]++;
    if (reason >= 1 && reason <= 4)
      drop_reason_total[reason]++;
    drop_total++;
    if (case_active)
      seen_all.push_back({4'd8, 32'h0, word});
    retire(h);
  endtask

  function automatic bit length_over_frame(input int h, input int c);
    return int'(r_desc[h][33:20]) > int'(m_max_frame[r_desc[h][44:42]][c]);
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (drop_valid && drop_ready)
        fail("drop word taken during reset");
      drop_held = 1'b0;
    end else begin
      if (drop_held && (!drop_valid || drop_data != drop_held_value))
        fail("drop word changed before it was taken");
      drop_held = 1'b0;
      if (drop_valid && drop_ready)
        complete_drop(drop_data);
      else if (drop_valid) begin
        drop_held = 1'b1;
        drop_held_value = drop_data;
      end
    end
    case (drop_mode)
      0: drop_ready <= 1'b0;
      1: drop_ready <= 1'b1;
      default: drop_ready <= 1'($urandom_range(0, 1));
    endcase
  end

  // Register port
  bit  cfg_busy = 1'b0;
  bit  cfg_timeout_ok = 1'b0;
  int  cfg_hold_max = 0;
  time cfg_last_ack;
  logic [39:0] cfg_request_tick;

  task automatic cfg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waited;
    while (cfg_busy)
      @(posedge clk_cfg);
    cfg_busy = 1'b1;
    @(posedge clk_cfg);
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    cfg_req <= 1'b1;
    cfg_request_tick = ptp_count;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (!(cfg_ack === 1'b1) && waited < 2000);
    if (waited >= 2000)
      fail($sformatf("no acknowledge for %s of %04h", write ? "write" : "read", addr));
    rdata = cfg_rdata;
    err = cfg_err;
    cfg_last_ack = $time;
    // a requester may keep the request up a little after the acknowledge
    if (cfg_hold_max > 0)
      repeat ($urandom_range(0, cfg_hold_max)) @(posedge clk_cfg);
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 2000);
    if (waited >= 2000)
      fail($sformatf("acknowledge for %04h never fell", addr));
    cfg_busy = 1'b0;
  endtask

  // Four-phase protocol monitor
  logic cfg_ack_prev = 1'b0;
  logic [31:0] cfg_rdata_prev;
  logic cfg_err_prev;
  logic cfg_req_prev = 1'b0;

  always @(posedge clk_cfg) begin
    if (rst_cfg_n) begin
      if (cfg_ack === 1'b1 && cfg_ack_prev !== 1'b1 && cfg_req_prev !== 1'b1)
        fail("cfg_ack rose without a request");
      if (cfg_ack === 1'b1 && cfg_ack_prev === 1'b1 && (cfg_rdata !== cfg_rdata_prev || cfg_err !== cfg_err_prev))
        fail("cfg_rdata or cfg_err changed while cfg_ack was high");
      if (cfg_ack === 1'b0 && cfg_ack_prev === 1'b1 && cfg_req_prev === 1'b1)
        fail("cfg_ack fell while cfg_req was high");
    end
    cfg_ack_prev <= cfg_ack;
    cfg_rdata_prev <= cfg_rdata;
    cfg_err_prev <= cfg_err;
    cfg_req_prev <= cfg_req;
  end

  // Register map: 0 no register, 1 read only, 2 writable
  function automatic int address_kind(input logic [15:0] addr);
    int r;
    if (addr <= A_TIME_HIGH)
      return 1;
    if (addr <= A_DROP + 16'd3 || (addr >= A_SCHED && addr < A_SCHED + 16'h10))
      return 2;
    if (addr >= A_PORT && addr < A_PORT + 16'h100) begin
      r = int'(addr[4:0]);
      if (r <= R_MAX_FRAME + 7 || (r >= R_SHAPER_CONTROL && r < R_SHAPER_CONTROL + shapers))
        return 2;
      if (r >= R_SHAPER_CREDIT && r < R_SHAPER_CREDIT + shapers)
        return 1;
      return 0;
    end
    if ((addr >= A_STREAM && addr < A_STREAM + 16'h100) || (addr >= A_ENTRY && addr < A_ENTRY + 16'h100))
      return 2;
    return 0;
  endfunction

  function automatic bit write_refused(input logic [15:0] addr, input logic [31:0] data);
    int p;
    int r;
    if (address_kind(addr) != 2)
      return 1'b1;
    if (addr >= A_PORT && addr < A_PORT + 16'h100) begin
      p = int'(addr[7:5]);
      r = int'(addr[4:0]);
      if (r >= R_LIST_LENGTH && r <= R_LIST_BASE_HIGH && m_list_run[p])
        return 1'b1;
      if (r == R_LIST_LENGTH && (data[5:0] == 0 || data[5:0] > 32))
        return 1'b1;
      if (r == R_LIST_CYCLE && data[23:0] < 4)
        return 1'b1;
    end
    if (addr >= A_ENTRY && addr < A_ENTRY + 16'h100) begin
      if (m_list_run[addr[7:5]] || data[23:0] < 4)
        return 1'b1;
    end
    if (addr >= A_SCHED && addr < A_SCHED + 16'h10 && addr[1:0] == 2'd1 && data[23:0] == 0)
      return 1'b1;
    if (addr >= A_SCHED && addr < A_SCHED + 16'h10 && addr[1:0] != 2'd0 && m_sched_run[addr[3:2]])
      return 1'b1;
    return 1'b0;
  endfunction

  // First whole cycle after a past base that the block can reach by stepping one cycle a clk_core cycle
  function automatic logic [39:0] past_start(input logic [39:0] base, input logic [23:0] period, input logic [39:0] now);
    longint reach;
    longint steps;
    reach = sdiff(now, base) + sdiff(now, base) / longint'(period) / 5 + 8;
    steps = (reach + longint'(period) - 1) / longint'(period);
    return base + 40'(steps * longint'(period));
  endfunction

  // Mirror update after an accepted write
  task automatic mirror_write(input logic [15:0] addr, input logic [31:0] data, input logic [39:0] req_tick);
    int p;
    int r;
    int s;
    logic [39:0] now;
    longint behind;
    int settle;
    now = ptp_count;
    if (addr >= A_STREAM && addr < A_STREAM + 16'h100) begin
      m_stream_ack[addr[7:0]] = $time;
    end else if (addr >= A_ENTRY && addr < A_ENTRY + 16'h100) begin
      m_entry[addr[7:5]][addr[4:0]] = data;
    end else if (addr >= A_SCHED && addr < A_SCHED + 16'h10) begin
      s = int'(addr[3:2]);
      case (addr[1:0])
        2'd0: m_sched_run[s] = data[0];
        2'd1: m_sched_cycle[s] = data[23:0];
        2'd2: m_sched_base[s][31:0] = data;
        default: m_sched_base[s][39:32] = data[7:0];
      endcase
      // A past base starts at a whole number of cycles after it, once the stepping has reached it
      behind = sdiff(now, m_sched_base[s]);
      m_sched_amb_until[s] = (behind > 0) ? past_start(m_sched_base[s], m_sched_cycle[s], now) + 40'd4 : now + 40'd4;
    end else if (addr >= A_PORT && addr < A_PORT + 16'h100) begin
      p = int'(addr[7:5]);
      r = int'(addr[4:0]);
      case (r)
        R_LIST_CONTROL: begin
          behind = sdiff(now, m_list_base[p]);
          settle = (data[0] && behind > 0) ? int'(sdiff(past_start(m_list_base[p], m_list_cycle[p], now), now)) + 4 : 4;
          gate_settle(p, settle);
        end
        R_LIST_LENGTH: m_list_length[p] = data[5:0];
        R_LIST_CYCLE: m_list_cycle[p] = data[23:0];
        R_LIST_BASE_LOW: m_list_base[p][31:0] = data;
        R_LIST_BASE_HIGH: m_list_base[p][39:32] = data[7:0];
        R_DEFAULT_GATES: gate_settle(p, 3);
        R_EGRESS_LATENCY: m_latency[p] = data[7:0];
        default: begin
          if (r >= R_MAX_FRAME && r < R_MAX_FRAME + 8)
            m_max_frame[p][r - R_MAX_FRAME] = data[13:0];
          if (r >= R_SHAPER_CONTROL && r < R_SHAPER_CONTROL + shapers) begin
            m_shaper[p][r - R_SHAPER_CONTROL] = data[16:0];
            m_plain_since[p] = cycle + 100;
          end
        end
      endcase
    end
  endtask

  task automatic reg_write_body(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    bit refused;
    logic [39:0] req_tick;
    refused = write_refused(addr, data);
    req_tick = ptp_count;
    // a stream entry may apply from the request on
    if (addr >= A_STREAM && addr < A_STREAM + 16'h100) begin
      m_stream_prev[addr[7:0]] = m_stream[addr[7:0]];
      m_stream[addr[7:0]] = data;
      m_stream_ack[addr[7:0]] = 64'h7FFF_FFFF_FFFF_FFFF;
      // descriptors taken shortly before may still look the entry up
      for (int i = 0; i < 32 && i < accept_total; i++)
        if (r_live[recent_handles[i]] && r_desc[recent_handles[i]][41:34] == addr[7:0] &&
            cycle - r_accept_cycle[recent_handles[i]] < 16)
          predict(recent_handles[i], 1'b1);
    end
    if (!refused && addr >= A_PORT && addr < A_PORT + 16'h100 &&
        (addr[4:0] == 5'(R_LIST_CONTROL) || addr[4:0] == 5'(R_DEFAULT_GATES))) begin
      if (addr[4:0] == 5'(R_LIST_CONTROL))
        m_list_run[addr[7:5]] = data[0];
      else
        m_default[addr[7:5]] = data[7:0];
      push_epoch(int'(addr[7:5]), req_tick - 40'd1, 1'b1);
      m_plain_since[addr[7:5]] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    // a schedule write may apply from the request on
    if (!refused && addr >= A_SCHED && addr < A_SCHED + 16'h10)
      m_sched_amb_until[addr[3:2]] = ptp_count + 40'h7F_FFFF_FFFF;
    // the smaller egress latency may apply until the acknowledge
    if (!refused && addr >= A_PORT && addr < A_PORT + 16'h100 && addr[4:0] == 5'(R_EGRESS_LATENCY) &&
        data[7:0] < m_latency[addr[7:5]])
      m_latency[addr[7:5]] = data[7:0];
    cfg_access(1'b1, addr, data, rdata, err);
    if (err !== refused)
      fail($sformatf("write %08h to %04h: cfg_err %0b, expected %0b", data, addr, err, refused));
    if (!err)
      mirror_write(addr, data, req_tick);
  endtask

  task automatic reg_write_refused_body(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    cfg_access(1'b1, addr, data, rdata, err);
    if (err !== 1'b1 || rdata !== 32'h0)
      fail($sformatf("write %08h to %04h: cfg_err %0b rdata %08h, expected a refusal", data, addr, err, rdata));
  endtask

  task automatic reg_read_body(input logic [15:0] addr, output logic [31:0] data);
    bit err;
    cfg_access(1'b0, addr, 32'h0, data, err);
    if (err !== 1'b0)
      fail($sformatf("read of %04h refused", addr));
  endtask

  task automatic reg_expect_body(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    reg_read_body(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read of %04h gave %08h, expected %08h (mask %08h)", addr, data, value, mask));
  endtask

  task automatic reg_read_refused_body(input logic [15:0] addr);
    logic [31:0] data;
    bit err;
    cfg_access(1'b0, addr, 32'h0, data, err);
    if (err !== 1'b1 || data !== 32'h0)
      fail($sformatf("read of %04h: cfg_err %0b rdata %08h, expected a refusal", addr, err, data));
  endtask

  // Register operations run in one process, so that their code is elaborated once
  int          reg_kind_queue [$];
  logic [15:0] reg_addr_queue [$];
  logic [31:0] reg_data_queue [$];
  logic [31:0] reg_mask_queue [$];
  logic [31:0] reg_results [256];
  int          reg_issued = 0;
  int          reg_done = 0;

  task automatic reg_op(input int kind, input logic [15:0] addr, input logic [31:0] data, input logic [31:0] mask,
                        output logic [31:0] result);
    int id;
    id = reg_issued;
    reg_issued++;
    reg_kind_queue.push_back(kind);
    reg_addr_queue.push_back(addr);
    reg_data_queue.push_back(data);
    reg_mask_queue.push_back(mask);
    while (reg_done <= id)
      @(reg_done);
    result = reg_results[id % 256];
  endtask

  initial begin : register_server
    int kind;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] result;
    forever begin
      wait (reg_kind_queue.size() > 0);
      kind = reg_kind_queue.pop_front();
      addr = reg_addr_queue.pop_front();
      data = reg_data_queue.pop_front();
      mask = reg_mask_queue.pop_front();
      result = '0;
      case (kind)
        0: reg_write_body(addr, data);
        1: reg_write_refused_body(addr, data);
        2: reg_read_body(addr, result);
        3: reg_expect_body(addr, data, mask);
        default: reg_read_refused_body(addr);
      endcase
      reg_results[reg_done % 256] = result;
      reg_done++;
    end
  end

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_op(0, addr, data, '0, unused);
  endtask

  task automatic reg_write_refused(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_op(1, addr, data, '0, unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    reg_op(2, addr, '0, '0, data);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] unused;
    reg_op(3, addr, value, mask, unused);
  endtask

  task automatic reg_read_refused(input logic [15:0] addr);
    logic [31:0] unused;
    reg_op(4, addr, '0, '0, unused);
  endtask

  task automatic set_base(input logic [15:0] low_addr, input logic [39:0] base);
    reg_write(low_addr, base[31:0]);
    reg_write(low_addr + 16'd1, {24'h0, base[39:32]});
  endtask

  // Reset values, as the mirrors see them
  task automatic mirror_core_reset();
    for (int p = 0; p < 8; p++) begin
      m_list_run[p] = 1'b0;
      m_list_length[p] = 6'd1;
      m_list_cycle[p] = 24'd4;
      m_list_base[p] = '0;
      m_default[p] = 8'hFF;
      m_latency[p] = 8'd10;
      for (int c = 0; c < 8; c++)
        m_max_frame[p][c] = 14'd16383;
      for (int s = 0; s < MAX_SHAPERS; s++)
        m_shaper[p][s] = '0;
      m_plain_since[p] = cycle + 40;
    end
    for (int s = 0; s < 4; s++) begin
      m_sched_run[s] = 1'b0;
      m_sched_cycle[s] = 24'd1;
      m_sched_base[s] = '0;
      m_sched_amb_until[s] = ptp_count + 40'd4;
    end
    accept_since_clear = 0;
    for (int r = 0; r < 5; r++)
      drop_since_clear[r] = 0;
    for (int p = 0; p < 8; p++)
      issue_since_clear[p] = 0;
  endtask

  task automatic clear_counters();
    accept_since_clear = 0;
    for (int r = 0; r < 5; r++)
      drop_since_clear[r] = 0;
    for (int p = 0; p < 8; p++)
      issue_since_clear[p] = 0;
  endtask

  // Everything in flight is lost in a clk_core reset
  task automatic forget_live();
    for (int h = 0; h < RECORDS; h++)
      if (r_live[h])
        retire(h);
    send_queue.delete();
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < 8; c++) begin
        ring_head[p * 8 + c] = ring_tail[p * 8 + c];
        live_port_class[p][c] = 0;
        last_commit_seq[p][c] = -1;
      end
    end
    last_drop_seq = accept_total - 1;
  endtask

  // Wait until at most n descriptors are in flight
  task automatic wait_live(input int n, input int timeout_ticks, input string what);
    logic [39:0] limit;
    limit = ptp_count + 40'(timeout_ticks);
    while ((live_count + send_queue.size() > n) && sdiff(ptp_count, limit) < 0)
      @(posedge clk_core);
    if (live_count + send_queue.size() > n)
      fail($sformatf("%s: %0d descriptors still in flight after %0d ticks", what, live_count + send_queue.size(),
                     timeout_ticks));
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0)
      @(posedge clk_core);
  endtask

  task automatic report_live(input int limit);
    int shown;
    shown = 0;
    for (int h = 0; h < RECORDS && shown < limit; h++) begin
      if (r_live[h]) begin
        $display("  in flight: handle %05h desc %016h accepted cycle %0d classes %08b reasons %05b", r_desc[h][19:0],
                 r_desc[h], r_accept_cycle[h], r_classes[h], r_reasons[h]);
        shown++;
      end
    end
  endtask

  // Directed cases from the model
  localparam int STIM_WORDS = 4096;
  localparam int EXP_WORDS = 4096;
  logic [95:0] stim [STIM_WORDS];
  logic [71:0] expect_word [EXP_WORDS];
  logic [39:0] anchor;
  logic [31:0] saved [16];

  task automatic compare_case(input string name);
    int count [9];
    int k;
    int link;
    logic [63:0] want;
    for (int l = 0; l < 9; l++) begin
      count[l] = 0;
      seen_count[l] = 0;
    end
    foreach (seen_all[i]) begin
      link = int'(seen_all[i][67:64]);
      if (seen_count[link] < 1024)
        seen_word[link][seen_count[link]] = seen_all[i][63:0];
      seen_count[link]++;
    end
    for (int i = 0; i < EXP_WORDS; i++) begin
      if (expect_word[i][71:68] === 4'hF || expect_word[i] === 'x)
        break;
      link = int'(expect_word[i][71:68]);
      want = expect_word[i][63:0];
      k = count[link];
      count[link]++;
      if (k >= seen_count[link]) begin
        fail($sformatf("%s: link %0d ended after %0d words, expected %016h next", name, link, k, want));
        continue;
      end
      // the class field of a filter drop is not specified
      if (link == 8 && (want[25:23] == 3'd1 || want[25:23] == 3'd2))
        want[28:26] = seen_word[link][k][28:26];
      if (seen_word[link][k] !== want)
        fail($sformatf("%s: link %0d word %0d is %016h, expected %016h", name, link, k, seen_word[link][k], want));
    end
    for (int l = 0; l < 9; l++)
      if (seen_count[l] > count[l])
        fail($sformatf("%s: link %0d carried %0d words, expected %0d", name, l, seen_count[l], count[l]));
    $display("case %s: %0d transmit and %0d drop words compared", name,
             count[0] + count[1] + count[2] + count[3] + count[4] + count[5] + count[6] + count[7], count[8]);
  endtask

  task automatic run_case(input string name);
    string path;
    logic [7:0] op;
    logic [23:0] a;
    logic [63:0] d;
    logic [31:0] value;
    logic [39:0] target;
    longint delta;
    longint have;
    int lo;
    int hi;
    for (int i = 0; i < STIM_WORDS; i++)
      stim[i] = '0;
    for (int i = 0; i < EXP_WORDS; i++)
      expect_word[i] = {4'hF, 68'h0};
    path = {"tests/cases/", name, ".stim"};
    $readmemh(path, stim);
    path = {"tests/cases/", name, ".exp"};
    $readmemh(path, expect_word);
    if (stim[0][95:88] == 0) begin
      fail($sformatf("case %s: no stimulus read from tests/cases/%s.stim", name, name));
      return;
    end
    seen_all.delete();
    case_active = 1'b1;
    anchor = ptp_count;
    for (int i = 0; i < STIM_WORDS; i++) begin
      op = stim[i][95:88];
      a = stim[i][87:64];
      d = stim[i][63:0];
      if (op == 8'h00)
        break;
      case (op)
        8'h01: reg_write(a[15:0], d[31:0]);
        8'h02: reg_write_refused(a[15:0], d[31:0]);
        8'h03: reg_expect(a[15:0], d[31:0], d[63:32]);
        8'h04: send(d);
        8'h05: begin
          target = anchor + 40'(a);
          if (sdiff(ptp_count, target) > 0)
            fail($sformatf("case %s: step %0d reached tick +%0d late, at +%0d", name, i, a, sdiff(ptp_count, anchor)));
          while (sdiff(ptp_count, target) < 0)
            @(posedge clk_ptp);
        end
        8'h06: begin
          anchor = ptp_count + 40'(a);
          $display("case %s: tick 0 is tick %0d", name, anchor);
        end
        8'h07: set_base(a[15:0], anchor + d[39:0]);
        8'h09: begin
          tx_mode[a[2:0]] = int'(d[1:0]);
          mac_start_delay[a[2:0]] = int'(d[15:8]);
        end
        8'h0A: drop_mode = int'(d[1:0]);
        8'h0B: wait_live(int'(a), int'(d[31:0]), $sformatf("case %s step %0d", name, i));
        8'h0C: wait_sent();
        8'h0D: r_min_commit[a[15:0]] = longint'(anchor + d[39:0]);
        8'h0E: r_max_commit[a[15:0]] = longint'(anchor + d[39:0]);
        8'h0F: wait_cycles(int'(a));
        8'h10: begin
          reg_read(a[15:0], value);
          saved[d[63:60]] = value;
        end
        8'h11: begin
          // read a signed register and compare it with a saved one plus a delta, within a tolerance
          reg_read(a[15:0], value);
          delta = longint'($signed(d[31:0]));
          have = longint'($signed(value)) - longint'($signed(saved[d[63:60]]));
          if (have < delta - longint'(d[59:32]) || have > delta + longint'(d[59:32]))
            fail($sformatf("case %s step %0d: %04h moved by %0d, expected %0d +- %0d", name, i, a[15:0], have, delta,
                           d[59:32]));
        end
        8'h12: begin
          reg_read(a[15:0], value);
          lo = int'($signed(d[63:32]));
          hi = int'($signed(d[31:0]));
          if (int'($signed(value)) < lo || int'($signed(value)) > hi)
            fail($sformatf("case %s step %0d: %04h reads %0d, expected %0d to %0d", name, i, a[15:0],
                           int'($signed(value)), lo, hi));
        end
        8'h13: begin
          rate_on = 1'b1;
          rate_port = int'(a[2:0]);
          rate_class = int'(d[2:0]);
          rate_bytes = 0;
          rate_start = ptp_count;
        end
        8'h14: begin
          // share of the line in permille, (L + 20) bytes per frame against 25 bytes a tick
          rate_on = 1'b0;
          have = rate_bytes * 1000 / (25 * sdiff(ptp_count, rate_start));
          $display("case %s: class %0d of port %0d took %0d permille of the line", name, rate_class, rate_port, have);
          if (have < longint'(d[31:16]) || have > longint'(d[15:0]))
            fail($sformatf("case %s: shaped share %0d permille, expected %0d to %0d", name, have, d[31:16], d[15:0]));
        end
        8'h15: begin
          while (live_port_class[a[5:3]][a[2:0]] + send_queue.size() >= int'(d[15:0]))
            @(posedge clk_core);
        end
        8'h16: check_priority = d[0];
        default: fail($sformatf("case %s: unknown step %02h", name, op));
      endcase
    end
    case_active = 1'b0;
    compare_case(name);
  endtask

  // Start-up
  task automatic start_up(input logic [39:0] start_tick);
    rst_core_n = 1'b0;
    rst_ptp_n = 1'b0;
    rst_cfg_n = 1'b0;
    ptp_count = start_tick;
    for (int p = 0; p < 8; p++) begin
      ep_count[p] = 0;
      tx_mode[p] = 0;
      mac_start_delay[p] = 1;
      mac_busy_until[p] = '0;
      mac_lower[p] = 1'b0;
      link_commits[p] = 0;
      for (int c = 0; c < 8; c++)
        last_commit_seq[p][c] = -1;
    end
    // Gate-level runs start the bench's own variables at random values too
    for (int h = 0; h < RECORDS; h++) begin
      r_live[h] = 1'b0;
      r_single[h] = 1'b0;
      r_min_commit[h] = 0;
      r_max_commit[h] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      ring_head[i] = 0;
      ring_tail[i] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      link_last_commit[p] = 0;
      for (int c = 0; c < 8; c++) begin
        live_port_class[p][c] = 0;
        for (int i = 0; i < 4; i++)
          recent_commit[p][c][i] = 0;
      end
    end
    for (int i = 0; i < 32; i++)
      recent_handles[i] = 0;
    for (int n = 0; n < 256; n++) begin
      m_stream[n] = '0;
      m_stream_prev[n] = '0;
      m_stream_ack[n] = 0;
    end
    mirror_core_reset();
    for (int p = 0; p < 8; p++)
      push_epoch(p, start_tick - 40'd100, 1'b0);
    repeat (6) @(posedge clk_ptp);
    @(posedge clk_cfg);
    rst_cfg_n <= 1'b1;
    @(posedge clk_ptp);
    rst_ptp_n <= 1'b1;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    wait_cycles(20);
    wait_time_valid();
    read_id();
  endtask

  // Every run takes the shaper count from ID
  task automatic read_id();
    reg_read(A_ID, id_value);
    if (id_value[31:16] !== 16'h4551 || id_value[7:0] !== 8'h01 || id_value[15:12] !== 4'h0 ||
        id_value[11:8] < 4'd2 || id_value[11:8] > 4'd6) begin
      fail($sformatf("ID reads %08h", id_value));
      id_value[11:8] = 4'd2;
    end
    shapers = int'(id_value[11:8]);
    $display("ID %08h: %0d shapers a port", id_value, shapers);
  endtask

  task automatic wait_time_valid();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(A_STATUS, status);
      tries++;
    end while (status[0] !== 1'b1 && tries < 50);
    if (status[0] !== 1'b1)
      fail("time never became valid");
  endtask

  task automatic finish_run();
    if (live_count != 0) begin
      fail($sformatf("%0d descriptors never left", live_count));
      report_live(8);
    end
    $display("run %s: %0d accepted, %0d issued, %0d dropped, %0d errors", test_name, accept_total, issue_total,
             drop_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Port trace for debugging (+trace)
  bit trace = 1'b0;

  always @(posedge clk_core) begin
    if (trace) begin
      if (desc_valid && desc_ready)
        $display("trace %0d tick %0d: take %016h", cycle, ptp_count, desc_data);
      for (int p = 0; p < 8; p++)
        if (tx_valid[p])
          $display("trace %0d tick %0d: link %0d %s %08h", cycle, ptp_count, p, tx_ready[p] ? "beat" : "offer",
                   tx_data[32 * p +: 32]);
      if (drop_valid)
        $display("trace %0d tick %0d: drop %s %08h", cycle, ptp_count, drop_ready ? "taken" : "offer", drop_data);
    end
  end

  // Watchdog
  initial begin
    #2_000_000;
    fail("watchdog: run did not finish in 2 ms of simulated time");
    finish_run();
  end

  // Background traffic: random descriptors to the ports in mask
  bit feeder_on = 1'b0;
  int feeder_mask = 8'hFF;
  int feeder_gap = 0;
  int feeder_stream_share = 0;
  int feeder_stream = 0;
  int feeder_stream_count = 1;
  int feeder_length = 0;

  task automatic feeder();
    int port;
    int length;
    while (feeder_on) begin
      if (send_queue.size() < 4) begin
        do
          port = $urandom_range(0, 7);
        while (!feeder_mask[port]);
        length = ($urandom_range(0, 3) == 0) ? $urandom_range(1000, 1518) : $urandom_range(64, 300);
        if (feeder_length > 0)
          length = feeder_length;
        if (feeder_stream_share > 0 && $urandom_range(0, 99) < feeder_stream_share)
          send(make_desc(new_handle(), length, port, $urandom_range(0, 7), 1'b1,
                         feeder_stream + $urandom_range(0, feeder_stream_count - 1), $urandom_range(0, 32767)));
        else
          send_random(port, $urandom_range(0, 7), length);
        if (feeder_gap > 0)
          wait_cycles($urandom_range(0, feeder_gap));
      end else begin
        @(posedge clk_core);
      end
    end
  endtask

  // Port 5 gets every second descriptor and the other ports share the rest; the input must take one a cycle
  task automatic alternate_port5(input int count);
    int first;
    int last;
    int others [7] = '{0, 1, 2, 3, 4, 6, 7};
    wait_cycles(20);
    first = next_handle;
    for (int n = 0; n < count; n++) begin
      last = next_handle;
      if (n % 2 == 0)
        send_random(5, n / 2 % 8, 64);
      else
        send_random(others[n / 2 % 7], $urandom_range(0, 7), $urandom_range(64, 400));
    end
    wait_sent();
    if (r_accept_cycle[last] - r_accept_cycle[first] != count - 1)
      fail($sformatf("%0d descriptors, port 5 every second one, took %0d cycles instead of %0d", count,
                     r_accept_cycle[last] - r_accept_cycle[first] + 1, count));
    wait_live(0, 1000, "port 5 every second cycle");
  endtask

  // After an idle gap the six credits of port 5 take six descriptors in six cycles
  task automatic six_to_port5();
    int first;
    int sixth;
    wait_cycles(100);
    first = next_handle;
    for (int n = 0; n < 12; n++) begin
      if (n == 5)
        sixth = next_handle;
      send_random(5, n % 8, 64);
    end
    wait_sent();
    if (r_accept_cycle[sixth] - r_accept_cycle[first] != 5)
      fail($sformatf("six descriptors to an idle port 5 took %0d cycles", r_accept_cycle[sixth] -
                     r_accept_cycle[first] + 1));
    wait_live(0, 1000, "six to port 5");
  endtask

  // Workload: accept rate, issue rate and latency
  task automatic test_workload();
    int port;
    int base_accept;
    longint first_commit;
    longint last_commit;
    int accept_figure;
    int issue_figure;
    bit burst_sent;
    start_up(40'd5000);

    // Isolated descriptors, after a short gap and after a long one
    latency_track = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 8; p++) begin
        wait_cycles(round == 0 ? 30 : 400);
        send_random(p, $urandom_range(0, 7), $urandom_range(64, 1518));
        wait_live(0, 200, "isolated descriptor");
      end
    end
    latency_track = 1'b0;

    // Accept window: one descriptor a cycle, ports in turn
    $display("latency phase done at cycle %0d, largest %0d edges", cycle, latency_max);
    port = 0;
    for (int n = 0; n < 4400; n++) begin
      wait (send_queue.size() < 8);
      send_random(port, $urandom_range(0, 7), $urandom_range(64, 1518));
      port = (port + 1) % 8;
      if (n == 0)
        wait_cycles(200);
      if (n == 8) begin
        base_accept = accept_total;
        fork
          begin
            wait_cycles(4000);
            accept_figure = accept_total - base_accept;
          end
        join_none
      end
      if (send_queue.size() >= 8)
        @(posedge clk_core);
    end
    wait_live(0, 2000, "accept window");

    // Issue window: a standing backlog on port 3
    $display("accept window done at cycle %0d", cycle);
    reg_write(port_reg(3, R_DEFAULT_GATES), 32'h00);
    for (int n = 0; n < 240; n++)
      send_random(3, n % 8, $urandom_range(64, 1518));
    wait_sent();
    wait_cycles(100);
    burst_sent = 1'b0;
    commit_log.delete();
    commit_log_port = 3;
    reg_write(port_reg(3, R_DEFAULT_GATES), 32'hFF);
    while (commit_log.size() < 200) begin
      @(posedge clk_core);
      // a burst at one a cycle into the draining port must lose nothing
      if (commit_log.size() >= 40 && !burst_sent) begin
        burst_sent = 1'b1;
        for (int n = 0; n < 48; n++)
          send_random(3, 7 - n % 2, 64);
      end
    end
    commit_log_port = -1;
    first_commit = commit_log[0];
    last_commit = commit_log[199];
    wait_live(0, 2000, "issue window");

    // Credits returned while a new descriptor takes one: none may be lost or made
    six_to_port5();
    alternate_port5(400);
    for (int n = 0; n < 80; n++)
      send_random(5, n % 8, 64);
    wait_sent();
    wait_live(0, 1000, "burst to port 5");
    six_to_port5();
    alternate_port5(200);
    six_to_port5();
    burst_slots();
    issue_figure = int'(199 * 1000 / (last_commit - first_commit));
    $display("FIGURE accept_per_kcycle %0d", accept_figure * 1000 / 4000);
    $display("FIGURE issue_per_kcycle %0d", issue_figure);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 10)
      fail($sformatf("latency %0d edges, more than 10", latency_max));
  endtask

  // Four schedules, two from a base in the past, with streams on each; the filter's class is checked
  task automatic schedule_sweep();
    int cycles [4] = '{5, 150, 700, 1300};
    longint offsets [4] = '{-1003, 200, -50000, 1000};
    for (int s = 0; s < 4; s++) begin
      reg_write(A_STREAM + 16'(60 + s), {7'd0, 1'(s != 3), 1'b1, 3'(7 - s), 3'(s), 2'(s), 14'd2000, 1'b1});
      reg_write(A_SCHED + 16'(4 * s + 1), 32'(cycles[s]));
      set_base(A_SCHED + 16'(4 * s + 2), ptp_count + 40'(offsets[s]));
      reg_write(A_SCHED + 16'(4 * s), 32'h1);
    end
    for (int s = 0; s < 4; s++) begin
      reg_expect(A_SCHED + 16'(4 * s), 32'h1, 32'hFFFF_FFFF);
      $display("schedule %0d: cycle %0d, base %0d, exact from tick %0d", s, m_sched_cycle[s], m_sched_base[s],
               m_sched_amb_until[s]);
    end
    feeder_mask = 8'hFF;
    feeder_stream = 60;
    feeder_stream_count = 4;
    feeder_stream_share = 90;
    feeder_gap = 6;
    feeder_on = 1'b1;
    fork
      feeder();
    join_none
    wait_ticks(3000);
    feeder_on = 1'b0;
    wait_live(0, 3000, "schedule sweep");
    for (int s = 0; s < 4; s++)
      reg_write(A_SCHED + 16'(4 * s), 32'h0);
    feeder_stream_count = 1;
  endtask

  // Long schedule cycles started from bases far in the past: the phase from the start is the parity
  task automatic phase_sweep();
    logic [23:0] cycles [8] = '{24'hFFFFFF, 24'h800001, 24'h5A5A5A, 24'h123457, 24'd100003, 24'd4099, 24'd65536,
                                24'hABCDE};
    int          counts [8] = '{3000, 2, 1500, 5, 2999, 1001, 2048, 777};
    logic [39:0] start;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++) begin
        reg_write(A_STREAM + 16'(60 + s), {7'd0, 1'b1, 1'b1, 3'(7 - s), 3'(s), 2'(s), 14'd2000, 1'b1});
        reg_write(A_SCHED + 16'(4 * s + 1), 32'(cycles[4 * round + s]));
      end
      start = ptp_count + 40'd1200;
      for (int s = 0; s < 4; s++) begin
        set_base(A_SCHED + 16'(4 * s + 2), start - 40'(longint'(counts[4 * round + s] + 1) *
                                                       longint'(cycles[4 * round + s])));
        reg_write(A_SCHED + 16'(4 * s), 32'h1);
      end
      for (int n = 0; n < 64; n++) begin
        send(make_desc(new_handle(), 100 + n, n % 8, 0, 1'b1, 60 + n % 4, n));
        wait_cycles(200);
      end
      wait_live(0, 1000, "phase sweep");
      for (int s = 0; s < 4; s++)
        reg_write(A_SCHED + 16'(4 * s), 32'h0);
    end
  endtask

  task automatic test_cqf();
    start_up(40'd5000);
    run_case("cqf");
    wait_live(0, 4000, "cqf");
    schedule_sweep();
    phase_sweep();
    independent_starts();
    first_phase();
  endtask

  // Lists of sixteen short entries on every port, each class open in two neighbouring entries, no egress
  // latency, and 64-byte frames that need five ticks of the window; on odd ports the cycle ends before
  // the last entries do
  task automatic short_entries();
    int total;
    for (int p = 0; p < 8; p++) begin
      total = 0;
      for (int e = 0; e < 16; e++) begin
        reg_write(A_ENTRY + 16'(32 * p + e), {8'((8'h1 << (e % 8)) | (8'h1 << ((e + 1) % 8))), 24'(4 + (e + p) % 3)});
        total += 4 + (e + p) % 3;
      end
      reg_write(port_reg(p, R_LIST_LENGTH), 32'd16);
      // odd ports cut their last entries short
      reg_write(port_reg(p, R_LIST_CYCLE), 32'(p % 2 ? total - 3 - p : total + p));
      reg_write(port_reg(p, R_EGRESS_LATENCY), 32'd0);
      set_base(port_reg(p, R_LIST_BASE_LOW), ptp_count + 40'd200);
      reg_write(port_reg(p, R_LIST_CONTROL), 32'h1);
    end
    feeder_mask = 8'hFF;
    feeder_stream_share = 0;
    feeder_length = 64;
    feeder_gap = 40;
    feeder_on = 1'b1;
    fork
      feeder();
    join_none
    wait_ticks(2000);
    feeder_on = 1'b0;
    wait_live(0, 1000, "short entries");
    feeder_length = 0;
    for (int p = 0; p < 8; p++) begin
      reg_write(port_reg(p, R_LIST_CONTROL), 32'h0);
      reg_write(port_reg(p, R_EGRESS_LATENCY), 32'd10);
    end
  endtask

  task automatic test_lists_guard();
    start_up(40'd5000);
    run_case("guard_direct");
    wait_live(0, 4000, "guard_direct");
    run_case("guard_long");
    wait_live(0, 4000, "guard_long");
    run_case("guard_ahead");
    wait_live(0, 4000, "guard_ahead");
    run_case("guard_latency");
    wait_live(0, 4000, "guard_latency");
    run_case("all_ports_guard");
    wait_live(0, 4000, "all_ports_guard");
    run_case("length_sweep");
    wait_live(0, 4000, "length_sweep");
    run_case("guard_next");
    wait_live(0, 4000, "guard_next");
    short_entries();
    guard_list_end();
    guard_long_entries();
    guard_random_lists();
    refill_guard();
  endtask

  // Every port runs 32 entries of 4 ticks, or of 4 and 5 on odd ports, with class 7 open only in the last
  // three. The other classes keep their gates there, so that nothing else opens. Class 7 gets 20-byte frames,
  // which fit its open run of 12 to 15 ticks, each followed by one of 550 bytes (23 ticks), which never does.
  task automatic guard_list_end();
    logic [7:0]  gates [32];
    int          interval;
    int          total;
    logic [39:0] start;
    logic [39:0] stop;
    for (int p = 0; p < 8; p++) begin
      for (int e = 0; e < 29; e++)
        gates[e] = {1'b0, 7'($urandom_range(0, 127))};
      for (int e = 29; e < 32; e++)
        gates[e] = {1'b1, gates[28][6:0]};
      total = 0;
      for (int e = 0; e < 32; e++) begin
        interval = 4 + (p % 2) * ((e + p / 2) % 2);
        reg_write(A_ENTRY + 16'(32 * p + e), {gates[e], 24'(interval)});
        total += interval;
      end
      reg_write(port_reg(p, R_LIST_LENGTH), 32'd32);
      reg_write(port_reg(p, R_LIST_CYCLE), 32'(total));
      reg_write(port_reg(p, R_DEFAULT_GATES), 32'(gates[0]));
      reg_write(port_reg(p, R_EGRESS_LATENCY), 32'd0);
    end
    start = ptp_count + 40'd400;
    for (int p = 0; p < 8; p++) begin
      set_base(port_reg(p, R_LIST_BASE_LOW), start + 40'(11 * p));
      reg_write(port_reg(p, R_LIST_CONTROL), 32'h1);
    end

    // A new pair whenever class 7 is empty
    stop = start + 40'd3000;
    while (sdiff(ptp_count, stop) < 0) begin
      for (int p = 0; p < 8; p++) begin
        if (live_port_class[p][7] == 0 && !queued_for(p)) begin
          send_random(p, 7, 20);
          send_random(p, 7, 550);
        end
      end
      @(posedge clk_ptp);
    end
    stop_guard_lists("guard at the end of the list");
  endtask

  function automatic bit queued_for(input int p);
    foreach (send_queue[i])
      if (int'(send_queue[i][44:42]) == p)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic stop_guard_lists(input string what);
    for (int p = 0; p < 8; p++) begin
      reg_write(port_reg(p, R_DEFAULT_GATES), 32'hFF);
      reg_write(port_reg(p, R_LIST_CONTROL), 32'h0);
      reg_write(port_reg(p, R_EGRESS_LATENCY), 32'd10);
    end
    wait_live(0, 4000, what);
  endtask

  // Class c is open for 4,242 ticks a cycle, in entries of 641, 1,656 (with class d), 524 and 1,421 ticks,
  // and closed in a last entry of 300 to 650 ticks and by default. With an egress latency of 7, frames of
  // 2,106 bytes (86 ticks) come one at a time, each as soon as the class is empty, in the last 200 ticks of
  // each open run, where the bound must come down to the close.
  task automatic guard_long_entries();
    int          intervals [5] = '{641, 1656, 524, 1421, 0};
    int          run_class [8];
    int          total [8];
    logic [39:0] close [8];
    logic [39:0] start;
    logic [39:0] stop;
    logic [7:0]  open_c;
    logic [7:0]  open_d;
    longint      ahead;
    for (int p = 0; p < 8; p++) begin
      run_class[p] = (p + 3) % 8;
      open_c = 8'h1 << run_class[p];
      open_d = 8'h1 << ((run_class[p] + 1 + p % 7) % 8);
      intervals[4] = 300 + 50 * p;
      total[p] = 0;
      for (int e = 0; e < 5; e++) begin
        reg_write(A_ENTRY + 16'(32 * p + e), {e == 4 ? 8'h00 : e == 1 ? open_c | open_d : open_c, 24'(intervals[e])});
        total[p] += intervals[e];
      end
      reg_write(port_reg(p, R_LIST_LENGTH), 32'd5);
      reg_write(port_reg(p, R_LIST_CYCLE), 32'(total[p]));
      reg_write(port_reg(p, R_DEFAULT_GATES), 32'(~open_c));
      reg_write(port_reg(p, R_EGRESS_LATENCY), 32'd7);
    end
    start = ptp_count + 40'd400;
    for (int p = 0; p < 8; p++) begin
      set_base(port_reg(p, R_LIST_BASE_LOW), start + 40'(29 * p));
      reg_write(port_reg(p, R_LIST_CONTROL), 32'h1);
      close[p] = start + 40'(29 * p + 4242);
    end

    // Two open runs on every port
    stop = close[7] + 40'(total[7]);
    while (sdiff(ptp_count, stop) < 0) begin
      for (int p = 0; p < 8; p++) begin
        ahead = sdiff(close[p], ptp_count);
        if (ahead <= 0)
          close[p] = close[p] + 40'(total[p]);
        else if (ahead <= 200 && ahead % 3 == 0 && live_port_class[p][run_class[p]] == 0 && !queued_for(p))
          send_random(p, run_class[p], 2106);
      end
      @(posedge clk_ptp);
    end
    stop_guard_lists("guard in entries over 1,023 ticks");
  endtask

  // Random lists on every port: two to eight entries of 4 to 1,800 ticks with random gates, a cycle that may
  // cut the last entry short or hold it, a random egress latency, and frames of every class up to 4,000 bytes
  task automatic guard_random_lists();
    int          count;
    int          interval;
    int          total;
    logic [39:0] start;
    logic [39:0] stop;
    for (int p = 0; p < 8; p++) begin
      count = $urandom_range(2, 8);
      total = 0;
      for (int e = 0; e < count; e++) begin
        case ($urandom_range(0, 2))
          0: interval = $urandom_range(4, 40);
          1: interval = $urandom_range(41, 1023);
          default: interval = $urandom_range(1024, 1800);
        endcase
        reg_write(A_ENTRY + 16'(32 * p + e), {8'($urandom_range(0, 255)), 24'(interval)});
        total += interval;
      end
      reg_write(port_reg(p, R_LIST_LENGTH), 32'(count));
      reg_write(port_reg(p, R_LIST_CYCLE), 32'(total + $urandom_range(0, 300) - $urandom_range(0, interval - 4)));
      reg_write(port_reg(p, R_DEFAULT_GATES), 32'($urandom_range(0, 255)));
      reg_write(port_reg(p, R_EGRESS_LATENCY), 32'($urandom_range(0, 40)));
    end
    start = ptp_count + 40'd400;
    for (int p = 0; p < 8; p++) begin
      set_base(port_reg(p, R_LIST_BASE_LOW), start + 40'($urandom_range(0, 200)));
      reg_write(port_reg(p, R_LIST_CONTROL), 32'h1);
    end
    stop = start + 40'd3000;
    while (sdiff(ptp_count, stop) < 0) begin
      send_random($urandom_range(0, 7), $urandom_range(0, 7),
                  $urandom_range(0, 1) == 1 ? $urandom_range(64, 1518) : $urandom_range(1519, 4000));
      wait_cycles($urandom_range(2, 8));
    end
    stop_guard_lists("guard on random lists");
  endtask

  // A long frame that reaches the head of its class from the ring while its gate closes too soon. Class c
  // of port p is open for 120 ticks of a 150-tick cycle. Thirty ticks before the close, two or three
  // 64-byte frames (15 ticks with the latency), a 1,000-byte frame (52 ticks) and one more 64-byte frame
  // are taken one a cycle into the empty class, so the long frame comes from the ring. The short frames
  // ahead of it leave at once, while it and the short frame behind it wait for the gate to reopen.
  task automatic refill_guard();
    logic [39:0] start;
    logic [39:0] send_at;
    logic [39:0] reopen;
    int          c;
    int          ahead;
    int          h;
    int          handles [$];
    for (int p = 0; p < 8; p++) begin
      c = (p + 2) % 8;
      reg_write(A_ENTRY + 16'(32 * p), {8'hFF, 24'd120});
      reg_write(A_ENTRY + 16'(32 * p + 1), {~(8'h1 << c), 24'd30});
      reg_write(port_reg(p, R_LIST_LENGTH), 32'd2);
      reg_write(port_reg(p, R_LIST_CYCLE), 32'd150);
    end
    start = ptp_count + 40'd300;
    for (int p = 0; p < 8; p++) begin
      set_base(port_reg(p, R_LIST_BASE_LOW), start + 40'(10 * p));
      reg_write(port_reg(p, R_LIST_CONTROL), 32'h1);
    end

    for (int p = 0; p < 8; p++) begin
      c = (p + 2) % 8;
      ahead = 2 + p % 2;
      send_at = start + 40'(10 * p + 150 + 90);
      reopen = send_at + 40'd60;
      while (sdiff(ptp_count, send_at) < 0)
        @(posedge clk_ptp);
      for (int n = 0; n < ahead + 2; n++) begin
        h = next_handle;
        handles.push_back(h);
        if (n < ahead) begin
          r_max_commit[h] = longint'(send_at) + 4;
        end else begin
          r_min_commit[h] = longint'(reopen) - 2;
          r_max_commit[h] = longint'(reopen) + 6;
        end
        send_random(p, c, n == ahead ? 1000 : 64);
      end
    end
    wait_live(0, 1000, "long frame refilled near its close");
    foreach (handles[i]) begin
      r_min_commit[handles[i]] = 0;
      r_max_commit[handles[i]] = 0;
    end
    for (int p = 0; p < 8; p++)
      reg_write(port_reg(p, R_LIST_CONTROL), 32'h0);
  endtask

  // A burst of count descriptors of 100 bytes for the empty class c of port p, taken one a cycle from edge
  // T. One class alone commits every two cycles, so the first beats are due at T + 8, T + 10 and so on.
  // With lower of 0 or more, that class first holds a backlog behind a paused link, which starts to drain
  // delay cycles before the burst is offered. The burst must then still go every two cycles, with no lower
  // frame between its first beats.
  task automatic class_burst(input int p, input int c, input int count, input int lower, input int delay);
    int     burst [6];
    int     backlog [20];
    int     commits;
    longint taken;
    string  what;
    string  beats;
    bit     late;
    what = $sformatf("burst of %0d for class %0d of port %0d", count, c, p);
    if (lower >= 0) begin
      what = $sformatf("%s, %0d cycles into a backlog of class %0d", what, delay, lower);
      tx_mode[p] = 2;
      foreach (backlog[n]) begin
        backlog[n] = next_handle;
        send_random(p, lower, 64);
      end
      wait_sent();
      wait_cycles(20);
      commits = link_commits[p];
      tx_mode[p] = 0;
      while (link_commits[p] == commits)
        @(posedge clk_core);
      wait_cycles(delay);
    end
    for (int n = 0; n < count; n++) begin
      burst[n] = next_handle;
      send_random(p, c, 100);
    end
    wait_live(0, 1000, what);

    taken = r_accept_cycle[burst[0]];
    for (int n = 1; n < count; n++) begin
      if (r_accept_cycle[burst[n]] != taken + n) begin
        fail($sformatf("%s: descriptor %0d taken at edge T + %0d, not one a cycle", what, n,
                       r_accept_cycle[burst[n]] - taken));
        return;
      end
    end
    beats = $sformatf("%0d", r_commit_cycle[burst[0]] - taken);
    late = 1'b0;
    for (int n = 0; n < count; n++) begin
      if (n > 0)
        beats = $sformatf("%s, %0d", beats, r_commit_cycle[burst[n]] - taken);
      if (lower < 0 && r_commit_cycle[burst[n]] != taken + 8 + 2 * n)
        late = 1'b1;
      if (lower >= 0 && n > 0 && r_commit_cycle[burst[n]] != r_commit_cycle[burst[n - 1]] + 2)
        late = 1'b1;
    end
    if (late && lower < 0)
      fail($sformatf("%s: first beats at T + %s, due every two edges from T + 8 (one class alone commits every two cycles)",
                     what, beats));
    if (late && lower >= 0)
      fail($sformatf("%s: first beats at T + %s, due every two edges from the first (one class alone commits every two cycles)",
                     what, beats));
    if (lower >= 0) begin
      foreach (backlog[n]) begin
        if (r_commit_cycle[backlog[n]] > r_commit_cycle[burst[0]] &&
            r_commit_cycle[backlog[n]] < r_commit_cycle[burst[count - 1]])
          fail($sformatf("%s: lower class %0d committed at T + %0d while class %0d held a descriptor (first beats at T + %s)",
                         what, lower, r_commit_cycle[backlog[n]] - taken, c, beats));
      end
    end
  endtask

  // Bursts of three, four and six into an empty class, on idle ports and behind a lower class's backlog
  task automatic burst_slots();
    int sizes [3] = '{3, 4, 6};
    for (int n = 0; n < 24; n++) begin
      wait_cycles(n % 8 == 7 ? 400 : 30);
      class_burst(n % 8, (3 * n + 1) % 8, sizes[n % 3], -1, 0);
    end
    for (int n = 0; n < 36; n++)
      class_burst((n + 5) % 8, 5 + n % 3, sizes[n % 3], n % 5, n / 3);
  endtask

  // Every shaper of every port: charge, credit readback, frozen credit and the wait it gives
  task automatic every_shaper();
    int          queue [8];
    int          first [8];
    int          second [8];
    logic [39:0] close_request [8];
    logic [39:0] close_ack [8];
    logic [39:0] open_request [8];
    logic [39:0] open_ack [8];
    logic [31:0] value;
    longint      expected;
    longint      frozen;
    for (int s = 0; s < shapers; s++) begin
      for (int p = 0; p < 8; p++) begin
        queue[p] = (2 * s + p + 1) % 8;
        reg_write(port_reg(p, R_SHAPER_CONTROL + s), 32'((512 << 4) | (queue[p] << 1) | 1));
      end
      for (int p = 0; p < 8; p++) begin
        first[p] = next_handle;
        send_random(p, queue[p], 380);
        second[p] = next_handle;
        send_random(p, queue[p], 380);
      end
      wait_live(8, 200, "first frames of the shapers");

      // closed for about 80 ticks, in turn
      for (int p = 0; p < 8; p++) begin
        close_request[p] = ptp_count;
        reg_write(port_reg(p, R_DEFAULT_GATES), 32'(8'hFF & ~(8'h1 << queue[p])));
        close_ack[p] = ptp_count;
      end
      for (int p = 0; p < 8; p++) begin
        open_request[p] = ptp_count;
        reg_write(port_reg(p, R_DEFAULT_GATES), 32'hFF);
        open_ack[p] = ptp_count;
        // 400 bytes at 2 bytes a tick, plus the frozen time
        r_min_commit[second[p]] = longint'(r_commit_tick[first[p]]) + 200 + sdiff(open_request[p], close_ack[p]) - 3;
        r_max_commit[second[p]] = longint'(r_commit_tick[first[p]]) + 200 + sdiff(open_ack[p], close_request[p]) + 4;
      end
      for (int p = 0; p < 8; p++) begin
        reg_read(port_reg(p, R_SHAPER_CREDIT + s), value);
        frozen = sdiff(open_ack[p], close_request[p]);
        expected = -400 * 256 + 512 * (sdiff(ptp_count, r_commit_tick[first[p]]) - frozen);
        if (longint'($signed(value)) < expected - 512 * 16 ||
            longint'($signed(value)) > expected + 512 * (frozen - sdiff(open_request[p], close_ack[p]) + 8))
          fail($sformatf("SHAPER_CREDIT[%0d][%0d] reads %0d, expected about %0d", p, s, $signed(value), expected));
      end
      wait_live(0, 600, "second frames of the shapers");
      for (int p = 0; p < 8; p++) begin
        r_min_commit[second[p]] = 0;
        r_max_commit[second[p]] = 0;
        reg_write(port_reg(p, R_SHAPER_CONTROL + s), 32'h0);
        reg_expect(port_reg(p, R_SHAPER_CREDIT + s), 32'h0, 32'hFFFF_FFFF);
      end
    end
  endtask

  // Credit of a class that waits behind a paused link saturates at 32,768 bytes
  task automatic credit_limit();
    logic [31:0] value;
    reg_write(port_reg(3, R_SHAPER_CONTROL), 32'((8191 << 4) | (4 << 1) | 1));
    tx_mode[3] = 2;
    send_random(3, 4, 1000);
    wait_ticks(1200);
    reg_read(port_reg(3, R_SHAPER_CREDIT), value);
    if (value != 32'h007F_FFFF && value != 32'h0080_0000)
      fail($sformatf("SHAPER_CREDIT reads %08h after 1,200 ticks of 32 bytes, expected the limit of 32,768 bytes", value));
    tx_mode[3] = 0;
    wait_live(0, 200, "credit limit");
    wait_ticks(4);
    reg_expect(port_reg(3, R_SHAPER_CREDIT), 32'h0, 32'hFFFF_FFFF);
    reg_write(port_reg(3, R_SHAPER_CONTROL), 32'h0);
  endtask

  // A negative credit keeps recovering at the idle slope after its class has emptied and the port has
  // nothing else to do
  task automatic idle_credit();
    int          first [8];
    logic [39:0] requested;
    logic [31:0] value;
    longint      low;
    longint      high;
    for (int p = 0; p < 8; p++) begin
      reg_write(port_reg(p, R_SHAPER_CONTROL + 1), 32'((512 << 4) | (3 << 1) | 1));
      first[p] = next_handle;
      send_random(p, 3, 1500);
    end
    wait_live(0, 200, "idle credit");
    wait_ticks(400);
    for (int p = 0; p < 8; p++) begin
      requested = ptp_count;
      reg_read(port_reg(p, R_SHAPER_CREDIT + 1), value);
      // 1,520 bytes charged at the commit, 2 bytes back a tick since
      low = -1520 * 256 + 512 * (sdiff(requested, r_commit_tick[first[p]]) - 6);
      high = -1520 * 256 + 512 * (sdiff(ptp_count, r_commit_tick[first[p]]) + 4);
      if (longint'($signed(value)) < low || longint'($signed(value)) > high)
        fail($sformatf("SHAPER_CREDIT[%0d][1] reads %0d after an idle gap, expected %0d to %0d", p, $signed(value),
                       low, high));
    end
    for (int p = 0; p < 8; p++)
      reg_write(port_reg(p, R_SHAPER_CONTROL + 1), 32'h0);
  endtask

  task automatic test_shapers();
    start_up(40'd5000);
    run_case("shapers");
    wait_live(0, 4000, "shapers");
    run_case("shaper_move");
    wait_live(0, 4000, "shaper_move");
    every_shaper();
    credit_limit();
    idle_credit();
  endtask

  // Lengths that differ from MAX_FRAME and max_sdu in one bit each, for every class and both directions
  task automatic frame_compare_sweep();
    logic [13:0] limits [2] = '{14'h2AAA, 14'h1555};
    logic [13:0] length;
    for (int v = 0; v < 2; v++) begin
      for (int c = 0; c < 8; c++)
        reg_write(port_reg(c, R_MAX_FRAME + c), 32'(limits[v]));
      reg_write(A_STREAM + 16'd100, {7'd0, 1'b1, 1'b1, 3'd5, 3'd5, 2'd0, limits[1 - v], 1'b1});
      for (int k = -1; k < 14; k++) begin
        length = (k < 0) ? limits[v] : limits[v] ^ 14'(1 << k);
        for (int c = 0; c < 8; c++)
          send(make_desc(new_handle(), int'(length), c, c, 1'b0, 0, k + 1));
        length = (k < 0) ? limits[1 - v] : limits[1 - v] ^ 14'(1 << k);
        send(make_desc(new_handle(), int'(length), (k + 8) % 8, 0, 1'b1, 100, k + 1));
        wait_live(40, 400, "frame compare sweep");
      end
      wait_live(0, 1000, "frame compare sweep");
    end
    for (int c = 0; c < 8; c++)
      reg_write(port_reg(c, R_MAX_FRAME + c), 32'd16383);
  endtask

  task automatic test_drops();
    start_up(40'd5000);
    run_case("drops");
    wait_live(0, 4000, "drops");
    frame_compare_sweep();
    held_drop_link();
    drop_link_limit();
  endtask

  // Distinct values in every writable register of every port and schedule, read back, then reset values
  function automatic logic [31:0] sweep_value(input int p, input int r, input int s);
    case (r)
      R_LIST_LENGTH: return 32'(1 + (p * 5 + 3) % 32);
      R_LIST_CYCLE: return 32'(24'hA55A00 ^ 24'(p * 4099 + 4));
      R_LIST_BASE_LOW: return 32'h1234_5678 * 32'(p + 1);
      R_LIST_BASE_HIGH: return 32'(8'h3C ^ 8'(p * 17));
      R_DEFAULT_GATES: return 32'(8'h5A ^ 8'(p * 37));
      R_EGRESS_LATENCY: return 32'(p * 29 + 3) & 32'hFF;
      R_MAX_FRAME: return 32'(s * 2011 + p * 97 + 1) & 32'h3FFF;
      R_SHAPER_CONTROL: return 32'(17'(s * 12345 + p * 4321) & 17'h1FFFE);
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input int r);
    case (r)
      R_LIST_LENGTH: return 32'd1;
      R_LIST_CYCLE: return 32'd4;
      R_DEFAULT_GATES: return 32'hFF;
      R_EGRESS_LATENCY: return 32'd10;
      R_MAX_FRAME: return 32'd16383;
      default: return 32'h0;
    endcase
  endfunction

  task automatic register_sweep();
    int regs [6] = '{R_LIST_LENGTH, R_LIST_CYCLE, R_LIST_BASE_LOW, R_LIST_BASE_HIGH, R_DEFAULT_GATES, R_EGRESS_LATENCY};
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < 8; p++) begin
        foreach (regs[i])
          reg_write(port_reg(p, regs[i]), pass == 0 ? sweep_value(p, regs[i], 0) : reset_value(regs[i]));
        for (int c = 0; c < 8; c++)
          reg_write(port_reg(p, R_MAX_FRAME + c), pass == 0 ? sweep_value(p, R_MAX_FRAME, c) : 32'd16383);
        for (int s = 0; s < shapers; s++)
          reg_write(port_reg(p, R_SHAPER_CONTROL + s), pass == 0 ? sweep_value(p, R_SHAPER_CONTROL, s) : 32'h0);
        reg_write(A_ENTRY + 16'(32 * p + (p * 7) % 32), pass == 0 ? 32'(p * 32'h1111_1111 + 4) : 32'hFF00_0010);
      end
      for (int s = 0; s < 4; s++) begin
        reg_write(A_SCHED + 16'(4 * s + 1), pass == 0 ? 32'(24'h5A5A5 ^ 24'(s * 777)) : 32'd1);
        reg_write(A_SCHED + 16'(4 * s + 2), pass == 0 ? 32'h89AB_CDEF ^ 32'(s) : 32'h0);
        reg_write(A_SCHED + 16'(4 * s + 3), pass == 0 ? 32'(8'hC3 ^ 8'(s)) : 32'h0);
      end
      for (int p = 0; p < 8; p++) begin
        foreach (regs[i])
          reg_expect(port_reg(p, regs[i]), pass == 0 ? sweep_value(p, regs[i], 0) : reset_value(regs[i]), 32'hFFFF_FFFF);
        for (int c = 0; c < 8; c++)
          reg_expect(port_reg(p, R_MAX_FRAME + c), pass == 0 ? sweep_value(p, R_MAX_FRAME, c) : 32'd16383, 32'hFFFF_FFFF);
        for (int s = 0; s < shapers; s++) begin
          reg_expect(port_reg(p, R_SHAPER_CONTROL + s), pass == 0 ? sweep_value(p, R_SHAPER_CONTROL, s) : 32'h0,
                     32'hFFFF_FFFF);
          reg_expect(port_reg(p, R_SHAPER_CREDIT + s), 32'h0, 32'hFFFF_FFFF);
        end
        reg_expect(port_reg(p, R_LIST_CONTROL), 32'h0, 32'hFFFF_FFFF);
        reg_expect(A_ENTRY + 16'(32 * p + (p * 7) % 32), pass == 0 ? 32'(p * 32'h1111_1111 + 4) : 32'hFF00_0010,
                   32'hFFFF_FFFF);
      end
      for (int s = 0; s < 4; s++) begin
        reg_expect(A_SCHED + 16'(4 * s), 32'h0, 32'hFFFF_FFFF);
        reg_expect(A_SCHED + 16'(4 * s + 1), pass == 0 ? 32'(24'h5A5A5 ^ 24'(s * 777)) : 32'd1, 32'hFFFF_FFFF);
        reg_expect(A_SCHED + 16'(4 * s + 2), pass == 0 ? 32'h89AB_CDEF ^ 32'(s) : 32'h0, 32'hFFFF_FFFF);
        reg_expect(A_SCHED + 16'(4 * s + 3), pass == 0 ? 32'(8'hC3 ^ 8'(s)) : 32'h0, 32'hFFFF_FFFF);
      end
    end
    // run bits read back
    for (int s = 0; s < 4; s++) begin
      reg_write(A_SCHED + 16'(4 * s), 32'h1);
      reg_expect(A_SCHED + 16'(4 * s), 32'h1, 32'hFFFF_FFFF);
      reg_write(A_SCHED + 16'(4 * s), 32'h0);
    end
  endtask

  // Registers: refusals, reset values, counters, and accesses that meet traffic
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] entry_a;
    logic [31:0] entry_b;
    logic [39:0] tick_before;
    logic [39:0] tick_after;
    start_up(40'd5000);

    reg_expect(A_ID, id_value, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 32'h1, 32'hFFFF_FFFF);
    for (int p = 0; p < 8; p += 7) begin
      reg_expect(port_reg(p, R_LIST_CONTROL), 32'h0, 32'hFFFF_FFFF);
      reg_expect(port_reg(p, R_LIST_LENGTH), 32'h1, 32'hFFFF_FFFF);
      reg_expect(port_reg(p, R_LIST_CYCLE), 32'h4, 32'hFFFF_FFFF);
      reg_expect(port_reg(p, R_DEFAULT_GATES), 32'hFF, 32'hFFFF_FFFF);
      reg_expect(port_reg(p, R_EGRESS_LATENCY), 32'd10, 32'hFFFF_FFFF);
      reg_expect(port_reg(p, R_MAX_FRAME + 5), 32'd16383, 32'hFFFF_FFFF);
      for (int s = 0; s < shapers; s++) begin
        reg_expect(port_reg(p, R_SHAPER_CONTROL + s), 32'h0, 32'hFFFF_FFFF);
        reg_expect(port_reg(p, R_SHAPER_CREDIT + s), 32'h0, 32'hFFFF_FFFF);
      end
    end
    reg_expect(A_SCHED + 16'd5, 32'h1, 32'hFFFF_FFFF);
    cfg_hold_max = 3;
    register_sweep();
    cfg_hold_max = 0;

    // Unknown addresses, read-only registers, shapers the build lacks
    reg_read_refused(16'h0009);
    reg_read_refused(16'h0020);
    reg_read_refused(16'h00FF);
    reg_read_refused(16'h000F);
    reg_read_refused(16'h3000);
    for (int s = shapers; s < 8; s++) begin
      reg_read_refused(port_reg(2, R_SHAPER_CONTROL + s));
      reg_read_refused(port_reg(2, R_SHAPER_CREDIT + s));
    end
    reg_read_refused(port_reg(2, 30));
    reg_write_refused(A_ID, 32'h1234_5678);
    reg_write_refused(A_STATUS, 32'h0);
    reg_write_refused(A_TIME_LOW, 32'h0);
    reg_write_refused(port_reg(2, R_SHAPER_CREDIT), 32'h0);
    reg_write_refused(port_reg(2, R_SHAPER_CONTROL + shapers), 32'h1);
    reg_write_refused(port_reg(5, R_SHAPER_CONTROL + 7), 32'h1);
    reg_write(port_reg(2, R_SHAPER_CONTROL + shapers - 1), 32'h0001_0009);
    reg_expect(port_reg(2, R_SHAPER_CONTROL + shapers - 1), 32'h0001_0009, 32'hFFFF_FFFF);
    reg_write(port_reg(2, R_SHAPER_CONTROL + shapers - 1), 32'h0);
    reg_write_refused(16'h4000, 32'h1);

    // Refused values change nothing
    reg_write(A_ENTRY + 16'd64, 32'hFF00_0010);
    reg_write_refused(A_ENTRY + 16'd64, 32'hFF00_0003);
    reg_expect(A_ENTRY + 16'd64, 32'hFF00_0010, 32'hFFFF_FFFF);
    reg_write_refused(port_reg(2, R_LIST_LENGTH), 32'd0);
    reg_write_refused(port_reg(2, R_LIST_LENGTH), 32'd33);
    reg_expect(port_reg(2, R_LIST_LENGTH), 32'd1, 32'hFFFF_FFFF);
    reg_write_refused(port_reg(2, R_LIST_CYCLE), 32'd3);
    reg_expect(port_reg(2, R_LIST_CYCLE), 32'd4, 32'hFFFF_FFFF);
    reg_write_refused(A_SCHED + 16'd1, 32'd0);
    reg_expect(A_SCHED + 16'd1, 32'd1, 32'hFFFF_FFFF);
    reg_write(port_reg(2, R_LIST_LENGTH), 32'd32);
    reg_expect(port_reg(2, R_LIST_LENGTH), 32'd32, 32'hFFFF_FFFF);
    reg_write(port_reg(2, R_LIST_LENGTH), 32'd1);

    // Read and write back
    reg_write(port_reg(6, R_SHAPER_CONTROL + 1), 32'h0001_2345 & 32'h1FFF0 | 32'h5);
    reg_expect(port_reg(6, R_SHAPER_CONTROL + 1), 32'h0001_2345 & 32'h1FFF0 | 32'h5, 32'hFFFF_FFFF);
    reg_write(port_reg(6, R_SHAPER_CONTROL + 1), 32'h0);
    reg_write(port_reg(6, R_EGRESS_LATENCY), 32'd37);
    reg_expect(port_reg(6, R_EGRESS_LATENCY), 32'd37, 32'hFFFF_FFFF);
    reg_write(port_reg(6, R_MAX_FRAME + 7), 32'd9000);
    reg_expect(port_reg(6, R_MAX_FRAME + 7), 32'd9000, 32'hFFFF_FFFF);
    reg_write(A_STREAM + 16'd200, 32'hA5A5_5A5A);
    reg_expect(A_STREAM + 16'd200, 32'hA5A5_5A5A, 32'hFFFF_FFFF);
    reg_write(A_SCHED + 16'd14, 32'h8765_4321);
    reg_write(A_SCHED + 16'd15, 32'h0000_01AB);
    reg_expect(A_SCHED + 16'd14, 32'h8765_4321, 32'hFFFF_FFFF);
    reg_expect(A_SCHED + 16'd15, 32'h0000_00AB, 32'hFFFF_FFFF);

    // Time readback, high half copied by the low read
    tick_before = ptp_count;
    reg_read(A_TIME_LOW, value);
    tick_after = ptp_count;
    if (sdiff({tick_before[39:32], value}, tick_before) < -3 || sdiff({tick_before[39:32], value}, tick_after) > 0)
      fail($sformatf("TIME_LOW %08h outside ticks %0d to %0d", value, tick_before, tick_after));
    reg_expect(A_TIME_HIGH, {24'h0, tick_before[39:32]}, 32'hFFFF_FFFF);

    // A running list refuses list writes and still reads back
    for (int e = 0; e < 4; e++)
      reg_write(A_ENTRY + 16'(32 * 1 + e), {8'(8'h11 << e), 24'd50});
    reg_write(port_reg(1, R_LIST_LENGTH), 32'd4);
    reg_write(port_reg(1, R_LIST_CYCLE), 32'd200);
    set_base(port_reg(1, R_LIST_BASE_LOW), ptp_count + 40'd100);
    reg_write(port_reg(1, R_LIST_CONTROL), 32'h1);
    reg_write_refused(A_ENTRY + 16'(32 + 2), 32'hFF00_0040);
    reg_write_refused(port_reg(1, R_LIST_LENGTH), 32'd2);
    reg_write_refused(port_reg(1, R_LIST_CYCLE), 32'd400);
    reg_write_refused(port_reg(1, R_LIST_BASE_LOW), 32'd0);
    reg_write_refused(port_reg(1, R_LIST_BASE_HIGH), 32'd0);
    reg_expect(A_ENTRY + 16'(32 + 2), {8'h44, 24'd50}, 32'hFFFF_FFFF);
    reg_expect(port_reg(1, R_LIST_CONTROL), 32'h1, 32'hFFFF_FFFF);
    wait_ticks(120);
    reg_expect(port_reg(1, R_LIST_CONTROL), 32'h3, 32'hFFFF_FFFF);
    reg_write(port_reg(1, R_DEFAULT_GATES), 32'h3C);
    reg_write(port_reg(1, R_LIST_CONTROL), 32'h0);
    reg_expect(port_reg(1, R_LIST_CONTROL), 32'h0, 32'h1);
    reg_write(A_ENTRY + 16'(32 + 2), 32'hFF00_0040);
    running_schedule_writes();

    // Stream entry rewritten while its stream flows: old or new, never a mix
    entry_a = {7'd0, 1'b0, 1'b1, 3'd6, 3'd1, 2'd0, 14'd2000, 1'b1};
    entry_b = {7'd0, 1'b0, 1'b1, 3'd6, 3'd5, 2'd0, 14'd100, 1'b1};
    reg_write(A_STREAM + 16'd30, entry_a);
    clear_counters();
    reg_write(A_ACCEPT, 32'h0);
    for (int r = 1; r <= 4; r++)
      reg_write(A_DROP + 16'(r - 1), 32'h0);
    for (int p = 0; p < 8; p++)
      reg_write(port_reg(p, R_ISSUE_COUNT), 32'h0);
    feeder_mask = 8'h04;
    feeder_stream = 30;
    feeder_stream_share = 80;
    feeder_gap = 2;
    feeder_on = 1'b1;
    fork
      feeder();
    join_none
    for (int n = 0; n < 16; n++) begin
      reg_write(A_STREAM + 16'd30, n[0] ? entry_a : entry_b);
      wait_cycles($urandom_range(0, 40));
    end
    // a descriptor taken after the acknowledge sees the new entry
    reg_write(A_STREAM + 16'd30, entry_b);
    send(make_desc(16'h7001, 500, 2, 0, 1'b1, 30, 1));
    wait_cycles(50);
    feeder_on = 1'b0;
    wait_live(0, 3000, "stream rewrite");

    // Counters and their clear
    wait_cycles(50);
    reg_expect(A_ACCEPT, 32'(accept_since_clear), 32'hFFFF_FFFF);
    for (int r = 1; r <= 4; r++)
      reg_expect(A_DROP + 16'(r - 1), 32'(drop_since_clear[r]), 32'hFFFF_FFFF);
    for (int p = 0; p < 8; p++)
      reg_expect(port_reg(p, R_ISSUE_COUNT), 32'(issue_since_clear[p]), 32'hFFFF_FFFF);
    if (drop_since_clear[1] == 0 || issue_since_clear[2] == 0)
      fail("stream rewrite saw only one of the two entries");
    reg_write(A_ACCEPT, 32'h1);
    reg_write(A_DROP, 32'h1);
    reg_write(port_reg(2, R_ISSUE_COUNT), 32'h1);
    reg_expect(A_ACCEPT, 32'h0, 32'hFFFF_FFFF);
    reg_expect(A_DROP, 32'h0, 32'hFFFF_FFFF);
    reg_expect(port_reg(2, R_ISSUE_COUNT), 32'h0, 32'hFFFF_FFFF);

    // Clears during traffic, with over-SDU drops on both ports
    reg_write(A_STREAM + 16'd30, entry_b);
    feeder_mask = 8'h0C;
    feeder_stream_share = 50;
    feeder_gap = 0;
    feeder_on = 1'b1;
    fork
      feeder();
    join_none
    wait_cycles(200);
    clear_under_traffic(0);
    clear_under_traffic(1);
    clear_under_traffic(8 + 2);
    clear_under_traffic(8 + 3);
    wait_cycles(100);
    feeder_on = 1'b0;
    wait_live(0, 3000, "clears during traffic");
    wait_cycles(50);
    check_cleared(0);
    check_cleared(1);
    check_cleared(8 + 2);
    check_cleared(8 + 3);
  endtask

  // A counter cleared during traffic counts from a cycle between the request and the acknowledge. Events are
  // seen at the ports up to a few cycles from where the block counts them, hence the margin.
  localparam int COUNT_MARGIN = 20;
  int clear_low [16];
  int clear_high [16];

  function automatic int event_total(input int which);
    if (which == 0)
      return accept_total;
    if (which < 8)
      return drop_reason_total[which];
    return link_commits[which - 8];
  endfunction

  function automatic logic [15:0] counter_address(input int which);
    if (which == 0)
      return A_ACCEPT;
    if (which < 8)
      return A_DROP + 16'(which - 1);
    return port_reg(which - 8, R_ISSUE_COUNT);
  endfunction

  task automatic clear_under_traffic(input int which);
    logic [31:0] value;
    bit err;
    clear_high[which] = event_total(which);
    wait_cycles(COUNT_MARGIN);
    cfg_access(1'b1, counter_address(which), 32'hFFFF_FFFF, value, err);
    if (err)
      fail($sformatf("clear of %04h refused", counter_address(which)));
    wait_cycles(COUNT_MARGIN);
    clear_low[which] = event_total(which);
  endtask

  task automatic check_cleared(input int which);
    logic [31:0] value;
    int total;
    total = event_total(which);
    reg_read(counter_address(which), value);
    if (int'(value) < total - clear_low[which] || int'(value) > total - clear_high[which])
      fail($sformatf("counter %04h cleared during traffic reads %0d, expected %0d to %0d", counter_address(which),
                     value, total - clear_low[which], total - clear_high[which]));
  endtask

  // A descriptor offered in the first cycle after a release must be taken within limit cycles, counted
  // from the cycle in which the reset input rose
  task automatic check_first_take(input int h, input longint released_cycle, input int limit, input string what);
    longint taken;
    taken = r_accept_cycle[h] - released_cycle;
    $display("%s: descriptor taken in cycle %0d after the release", what, taken);
    if (taken < 0 || taken > limit)
      fail($sformatf("%s: descriptor %05h taken in cycle %0d after the release, limit %0d", what, h, taken, limit));
  endtask

  // clk_core's own reset passes a synchronizer of up to three stages before the input opens
  localparam int CORE_RELEASE_CYCLES = 3;

  // Synchronous clk_core reset in mid-traffic, driven just after the edge, as from a flop of clk_core
  time acked;

  task automatic core_reset_in_traffic();
    @(posedge clk_core);
    #0.05;
    rst_core_n = 1'b0;
    $display("rst_core_n asserted after cycle %0d", cycle);
    #(core_period / 4.0);
    if (desc_ready !== 1'b0 || tx_valid !== 8'h00 || drop_valid !== 1'b0)
      fail($sformatf("reset: desc_ready %b tx_valid %b drop_valid %b right after rst_core_n fell", desc_ready,
                     tx_valid, drop_valid));
    feeder_on = 1'b0;
    forget_live();
    mirror_core_reset();
    for (int p = 0; p < 8; p++)
      gate_change(p, ptp_count, 2);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    bit err;
    longint released_cycle;
    start_up(40'd5000);
    reg_write(A_STREAM + 16'd5, {7'd0, 1'b1, 1'b1, 3'd2, 3'd2, 2'd0, 14'd200, 1'b1});
    reg_write(port_reg(4, R_DEFAULT_GATES), 32'h0F);
    for (int p = 0; p < 8; p++)
      tx_mode[p] = (p < 4) ? 3 : 0;
    drop_mode = 2;
    feeder_mask = 8'hFF;
    feeder_stream = 5;
    feeder_stream_share = 30;
    feeder_gap = 0;
    feeder_on = 1'b1;
    fork
      feeder();
    join_none
    wait_cycles(3000);

    core_reset_in_traffic();
    acked = 0;
    fork
      begin
        cfg_access(1'b0, A_ID, 32'h0, value, err);
        acked = $time;
        if (value !== id_value || err)
          fail($sformatf("read during core reset gave %08h err %0b", value, err));
      end
    join_none
    wait_cycles(40);
    if (acked != 0)
      fail("register access acknowledged during core reset");

    // Release, with a descriptor and an access waiting in the first cycle after
    send(make_desc(16'h7100, 100, 5, 3, 1'b0, 0, 7));
    @(posedge clk_core);
    #0.05;
    rst_core_n = 1'b1;
    released_cycle = cycle;
    $display("rst_core_n released after cycle %0d", cycle);
    wait (acked != 0);
    cfg_access(1'b0, port_reg(4, R_DEFAULT_GATES), 32'h0, value, err);
    if (value !== 32'hFF || err)
      fail($sformatf("DEFAULT_GATES after core reset reads %08h", value));
    wait_live(0, 500, "after core reset");
    check_first_take(16'h7100, released_cycle, CORE_RELEASE_CYCLES, "first core reset");
    reg_expect(A_ACCEPT, 32'd1, 32'hFFFF_FFFF);

    feeder_on = 1'b1;
    fork
      feeder();
    join_none
    wait_cycles(2000);
    feeder_on = 1'b0;
    wait_live(0, 3000, "traffic after core reset");

    // Again in mid-traffic with nothing waiting: a descriptor offered and a register request raised in
    // the first cycle after the release
    feeder_on = 1'b1;
    fork
      feeder();
    join_none
    wait_cycles(1500);
    core_reset_in_traffic();
    wait_cycles(40);
    send(make_desc(16'h7101, 300, 2, 5, 1'b0, 0, 11));
    @(posedge clk_core);
    #0.05;
    rst_core_n = 1'b1;
    released_cycle = cycle;
    reg_write(port_reg(6, R_EGRESS_LATENCY), 32'd17);
    reg_expect(port_reg(6, R_EGRESS_LATENCY), 32'd17, 32'hFFFF_FFFF);
    wait_live(0, 500, "after the second core reset");
    check_first_take(16'h7101, released_cycle, CORE_RELEASE_CYCLES, "second core reset");
    reg_write(port_reg(6, R_EGRESS_LATENCY), 32'd10);
    for (int p = 0; p < 8; p++)
      tx_mode[p] = 0;
    drop_mode = 1;
  endtask

  // STATUS polled from the first clk_cfg edge on
  task automatic valid_within(input int ticks, input string what);
    logic [39:0] first;
    logic [31:0] value;
    first = ptp_count;
    do begin
      reg_read(A_STATUS, value);
      if (value[31:1] !== 31'd0)
        fail($sformatf("STATUS reads %08h after %s", value, what));
    end while (value[0] !== 1'b1 && sdiff(ptp_count, first) < ticks);
    if (value[0] !== 1'b1)
      fail($sformatf("time not valid %0d ticks after %s", ticks, what));
  endtask

  // clk_ptp reset alone, with a stepped time
  task automatic test_reset_ptp();
    logic [31:0] value;
    logic [39:0] tick_before;
    bit err;
    longint released_cycle;
    int ahead;
    start_up(40'd5000);
    for (int e = 0; e < 2; e++)
      reg_write(A_ENTRY + 16'(32 + e), e == 0 ? {8'hF0, 24'd200} : {8'h0F, 24'd200});
    reg_write(port_reg(1, R_LIST_LENGTH), 32'd2);
    reg_write(port_reg(1, R_LIST_CYCLE), 32'd400);
    reg_write(port_reg(1, R_DEFAULT_GATES), 32'h01);
    set_base(port_reg(1, R_LIST_BASE_LOW), ptp_count + 40'd60);
    reg_write(port_reg(1, R_LIST_CONTROL), 32'h1);
    reg_write(A_STREAM + 16'd7, {7'd0, 1'b1, 1'b1, 3'd4, 3'd3, 2'd0, 14'd9000, 1'b1});
    reg_write(A_SCHED + 16'd1, 32'd150);
    set_base(A_SCHED + 16'd2, ptp_count + 40'd30);
    reg_write(A_SCHED, 32'h1);
    feeder_mask = 8'h0E;
    feeder_stream = 7;
    feeder_stream_share = 30;
    feeder_gap = 6;
    feeder_on = 1'b1;
    fork
      feeder();
    join_none
    wait_ticks(500);

    // Assert between clk_ptp edges
    #0.37;
    rst_ptp_n = 1'b0;
    $display("rst_ptp_n asserted at tick %0d", ptp_count);
    time_ok = 1'b0;
    gate_change(1, ptp_count, 4);
    for (int s = 0; s < 4; s++)
      m_sched_amb_until[s] = ptp_count + 40'd100000;
    wait_ticks(5);
    reg_expect(A_STATUS, 32'h0, 32'h1);
    @(negedge clk_ptp);
    ptp_count = ptp_count + 40'd1_000_000;
    wait_ticks(10);
    reg_expect(A_STATUS, 32'h0, 32'h1);

    // Release, with an access and a descriptor in the first cycle after. The descriptor queues behind
    // the feeder's, which the input keeps taking one a cycle.
    @(posedge clk_ptp);
    rst_ptp_n <= 1'b1;
    released_cycle = cycle;
    ahead = send_queue.size();
    send(make_desc(16'h7200, 200, 3, 6, 1'b0, 0, 9));
    time_ok = 1'b1;
    gate_change(1, ptp_count, int'(1_000_000 / 400 / 6) + 400 + 20);
    for (int s = 0; s < 4; s++)
      m_sched_amb_until[s] = ptp_count + 40'h7F_FFFF_FFFF;
    valid_within(100, "the clk_ptp reset");
    tick_before = ptp_count;
    reg_read(A_TIME_LOW, value);
    if (sdiff({tick_before[39:32], value}, tick_before) < -3 || sdiff({tick_before[39:32], value}, ptp_count) > 0)
      fail($sformatf("time valid again but TIME_LOW is %08h, near tick %0d expected", value, tick_before));
    wait_ticks(1500);
    check_first_take(16'h7200, released_cycle, ahead + 1, $sformatf("clk_ptp reset, %0d queued ahead", ahead));
    reg_expect(port_reg(1, R_LIST_CONTROL), 32'h3, 32'h3);
    feeder_on = 1'b0;
    // class 5 of port 1 opens only in the list
    send(make_desc(16'h7201, 300, 1, 5, 1'b0, 0, 10));
    wait_live(0, 3000, "after clk_ptp reset");

    // Released while clk_ptp is held low: the capture register cannot load, so time stays invalid
    // however long clk_core waits, while the queues and links go on
    #0.37;
    rst_ptp_n = 1'b0;
    time_ok = 1'b0;
    gate_change(1, ptp_count, 4);
    wait_ticks(4);
    ptp_clock_stopped = 1'b1;
    wait (clk_ptp === 1'b0);
    #20;
    rst_ptp_n = 1'b1;
    $display("rst_ptp_n released with clk_ptp stopped at tick %0d", ptp_count);
    for (int n = 0; n < 5; n++) begin
      send(make_desc(16'h7202 + n, 100, 3, n, 1'b0, 0, n));
      wait_cycles(100);
      reg_expect(A_STATUS, 32'h0, 32'h1);
    end
    ptp_clock_stopped = 1'b0;
    time_ok = 1'b1;
    gate_change(1, ptp_count, 420);
    valid_within(100, "clk_ptp restarted");
    wait_live(0, 3000, "after the stopped clk_ptp");
    shaper_without_time();
    restart_each();
  endtask

  // A far past base delays only its own start. Port 2 and schedule 2 step from bases almost 2^39 ticks
  // back, which takes them hours; port 5 and schedule 3, started just after from bases a few ticks back,
  // must still start at their next whole cycle.
  localparam longint FAR_BEHIND = (longint'(1) << 39) - (longint'(1) << 24);

  task automatic independent_starts();
    logic [39:0] run_tick;
    logic [39:0] first_start;
    logic [31:0] value;
    int          handles [3];
    int          passed;

    // Lists of 120 ticks
    search_list(2, 24'd120);
    search_list(5, 24'd120);
    set_base(port_reg(2, R_LIST_BASE_LOW), ptp_count - 40'(FAR_BEHIND));
    reg_write(port_reg(2, R_LIST_CONTROL), 32'h1);
    set_base(port_reg(5, R_LIST_BASE_LOW), ptp_count - 40'd50);
    reg_write(port_reg(5, R_LIST_CONTROL), 32'h1);
    run_tick = ptp_count;
    first_start = past_start(m_list_base[5], m_list_cycle[5], run_tick);
    search_frames(5, 24'd120, first_start);
    wait_ticks(130);
    reg_read(port_reg(5, R_LIST_CONTROL), value);
    if (value[1:0] !== 2'b11)
      fail($sformatf("independent starts: LIST_CONTROL[5] reads %08h %0d ticks after its run bit, behind a far base",
                     value, sdiff(ptp_count, run_tick)));
    reg_write(port_reg(2, R_LIST_CONTROL), 32'h0);
    search_done("list started behind a far base");

    // Schedules, with a stream on schedule 3 whose gate is closed in both phases
    reg_write(A_STREAM + 16'd80, {7'd0, 1'b0, 1'b0, 3'd3, 3'd3, 2'd3, 14'd2000, 1'b1});
    reg_write(A_SCHED + 16'd9, 32'd60);
    set_base(A_SCHED + 16'd10, ptp_count - 40'(FAR_BEHIND));
    reg_write(A_SCHED + 16'd8, 32'h1);
    reg_write(A_SCHED + 16'd13, 32'd2000);
    set_base(A_SCHED + 16'd14, ptp_count - 40'd40);
    reg_write(A_SCHED + 16'd12, 32'h1);
    run_tick = ptp_count;
    first_start = past_start(m_sched_base[3], m_sched_cycle[3], run_tick);
    for (int n = 0; n < 3; n++) begin
      wait_ticks(int'(sdiff(first_start + 40'(20 + 100 * n), ptp_count)));
      handles[n] = next_handle;
      send(make_desc(new_handle(), 200, 4, 0, 1'b1, 80, n));
    end
    wait_live(0, 1000, "schedule started behind a far base");
    passed = 0;
    foreach (handles[n])
      if (r_commit_cycle[handles[n]] >= 0)
        passed++;
    if (passed > 0)
      fail($sformatf("independent starts: schedule 3 due at tick %0d, behind a far base: %0d of 3 passed its closed gates",
                     first_start, passed));
    reg_write(A_SCHED + 16'd8, 32'h0);
    reg_write(A_SCHED + 16'd12, 32'h0);
  endtask

  // Each schedule is started from a base three cycles before a tick 400 ticks ahead, so that tick opens its
  // fourth cycle, in phase 1. A schedule that starts a cycle late would still show phase 0 there, with its
  // gates open. Stream 90 + s takes class 1 in phase 0 and class 6 in phase 1, and stream 94 + s has both
  // gates closed. The second round uses cycles just under 2^24 ticks, so that every step carries into the
  // upper part of the search's offset.
  task automatic first_phase();
    logic [23:0] cycles [2][4] = '{'{24'd500, 24'd540, 24'd580, 24'd620},
                                   '{24'hFFFFF0, 24'hFFF001, 24'hF0000F, 24'hC00007}};
    int          offsets [3] = '{20, 150, 260};
    logic [39:0] start;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++) begin
        reg_write(A_STREAM + 16'(90 + s), {7'd0, 1'b1, 1'b1, 3'd6, 3'd1, 2'(s), 14'd2000, 1'b1});
        reg_write(A_STREAM + 16'(94 + s), {7'd0, 1'b0, 1'b0, 3'd6, 3'd1, 2'(s), 14'd2000, 1'b1});
        reg_write(A_SCHED + 16'(4 * s + 1), 32'(cycles[round][s]));
      end
      start = ptp_count + 40'd400;
      for (int s = 0; s < 4; s++) begin
        set_base(A_SCHED + 16'(4 * s + 2), start - 40'(3 * longint'(cycles[round][s])));
        reg_write(A_SCHED + 16'(4 * s), 32'h1);
        if (m_sched_amb_until[s] != start + 40'd4)
          fail($sformatf("first phase: the bench expects schedule %0d to start at tick %0d, not at %0d", s,
                         m_sched_amb_until[s] - 40'd4, start));
      end
      foreach (offsets[i]) begin
        while (sdiff(ptp_count, start + 40'(offsets[i])) < 0)
          @(posedge clk_ptp);
        for (int s = 0; s < 4; s++) begin
          send(make_desc(new_handle(), 200, 2, 0, 1'b1, 90 + s, offsets[i]));
          send(make_desc(new_handle(), 200, 2, 0, 1'b1, 94 + s, offsets[i]));
        end
      end
      wait_live(0, 1000, "first phase");
      for (int s = 0; s < 4; s++)
        reg_write(A_SCHED + 16'(4 * s), 32'h0);
    end
  endtask

  // Drop words held on the drop link: five over-MAX_FRAME drops of port 0 wait there, and the descriptors
  // taken behind them for idle ports 3 and 4 must still reach their links with the usual latency
  task automatic held_drop_link();
    int handles [7];
    int taken;
    int h;
    reg_write(port_reg(0, R_MAX_FRAME + 1), 32'd100);
    drop_mode = 0;
    wait_cycles(4);
    for (int n = 0; n < 7; n++) begin
      handles[n] = next_handle;
      r_accept_cycle[handles[n]] = -1;
      if (n < 5)
        send_random(0, 1, 200);
      else
        send_random(n - 2, 1, 64);
    end
    wait_cycles(400);
    taken = 0;
    foreach (handles[n])
      if (r_accept_cycle[handles[n]] >= 0)
        taken++;
    $display("held drop link: %0d of 7 descriptors taken while drop_ready was low", taken);
    for (int n = 5; n < 7; n++) begin
      h = handles[n];
      if (r_accept_cycle[h] >= 0 && r_commit_cycle[h] < 0)
        fail($sformatf("held drop link: handle %05h for idle port %0d, taken in cycle %0d, no first beat 400 cycles later",
                       h, n - 2, r_accept_cycle[h]));
      else if (r_accept_cycle[h] >= 0 && r_commit_cycle[h] - r_accept_cycle[h] > 10)
        fail($sformatf("held drop link: handle %05h for idle port %0d, first beat %0d edges after its take, limit 10",
                       h, n - 2, r_commit_cycle[h] - r_accept_cycle[h]));
    end
    drop_mode = 1;
    wait_live(0, 1000, "held drop link");
    reg_write(port_reg(0, R_MAX_FRAME + 1), 32'd16383);
  endtask

  // Drops and transmit descriptors offered while drop_ready is held low. Every descriptor may still need
  // the drop link until it has passed the enqueue stage, so once seven drop descriptors are held, the input
  // must take nothing more until drop_ready rises. The transmit descriptors taken in between go to idle
  // ports and must still leave with the usual latency.
  bit drop_limit_on = 1'b0;
  int drop_limit_held = 0;
  int drop_limit_late = 0;

  always @(posedge clk_core) begin
    if (drop_limit_on && desc_valid && desc_ready) begin
      if (drop_limit_held >= 7)
        drop_limit_late++;
      if (desc_data[44:42] == 3'd0)
        drop_limit_held++;
    end
  end

  task automatic drop_link_limit();
    int     handles [18];
    int     sent;
    int     taken;
    int     h;
    longint latency;
    longint latency_max;
    reg_write(port_reg(0, R_MAX_FRAME + 1), 32'd100);
    drop_mode = 0;
    wait_cycles(4);
    drop_limit_held = 0;
    drop_limit_late = 0;
    drop_limit_on = 1'b1;

    // Every third descriptor goes to one of ports 3 to 7, the rest are drops of port 0
    for (int n = 0; n < 18; n++) begin
      handles[n] = next_handle;
      r_accept_cycle[handles[n]] = -1;
      if (n % 3 == 1)
        send_random(3 + n / 3 % 5, n % 8, 64);
      else
        send_random(0, 1, 200);
    end
    wait_cycles(300);
    drop_limit_on = 1'b0;
    taken = 0;
    foreach (handles[n])
      if (r_accept_cycle[handles[n]] >= 0)
        taken++;
    $display("drop link limit: %0d of 18 descriptors taken while drop_ready was low, %0d of them drops", taken,
             drop_limit_held);
    if (drop_limit_late > 0)
      fail($sformatf("drop link limit: %0d descriptors taken after seven drops were held on a low drop_ready",
                     drop_limit_late));
    if (drop_limit_held < 7)
      fail($sformatf("drop link limit: only %0d drops taken while drop_ready was low, seven fit", drop_limit_held));

    // Transmit descriptors taken meanwhile
    latency_max = 0;
    for (int n = 1; n < 18; n += 3) begin
      h = handles[n];
      if (r_accept_cycle[h] < 0)
        continue;
      latency = r_commit_cycle[h] - r_accept_cycle[h];
      if (r_commit_cycle[h] < 0)
        fail($sformatf("drop link limit: handle %05h for idle port %0d, taken in cycle %0d, no first beat 300 cycles later",
                       h, r_desc[h][44:42], r_accept_cycle[h]));
      else if (latency > 10)
        fail($sformatf("drop link limit: handle %05h for idle port %0d, first beat %0d edges after its take, limit 10",
                       h, r_desc[h][44:42], latency));
      if (latency > latency_max)
        latency_max = latency;
    end
    $display("drop link limit: first beats at most %0d edges after the take", latency_max);
    drop_mode = 1;
    wait_live(0, 1000, "drop link limit");
    reg_write(port_reg(0, R_MAX_FRAME + 1), 32'd16383);
  endtask

  // Writes of SCHED_CYCLE and SCHED_BASE to a running schedule are refused, and its phase keeps the cycle
  // and base that stand. Schedule 1 runs with T = 300 from base +73, and at +1,030 T = 500 and base +1,110
  // are written. Stream 40 takes class 2 or 5 by phase, and stream 41 is open in phase 0 only.
  task automatic running_schedule_writes();
    logic [39:0] origin;
    logic [39:0] new_base;
    logic [2:0]  phases;
    int          handles [$];
    int          checked;
    int          wrong;
    reg_write(A_STREAM + 16'd40, {7'd0, 1'b1, 1'b1, 3'd5, 3'd2, 2'd1, 14'd2000, 1'b1});
    reg_write(A_STREAM + 16'd41, {7'd0, 1'b0, 1'b1, 3'd5, 3'd2, 2'd1, 14'd2000, 1'b1});
    reg_write(A_SCHED + 16'd5, 32'd300);
    origin = ptp_count + 40'd40;
    new_base = origin + 40'd1110;
    set_base(A_SCHED + 16'd6, origin + 40'd73);
    reg_write(A_SCHED + 16'd4, 32'h1);
    fork
      while (sdiff(ptp_count, origin + 40'd2300) < 0) begin
        handles.push_back(next_handle);
        send(make_desc(new_handle(), 100, 6, 0, 1'b1, 40 + handles.size() % 2, handles.size()));
        wait_ticks(50);
      end
      begin
        wait_ticks(int'(sdiff(origin + 40'd1030, ptp_count)));
        reg_write_refused(A_SCHED + 16'd5, 32'd500);
        reg_write_refused(A_SCHED + 16'd6, new_base[31:0]);
        reg_write_refused(A_SCHED + 16'd7, {24'h0, new_base[39:32]});
        reg_expect(A_SCHED + 16'd5, 32'd300, 32'hFFFF_FFFF);
        reg_expect(A_SCHED + 16'd6, 32'(origin + 40'd73), 32'hFFFF_FFFF);
      end
    join
    wait_live(0, 2000, "running schedule writes");

    // stream 41 passes in phase 0 and is dropped in phase 1, where the phase is certain
    checked = 0;
    wrong = 0;
    foreach (handles[i]) begin
      if (r_desc[handles[i]][41:34] != 8'd41)
        continue;
      phases = sched_phases(1, r_accept_tick[handles[i]]);
      if (phases == 3'b001 || phases == 3'b010) begin
        checked++;
        if ((r_commit_cycle[handles[i]] >= 0) != (phases == 3'b001))
          wrong++;
      end
    end
    if (wrong > 0)
      fail($sformatf("running schedule 1: %0d of %0d stream 41 descriptors met a phase other than T = 300 from +73",
                     wrong, checked));
    reg_write(A_SCHED + 16'd4, 32'h0);
  endtask

  // Shapers go on while rst_ptp_n holds time invalid. Shaper 0 of port 6 (class 2, 2,693/256 bytes a
  // tick) is charged 8,020 bytes just before the reset; its credit must recover at the idle slope, and a
  // second frame that it holds must leave once the charge is paid back, all before the release.
  localparam int IDLE_SLOPE = 2693;

  task automatic shaper_without_time();
    int          first;
    int          second;
    longint      payback;
    logic [39:0] asserted;
    logic [39:0] requested [2];
    logic [39:0] acked [2];
    logic [31:0] credit [3];
    longint      rise;
    longint      least;
    reg_write(port_reg(6, R_SHAPER_CONTROL), 32'((IDLE_SLOPE << 4) | (2 << 1) | 1));
    first = next_handle;
    send_random(6, 2, 8000);
    wait_live(0, 200, "shaper before the clk_ptp reset");
    payback = (longint'(8020) * 256 + IDLE_SLOPE - 1) / IDLE_SLOPE;

    #0.37;
    rst_ptp_n = 1'b0;
    asserted = ptp_count;
    time_ok = 1'b0;
    gate_change(1, ptp_count, 4);
    for (int s = 0; s < 4; s++)
      m_sched_amb_until[s] = ptp_count + 40'd100000;

    // Credit 75 and 450 ticks into the reset
    wait_ticks(75);
    requested[0] = ptp_count;
    reg_read(port_reg(6, R_SHAPER_CREDIT), credit[0]);
    acked[0] = ptp_count;
    wait_ticks(int'(sdiff(asserted + 40'd450, ptp_count)));
    requested[1] = ptp_count;
    reg_read(port_reg(6, R_SHAPER_CREDIT), credit[1]);
    acked[1] = ptp_count;
    rise = longint'($signed(credit[1])) - longint'($signed(credit[0]));
    least = (sdiff(requested[1], acked[0]) - 6) * IDLE_SLOPE;
    $display("shaper without time: credit %0d, then %0d after %0d to %0d ticks", $signed(credit[0]),
             $signed(credit[1]), sdiff(requested[1], acked[0]), sdiff(acked[1], requested[0]));
    if (rise < least)
      fail($sformatf("shaper without time: SHAPER_CREDIT[6][0] rose %0d in %0d ticks of rst_ptp_n, slope due %0d",
                     rise, sdiff(requested[1], acked[0]), least));

    // A frame held by the negative credit, and the credit cut back to zero once the class is empty
    second = next_handle;
    send_random(6, 2, 64);
    wait_ticks(int'(sdiff(r_commit_tick[first] + 40'(payback + 40), ptp_count)));
    reg_read(port_reg(6, R_SHAPER_CREDIT), credit[2]);
    if (r_commit_cycle[second] < 0 || sdiff(r_commit_tick[second], r_commit_tick[first] + 40'(payback + 16)) > 0)
      fail($sformatf("shaper without time: the frame held by the credit %s, due by tick %0d in rst_ptp_n",
                     r_commit_cycle[second] < 0 ? "has not left" : $sformatf("left at tick %0d", r_commit_tick[second]),
                     r_commit_tick[first] + 40'(payback + 16)));
    if (longint'($signed(credit[2])) < 0 || longint'($signed(credit[2])) > IDLE_SLOPE)
      fail($sformatf("shaper without time: SHAPER_CREDIT[6][0] reads %0d with the class empty, expected 0 to %0d",
                     $signed(credit[2]), IDLE_SLOPE));

    // Release
    @(posedge clk_ptp);
    rst_ptp_n <= 1'b1;
    time_ok = 1'b1;
    gate_change(1, ptp_count,
                int'(sdiff(past_start(m_list_base[1], m_list_cycle[1], ptp_count + 40'd20), ptp_count)) + 4);
    for (int s = 0; s < 4; s++)
      m_sched_amb_until[s] = ptp_count + 40'h7F_FFFF_FFFF;
    valid_within(100, "the clk_ptp reset with a shaper recovering");
    wait_live(0, 1000, "shaper after the clk_ptp reset");
    reg_write(port_reg(6, R_SHAPER_CONTROL), 32'h0);
  endtask

  // Every running list restarts on its own once time is valid again. Port 3 steps from a base 2^36 ticks
  // back, a search of hours, while the other ports run 200-tick cycles whose first whole cycle after the
  // release comes 60 to 130 ticks on. Their class 1 and class 2 frames, sent during the reset, must leave at
  // that cycle's start and half a cycle later. The count steps by 10,037 ticks under the reset.
  localparam int LONG_PORT = 3;
  localparam int RESTART_STEP = 10037;

  task automatic restart_each();
    logic [39:0] release_tick;
    logic [39:0] starts [8];
    reg_write(port_reg(1, R_LIST_CONTROL), 32'h0);
    for (int p = 0; p < 8; p++)
      search_list(p, p == LONG_PORT ? 24'd40 : 24'd200);

    // The lists start about 330 ticks from now and run until the reset at 600
    release_tick = ptp_count + 40'(600 + RESTART_STEP + 30);
    for (int p = 0; p < 8; p++) begin
      starts[p] = release_tick + 40'(110 + 10 * p);
      set_base(port_reg(p, R_LIST_BASE_LOW), p == LONG_PORT ? ptp_count - (40'd1 << 36) : starts[p] - 40'(52 * 200));
      reg_write(port_reg(p, R_LIST_CONTROL), 32'h1);
    end
    wait_ticks(int'(sdiff(release_tick - 40'(RESTART_STEP + 30), ptp_count)));
    for (int p = 0; p < 8; p++)
      if (p != LONG_PORT)
        reg_expect(port_reg(p, R_LIST_CONTROL), 32'h3, 32'h3);

    // Reset, with the frames queued behind the default gates
    #0.37;
    rst_ptp_n = 1'b0;
    time_ok = 1'b0;
    for (int p = 0; p < 8; p++)
      gate_change(p, ptp_count, 4);
    for (int s = 0; s < 4; s++)
      m_sched_amb_until[s] = ptp_count + 40'd100000;
    wait_ticks(10);
    for (int p = 0; p < 8; p++)
      if (p != LONG_PORT)
        search_frames(p, 24'd200, starts[p]);
    @(negedge clk_ptp);
    ptp_count = ptp_count + 40'(RESTART_STEP);
    wait_ticks(int'(sdiff(release_tick, ptp_count)));

    // Release
    @(posedge clk_ptp);
    rst_ptp_n <= 1'b1;
    time_ok = 1'b1;
    for (int p = 0; p < 8; p++)
      gate_change(p, ptp_count, p == LONG_PORT ? 100000 : int'(sdiff(starts[p], ptp_count)) + 4);
    for (int s = 0; s < 4; s++)
      m_sched_amb_until[s] = ptp_count + 40'h7F_FFFF_FFFF;
    valid_within(100, "the clk_ptp reset with a long search");
    wait_live(0, 1000, "lists restarted behind a long search");
    reg_expect(port_reg(LONG_PORT, R_LIST_CONTROL), 32'h1, 32'h3);
    search_done("lists restarted behind a long search");
  endtask

  // clk_cfg reset alone during accesses
  task automatic cfg_abort(input logic [15:0] addr, input logic [31:0] data);
    @(posedge clk_cfg);
    cfg_write <= 1'b1;
    cfg_addr <= addr;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    @(posedge clk_cfg);
    #3;
    rst_cfg_n = 1'b0;
    cfg_req <= 1'b0;
    cfg_addr <= 16'hFFFF;
    cfg_wdata <= ~data;
    cfg_write <= 1'b0;
    repeat (3) @(posedge clk_cfg);
    if (cfg_ack !== 1'b0)
      fail("cfg_ack high during clk_cfg reset");
    @(posedge clk_cfg);
    rst_cfg_n <= 1'b1;
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    longint released_cycle;
    start_up(40'd5000);
    for (int e = 0; e < 2; e++)
      reg_write(A_ENTRY + 16'(64 + e), {8'hFF, 24'd100});
    reg_write(port_reg(2, R_LIST_LENGTH), 32'd2);
    reg_write(port_reg(2, R_LIST_CYCLE), 32'd200);
    set_base(port_reg(2, R_LIST_BASE_LOW), ptp_count + 40'd40);
    reg_write(port_reg(2, R_LIST_CONTROL), 32'h1);
    feeder_mask = 8'h14;
    feeder_gap = 4;
    feeder_on = 1'b1;
    fork
      feeder();
    join_none
    wait_ticks(100);

    // A write to a stopped list, cut by the reset; the next access and a descriptor come in the first
    // cycle after. The feeder pauses, so that nothing else is offered then.
    feeder_on = 1'b0;
    wait_sent();
    cfg_abort(A_ENTRY + 16'(32 * 4 + 3), 32'h5A00_0123);
    send(make_desc(16'h7300, 150, 4, 2, 1'b0, 0, 12));
    released_cycle = cycle;
    m_entry[4][3] = 32'h5A00_0123;
    reg_expect(A_ENTRY + 16'(32 * 4 + 3), 32'h5A00_0123, 32'hFFFF_FFFF);
    wait_live(0, 500, "after the clk_cfg reset");
    check_first_take(16'h7300, released_cycle, 1, "clk_cfg reset");
    feeder_on = 1'b1;
    fork
      feeder();
    join_none
    reg_write(A_ENTRY + 16'(32 * 4 + 4), 32'h3300_0077);
    reg_expect(A_ENTRY + 16'(32 * 4 + 4), 32'h3300_0077, 32'hFFFF_FFFF);

    // A write to a running port
    cfg_abort(port_reg(2, R_EGRESS_LATENCY), 32'd23);
    m_latency[2] = 8'd23;
    reg_expect(port_reg(2, R_EGRESS_LATENCY), 32'd23, 32'hFFFF_FFFF);
    reg_expect(A_ID, id_value, 32'hFFFF_FFFF);
    feeder_on = 1'b0;
    wait_live(0, 3000, "after clk_cfg reset");
  endtask

  task automatic test_backpressure();
    start_up(40'd5000);
    reg_write(A_STREAM + 16'd9, {7'd0, 1'b1, 1'b1, 3'd1, 3'd1, 2'd0, 14'd400, 1'b1});
    for (int p = 0; p < 8; p++)
      tx_mode[p] = (p < 4) ? 1 : 3;
    drop_mode = 2;
    feeder_mask = 8'hFF;
    feeder_stream = 9;
    feeder_stream_share = 10;
    feeder_gap = 3;
    feeder_on = 1'b1;
    fork
      feeder();
    join_none
    wait_cycles(16000);
    feeder_on = 1'b0;
    wait_live(0, 20000, "random backpressure");
    for (int p = 0; p < 8; p++)
      tx_mode[p] = 0;
    drop_mode = 1;
    run_case("backpressure");
    wait_live(0, 4000, "backpressure");
  endtask

  // Lists started from bases far in the past, on every port, with long cycles: the first class 1 frame goes
  // exactly at the first whole cycle, the class 2 frame half a cycle later
  task automatic list_start_sweep();
    logic [23:0] cycles [8] = '{24'hFFFFFE, 24'h800002, 24'h5A5A5A, 24'h123456, 24'd100004, 24'd4098, 24'd3000,
                                24'hABCDE};
    int          counts [8] = '{3001, 2, 1500, 5, 2999, 1001, 2048, 777};
    int          early [8];
    int          late [8];
    logic [39:0] start;
    for (int p = 0; p < 8; p++) begin
      reg_write(A_ENTRY + 16'(32 * p), {8'h02, 24'(cycles[p] / 2)});
      reg_write(A_ENTRY + 16'(32 * p + 1), {8'h04, 24'(cycles[p] / 2)});
      reg_write(port_reg(p, R_LIST_LENGTH), 32'd2);
      reg_write(port_reg(p, R_LIST_CYCLE), 32'(cycles[p]));
      reg_write(port_reg(p, R_DEFAULT_GATES), 32'h00);
    end
    // each port searches on its own, and the start lies within one cycle of every run bit and after all its steps
    start = ptp_count + 40'd2600;
    for (int p = 0; p < 8; p++) begin
      set_base(port_reg(p, R_LIST_BASE_LOW), start - 40'(longint'(counts[p] + 1) * longint'(cycles[p])));
      reg_write(port_reg(p, R_LIST_CONTROL), 32'h1);
      early[p] = next_handle;
      send_random(p, 1, 64);
      r_min_commit[early[p]] = longint'(start) - 2;
      r_max_commit[early[p]] = longint'(start) + 4;
      if (cycles[p] <= 24'd4098) begin
        late[p] = next_handle;
        send_random(p, 2, 64);
        r_min_commit[late[p]] = longint'(start + 40'(cycles[p] / 2)) - 2;
        r_max_commit[late[p]] = longint'(start + 40'(cycles[p] / 2)) + 4;
      end
    end
    wait_live(0, 6000, "list start sweep");
    for (int p = 0; p < 8; p++) begin
      reg_write(port_reg(p, R_LIST_CONTROL), 32'h0);
      reg_write(port_reg(p, R_DEFAULT_GATES), 32'hFF);
    end
  endtask

  task automatic test_time_wrap();
    start_up(40'hFF_FFFF_F000);
    run_case("time_wrap");
    wait_live(0, 4000, "time_wrap");
    list_start_sweep();
    if (ptp_count > 40'h10_0000)
      fail("time did not wrap during the run");
    start_search();
  endtask

  // Lists of the start search: class 1 open in the first half of the cycle, class 2 in the second, and
  // classes 3 and 4 always, also by default
  task automatic search_list(input int p, input logic [23:0] period);
    reg_write(A_ENTRY + 16'(32 * p), {8'h1A, 24'(period / 2)});
    reg_write(A_ENTRY + 16'(32 * p + 1), {8'h1C, 24'(period - period / 2)});
    reg_write(port_reg(p, R_LIST_LENGTH), 32'd2);
    reg_write(port_reg(p, R_LIST_CYCLE), 32'(period));
    reg_write(port_reg(p, R_DEFAULT_GATES), 32'h18);
  endtask

  // A class 1 frame due at the start and a class 2 frame half a cycle later
  int search_handles [$];

  task automatic search_frames(input int p, input logic [23:0] period, input logic [39:0] start);
    for (int c = 1; c <= 2; c++) begin
      search_handles.push_back(next_handle);
      r_min_commit[next_handle] = longint'(start + 40'(c == 2 ? period / 2 : 0)) - 2;
      r_max_commit[next_handle] = longint'(start + 40'(c == 2 ? period / 2 : 0)) + 4;
      send_random(p, c, 64);
    end
  endtask

  task automatic search_done(input string what);
    wait_live(0, 8000, what);
    foreach (search_handles[i]) begin
      r_min_commit[search_handles[i]] = 0;
      r_max_commit[search_handles[i]] = 0;
    end
    search_handles.delete();
    for (int p = 0; p < 8; p++) begin
      reg_write(port_reg(p, R_LIST_CONTROL), 32'h0);
      reg_write(port_reg(p, R_DEFAULT_GATES), 32'hFF);
    end
    for (int s = 0; s < 4; s++)
      reg_write(A_SCHED + 16'(4 * s), 32'h0);
  endtask

  task automatic start_search();
    logic [39:0] anchor_tick;
    logic [39:0] bases [8];
    logic [23:0] periods [8];
    logic [39:0] sched_base;
    logic [39:0] started;
    logic [39:0] first_start;
    int          long_port;
    int          long_handle;
    int          stream_offsets [6] = '{120, 180, 330, 430, 530, 650};
    int          future_ports [3] = '{0, 5, 6};
    logic [23:0] far_periods [4] = '{24'hFFFFFD, 24'd1000, 24'd1000, 24'd1000};
    longint      far_ahead [4];

    // Round r: port 7r steps through 16,000 cycles of 40 ticks and schedule 2r through 16,000 of 3.
    // Meanwhile the other ports and schedule 2r + 1 reach their bases, and must start exactly there.
    for (int round = 0; round < 2; round++) begin
      long_port = 7 * round;
      for (int p = 0; p < 8; p++) begin
        periods[p] = (p == long_port) ? 24'd40 : 24'd400;
        search_list(p, periods[p]);
      end
      reg_write(A_STREAM + 16'(72 + round), {7'd0, 1'b1, 1'b1, 3'd4, 3'd3, 2'(2 * round + 1), 14'd2000, 1'b1});
      reg_write(A_SCHED + 16'(8 * round + 1), 32'd3);
      reg_write(A_SCHED + 16'(8 * round + 5), 32'd300);
      anchor_tick = ptp_count + 40'd250;
      for (int p = 0; p < 8; p++) begin
        bases[p] = (p == long_port) ? anchor_tick - 40'(16000 * 40 + 17)
                                    : anchor_tick + 40'(300 + 250 * ((p + 8 - long_port) % 8));
        set_base(port_reg(p, R_LIST_BASE_LOW), bases[p]);
      end
      sched_base = anchor_tick + 40'd700;
      set_base(A_SCHED + 16'(8 * round + 2), anchor_tick - 40'(16000 * 3 + 1));
      set_base(A_SCHED + 16'(8 * round + 6), sched_base);
      reg_write(port_reg(long_port, R_LIST_CONTROL), 32'h1);
      started = ptp_count;
      reg_write(A_SCHED + 16'(8 * round), 32'h1);
      reg_write(A_SCHED + 16'(8 * round + 4), 32'h1);
      for (int p = 0; p < 8; p++)
        if (p != long_port)
          reg_write(port_reg(p, R_LIST_CONTROL), 32'h1);
      if (sdiff(ptp_count, anchor_tick) > 200)
        fail($sformatf("start search: set-up ended %0d ticks after the anchor", sdiff(ptp_count, anchor_tick)));
      for (int p = 0; p < 8; p++)
        if (p != long_port)
          search_frames(p, periods[p], bases[p]);
      // the long search ends at a whole cycle no later than the bench's bound for one search
      long_handle = next_handle;
      search_handles.push_back(long_handle);
      r_max_commit[long_handle] = longint'(past_start(bases[long_port], periods[long_port], started)) + 8;
      send_random(long_port, 1, 64);
      // streams on schedule 2r + 1 in phase 0, phase 1 and phase 0 again of its first two cycles
      foreach (stream_offsets[i]) begin
        while (sdiff(ptp_count, sched_base + 40'(stream_offsets[i])) < 0)
          @(posedge clk_ptp);
        send(make_desc(new_handle(), 200, long_port, 0, 1'b1, 72 + round, stream_offsets[i]));
      end
      search_done($sformatf("start search round %0d", round));
      $display("start search round %0d: port %0d opened class 1 %0d ticks after its run bit, the last future base %0d",
               round, long_port, sdiff(r_commit_tick[long_handle], started), sdiff(anchor_tick + 40'd2050, started));
    end

    // Ports 1 to 3 from bases 6,000 cycles of 3,500 to 3,903 ticks back, started one after the other
    // behind port 4, whose base lies a million cycles of 5 ticks back and which is stopped 300 ticks
    // later. All three must start at the same tick, far enough ahead for every search in turn. Ports 0,
    // 5 and 6 reach their bases in the future meanwhile.
    periods = '{24'd400, 24'd3500, 24'd3701, 24'd3903, 24'd5, 24'd400, 24'd400, 24'd400};
    for (int p = 0; p < 7; p++)
      if (p != 4)
        search_list(p, periods[p]);
    reg_write(A_ENTRY + 16'(32 * 4), {8'h18, 24'd5});
    reg_write(port_reg(4, R_LIST_LENGTH), 32'd1);
    reg_write(port_reg(4, R_LIST_CYCLE), 32'd5);
    anchor_tick = ptp_count + 40'd200;
    first_start = anchor_tick + 40'd4200;
    for (int p = 1; p <= 3; p++)
      bases[p] = first_start - 40'(6000 * longint'(periods[p]));
    bases[4] = anchor_tick - 40'd5_000_000;
    bases[0] = anchor_tick + 40'd600;
    bases[5] = anchor_tick + 40'd1500;
    bases[6] = anchor_tick + 40'd2400;
    for (int p = 0; p < 7; p++)
      set_base(port_reg(p, R_LIST_BASE_LOW), bases[p]);
    reg_write(port_reg(4, R_LIST_CONTROL), 32'h1);
    for (int p = 1; p <= 3; p++)
      reg_write(port_reg(p, R_LIST_CONTROL), 32'h1);
    foreach (future_ports[i])
      reg_write(port_reg(future_ports[i], R_LIST_CONTROL), 32'h1);
    if (sdiff(ptp_count, anchor_tick) > 200)
      fail($sformatf("start search: set-up ended %0d ticks after the anchor", sdiff(ptp_count, anchor_tick)));
    for (int p = 0; p < 7; p++)
      if (p != 4)
        search_frames(p, periods[p], (p >= 1 && p <= 3) ? first_start : bases[p]);
    wait_ticks(300);
    reg_write(port_reg(4, R_LIST_CONTROL), 32'h0);
    search_done("past bases at once");

    // Bases far ahead: 2^24 + 500, 2^32 + 12,345 and 2^39 - 2,000 ticks, and on port 0 a base about
    // 2^28 ticks ahead that lies a whole number of its cycles after a tick 300 ticks from now, less
    // 2^31. None of these lists may start or open class 1.
    far_ahead[1] = (longint'(1) << 24) + 500;
    far_ahead[2] = (longint'(1) << 32) + 12345;
    far_ahead[3] = (longint'(1) << 39) - 2000;
    if (ptp_count[39:24] != 0)
      $display("start search: now is %0d, so the base of port 0 is not the pattern intended", ptp_count);
    for (int p = 0; p < 4; p++)
      search_list(p, far_periods[p]);
    far_ahead[0] = 300 + (longint'(1) << 31) - 112 * longint'(far_periods[0]);
    for (int p = 0; p < 4; p++) begin
      set_base(port_reg(p, R_LIST_BASE_LOW), ptp_count + 40'(far_ahead[p]));
      reg_write(port_reg(p, R_LIST_CONTROL), 32'h1);
      send_random(p, 1, 64);
    end
    wait_ticks(800);
    for (int p = 0; p < 4; p++) begin
      reg_expect(port_reg(p, R_LIST_CONTROL), 32'h1, 32'h3);
      reg_write(port_reg(p, R_LIST_CONTROL), 32'h0);
      reg_write(port_reg(p, R_DEFAULT_GATES), 32'hFF);
    end
    search_done("bases far ahead");
    due_near_miss();
  endtask

  // A base 2^18 + 1 ticks ahead differs from the next tick by a flip of bit 18 with the carry into bit 19
  // taken from bit 18, so it tests the due comparator of the start search. Port 6 gets bases 2^18 + 6 to
  // 2^18 + 16 ticks ahead of the bench's count, which trails the run bit by about ten ticks, each written at
  // five phases of clk_cfg against the tick, so that in some a tick falls while the search runs. None of
  // these lists may read as started.
  task automatic due_near_miss();
    logic [31:0] value;
    logic [39:0] base;
    int          started;
    search_list(6, 24'd400);
    set_base(port_reg(6, R_LIST_BASE_LOW), ptp_count + 40'h4_0000);
    started = 0;
    for (int j = 6; j <= 16; j++) begin
      for (int phase = 0; phase < 5; phase++) begin
        @(posedge clk_ptp);
        wait_ticks(phase == 0 ? 0 : 1);
        base = ptp_count + 40'h4_0000 + 40'(j);
        reg_write(port_reg(6, R_LIST_BASE_LOW), base[31:0]);
        reg_write(port_reg(6, R_LIST_CONTROL), 32'h1);
        reg_read(port_reg(6, R_LIST_CONTROL), value);
        if (value[1])
          started++;
        reg_write(port_reg(6, R_LIST_CONTROL), 32'h0);
      end
    end
    if (started > 0)
      fail($sformatf("due near miss: %0d of 55 lists with a base about 2^18 ticks ahead read as started", started));
    reg_write(port_reg(6, R_DEFAULT_GATES), 32'hFF);
  endtask

  // Regions stop and wake
  task automatic test_stop_wake();
    int drops_before;
    start_up(40'd5000);
    wait_cycles(3000);
    latency_track = 1'b1;
    for (int p = 0; p < 8; p++)
      send_random(p, $urandom_range(0, 7), $urandom_range(64, 1518));
    wait_live(0, 200, "wake burst");
    latency_track = 1'b0;
    if (latency_max > 10)
      fail($sformatf("latency %0d edges after a long idle gap", latency_max));
    $display("wake latency %0d edges", latency_max);

    // Register access to a stopped port
    wait_cycles(3000);
    reg_write(port_reg(5, R_MAX_FRAME + 2), 32'd3000);
    reg_expect(port_reg(5, R_MAX_FRAME + 2), 32'd3000, 32'hFFFF_FFFF);
    reg_expect(port_reg(5, R_SHAPER_CREDIT), 32'd0, 32'hFFFF_FFFF);

    // Issue reports while nothing arrives
    reg_write(port_reg(6, R_DEFAULT_GATES), 32'hFD);
    for (int n = 0; n < 30; n++)
      send_random(6, 1, $urandom_range(64, 1518));
    wait_sent();
    wait_cycles(2000);
    reg_write(port_reg(6, R_DEFAULT_GATES), 32'hFF);
    wait_live(0, 1000, "drain behind a closed gate");
    wait_cycles(3000);
    drops_before = drop_total;
    reg_write(port_reg(6, R_DEFAULT_GATES), 32'hFD);
    for (int n = 0; n < 34; n++)
      send_random(6, 1, 64);
    wait_sent();
    wait_cycles(200);
    if (drop_total != drops_before || live_count != 34)
      fail($sformatf("34 descriptors for an emptied class: %0d dropped, %0d held", drop_total - drops_before,
                     live_count));
    reg_write(port_reg(6, R_DEFAULT_GATES), 32'hFF);
    wait_live(0, 1000, "second drain");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    case (test_name)
      "workload": test_workload();
      "cqf": test_cqf();
      "lists_guard": test_lists_guard();
      "shapers": test_shapers();
      "drops": test_drops();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_ptp": test_reset_ptp();
      "reset_cfg": test_reset_cfg();
      "backpressure": test_backpressure();
      "time_wrap": test_time_wrap();
      "start_search": begin
        start_up(40'd5000);
        start_search();
      end
      "stop_wake": test_stop_wake();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
