// Gate control lists of the eight ports: register decode, the shared list memory
// with its fetch unit, and one start search and gate tracker per port.
module eqs_gcl (
  input  logic         clk,
  input  logic         clk_config,
  input  logic         rst,
  input  logic [39:0]  now,
  input  logic         time_valid,
  input  logic         tick,
  output logic [63:0]  gate_open,
  output logic [639:0] open_ticks,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_done,
  output logic [31:0]  reg_rdata,
  output logic         reg_err
);

  localparam logic [2:0] OFFSET_CONTROL = 3'd0;
  localparam logic [2:0] OFFSET_LENGTH = 3'd1;
  localparam logic [2:0] OFFSET_CYCLE = 3'd2;
  localparam logic [2:0] OFFSET_BASE_LOW = 3'd3;
  localparam logic [2:0] OFFSET_BASE_HIGH = 3'd4;
  localparam logic [2:0] OFFSET_DEFAULT = 3'd5;

  // Tracker side
  logic [7:0]          list_run;
  logic [7:0]          list_started;
  logic [7:0][4:0]     last_entry;
  logic [7:0][23:0]    list_cycle;
  logic [7:0][39:0]    list_base;
  logic [7:0][7:0]     default_gates;
  logic [7:0]          start_request;
  logic [7:0]          start_load;
  logic [7:0][23:0]    start_value;
  logic [7:0]          start_one;
  logic [7:0]          start_due;
  logic [7:0]          need_next;
  logic [7:0]          need_scan;
  logic [7:0]          need_ahead;
  logic [7:0][4:0]     next_index;
  logic [7:0][23:0]    next_base;
  logic [7:0][4:0]     ahead_index;
  logic [7:0][23:0]    ahead_base;
  logic [7:0][9:0]     ahead_room;
  logic [7:0]          grant;
  logic [7:0]          result_valid;
  logic                result_next;
  logic                result_scan;
  logic                result_ahead;
  logic [7:0]          result_gates;
  logic [23:0]         result_length;
  logic [23:0]         result_after;
  logic                result_wrap;
  logic [4:0]          result_index;
  logic                result_short;
  logic                result_fits;
  logic [9:0]          result_length_minus_one;

  // Request decode
  logic [2:0] port;
  logic [2:0] offset;
  logic       list_register;
  logic       list_entry;
  logic       refused;
  logic       config_write;

  assign port = reg_addr[7:5];
  assign offset = reg_addr[2:0];
  assign list_register = (reg_addr[15:8] == 8'h01) & (reg_addr[4:3] == 2'b00) & (offset <= OFFSET_DEFAULT);
  assign list_entry = (reg_addr[15:8] == 8'h20);

  always_comb begin
    refused = !(list_register | list_entry);
    if (reg_write & list_entry) begin
      refused = list_run[port] | (reg_wdata[23:0] < 24'd4);
    end else if (reg_write & list_register) begin
      case (offset)
        OFFSET_LENGTH: refused = list_run[port] | (reg_wdata[5:0] == 6'd0) | (reg_wdata[5:0] > 6'd32);
        OFFSET_CYCLE: refused = list_run[port] | (reg_wdata[23:0] < 24'd4);
        OFFSET_BASE_LOW: refused = list_run[port];
        OFFSET_BASE_HIGH: refused = list_run[port];
        default: refused = 1'b0;
      endcase
    end
  end

  assign config_write = reg_valid & reg_write & list_register & !refused;

  // Register writes land one edge later, at the end of the reg_done cycle,
  // which keeps the refusal checks off the path into the list registers. The
  // clock still runs at that edge, and a later access cannot come earlier.
  logic        staged_write;
  logic [2:0]  staged_port;
  logic [2:0]  staged_offset;
  logic [31:0] staged_data;

  always_ff @(posedge clk_config) begin
    if (rst) begin
      staged_write <= 1'b0;
    end else begin
      staged_write <= config_write;
    end
  end

  always_ff @(posedge clk_config) begin
    if (config_write) begin
      staged_port <= port;
      staged_offset <= offset;
      staged_data <= reg_wdata;
    end
  end

  // Registers answer in the next cycle; list entries wait for their slot
  logic        quick_done;
  logic        quick_err;
  logic        quick_read;
  logic [2:0]  read_port;
  logic [2:0]  read_offset;
  logic        access_valid;
  logic        access_done;
  logic [31:0] access_rdata;

  assign access_valid = reg_valid & list_entry & !refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      quick_done <= 1'b0;
      quick_err <= 1'b0;
      quick_read <= 1'b0;
      read_port <= 3'd0;
      read_offset <= 3'd0;
    end else begin
      quick_done <= reg_valid & !access_valid;
      quick_err <= reg_valid & refused;
      quick_read <= reg_valid & !reg_write & list_register;
      if (reg_valid) begin
        read_port <= port;
        read_offset <= offset;
      end
    end
  end

  logic [31:0] register_value;
  logic [39:0] read_base;

  assign read_base = list_base[read_port];

  always_comb begin
    register_value = '0;
    case (read_offset)
      OFFSET_CONTROL: register_value[1:0] = {list_started[read_port], list_run[read_port]};
      OFFSET_LENGTH: register_value[5:0] = {1'b0, last_entry[read_port]} + 6'd1;
      OFFSET_CYCLE: register_value[23:0] = list_cycle[read_port];
      OFFSET_BASE_LOW: register_value = read_base[31:0];
      OFFSET_BASE_HIGH: register_value[7:0] = read_base[39:32];
      OFFSET_DEFAULT: register_value[7:0] = default_gates[read_port];
      default: ;
    endcase
  end

  assign reg_done = quick_done | access_done;
  assign reg_err = quick_done & quick_err;

  always_comb begin
    if (access_done) begin
      reg_rdata = access_rdata;
    end else if (quick_read & !quick_err) begin
      reg_rdata = register_value;
    end else begin
      reg_rdata = '0;
    end
  end

  // Register access to the list memory, held until its slot. The top keeps
  // clk_config running until reg_done, so these need no ungated flops.
  logic        access_is_write;
  logic [7:0]  access_word;
  logic [31:0] access_data;

  always_ff @(posedge clk_config) begin
    if (access_valid) begin
      access_is_write <= reg_write;
      access_word <= reg_addr[7:0];
      access_data <= reg_wdata;
    end
  end

  // List memory
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_data;

  eqs_sram_256x32 u_list_ram (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(access_data),
    .read_data(memory_data)
  );

  // Fetch unit
  eqs_gcl_fetch u_fetch (
    .clk(clk),
    .rst(rst),
    .need_next(need_next),
    .need_scan(need_scan),
    .need_ahead(need_ahead),
    .next_index(next_index),
    .next_base(next_base),
    .ahead_index(ahead_index),
    .ahead_base(ahead_base),
    .ahead_room(ahead_room),
    .last_entry(last_entry),
    .grant(grant),
    .result_valid(result_valid),
    .result_next(result_next),
    .result_scan(result_scan),
    .result_ahead(result_ahead),
    .result_gates(result_gates),
    .result_length(result_length),
    .result_after(result_after),
    .result_wrap(result_wrap),
    .result_index(result_index),
    .result_short(result_short),
    .result_fits(result_fits),
    .result_length_minus_one(result_length_minus_one),
    .access_valid(access_valid),
    .access_is_write(access_is_write),
    .access_word(access_word),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .memory_enable(memory_enable),
    .memory_write(memory_write),
    .memory_address(memory_address),
    .memory_data(memory_data)
  );

  // Start searches, one per list
  for (genvar p = 0; p < 8; p++) begin : g_search
    eqs_gcl_search u_search (
      .clk(clk),
      .rst(rst),
      .request(start_request[p]),
      .base(list_base[p]),
      .period(list_cycle[p]),
      .now(now),
      .tick(tick),
      .load(start_load[p]),
      .load_value(start_value[p]),
      .load_one(start_one[p]),
      .load_phase(),
      .due(start_due[p])
    );
  end

  // Trackers
  for (genvar p = 0; p < 8; p++) begin : g_tracker
    eqs_gcl_tracker u_tracker (
      .clk(clk),
      .clk_config(clk_config),
      .rst(rst),
      .time_valid(time_valid),
      .tick(tick),
      .config_write(staged_write & (staged_port == 3'(p))),
      .config_offset(staged_offset),
      .config_wdata(staged_data),
      .list_run(list_run[p]),
      .list_started(list_started[p]),
      .last_entry(last_entry[p]),
      .list_cycle(list_cycle[p]),
      .list_base(list_base[p]),
      .default_gates(default_gates[p]),
      .start_request(start_request[p]),
      .start_load(start_load[p]),
      .start_value(start_value[p]),
      .start_one(start_one[p]),
      .start_due(start_due[p]),
      .need_next(need_next[p]),
      .need_scan(need_scan[p]),
      .need_ahead(need_ahead[p]),
      .next_index(next_index[p]),
      .next_base(next_base[p]),
      .ahead_index(ahead_index[p]),
      .ahead_base(ahead_base[p]),
      .ahead_room(ahead_room[p]),
      .grant(grant[p]),
      .result_valid(result_valid[p]),
      .result_next(result_next),
      .result_scan(result_scan),
      .result_ahead(result_ahead),
      .result_gates(result_gates),
      .result_length(result_length),
      .result_after(result_after),
      .result_wrap(result_wrap),
      .result_index(result_index),
      .result_short(result_short),
      .result_fits(result_fits),
      .result_length_minus_one(result_length_minus_one),
      .gate_open(gate_open[8*p +: 8]),
      .open_ticks(open_ticks[80*p +: 80])
    );
  end

endmodule
