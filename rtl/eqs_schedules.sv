// Four stream-gate schedules. Each starts by the same rule as a gate control
// list and then flips its phase every SCHED_CYCLE ticks. A start from a past base
// takes the parity of the cycles stepped over, so the phase stays the parity of
// whole cycles since the base.
module eqs_schedules (
  input  logic        clk,
  input  logic        clk_config,
  input  logic        rst,
  input  logic [39:0] now,
  input  logic        time_valid,
  input  logic        tick,
  output logic [3:0]  phase,
  output logic [3:0]  running,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        reg_err
);

  localparam logic [1:0] OFFSET_CONTROL = 2'd0;
  localparam logic [1:0] OFFSET_CYCLE = 2'd1;
  localparam logic [1:0] OFFSET_BASE_LOW = 2'd2;
  localparam logic [1:0] OFFSET_BASE_HIGH = 2'd3;

  logic [3:0]        run;
  logic [3:0][23:0]  cycle;
  logic [3:0][39:0]  base;

  logic [1:0] write_schedule;
  logic [1:0] write_offset;
  logic       write_running;
  logic       write_refused;
  logic       write_accepted;

  assign write_schedule = reg_addr[3:2];
  assign write_offset = reg_addr[1:0];

  // Refused: T of 0, and T or base of a running schedule
  assign write_running = (write_offset != OFFSET_CONTROL) & run[write_schedule];
  assign write_refused = reg_write & (write_running | ((write_offset == OFFSET_CYCLE) & (reg_wdata[23:0] == 24'd0)));
  assign write_accepted = reg_valid & reg_write & !write_refused;

  // Registers, written only from the register bus
  for (genvar s = 0; s < 4; s++) begin : g_registers
    logic selected;

    assign selected = write_accepted & (write_schedule == s);

    always_ff @(posedge clk_config) begin
      if (rst) begin
        run[s] <= 1'b0;
        cycle[s] <= 24'd1;
        base[s] <= '0;
      end else if (selected) begin
        case (write_offset)
          OFFSET_CONTROL: run[s] <= reg_wdata[0];
          OFFSET_CYCLE: cycle[s] <= reg_wdata[23:0];
          OFFSET_BASE_LOW: base[s][31:0] <= reg_wdata;
          OFFSET_BASE_HIGH: base[s][39:32] <= reg_wdata[7:0];
          default: ;
        endcase
      end
    end
  end

  // Response one cycle after the request
  logic [3:0] read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
      reg_err <= 1'b0;
      read_address <= '0;
    end else begin
      reg_done <= reg_valid;
      reg_err <= reg_valid & write_refused;
      if (reg_valid) begin
        read_address <= reg_addr;
      end
    end
  end

  logic [39:0] read_base;

  assign read_base = base[read_address[3:2]];

  always_comb begin
    reg_rdata = '0;
    if (!reg_err) begin
      case (read_address[1:0])
        OFFSET_CONTROL: reg_rdata[0] = run[read_address[3:2]];
        OFFSET_CYCLE: reg_rdata[23:0] = cycle[read_address[3:2]];
        OFFSET_BASE_LOW: reg_rdata = read_base[31:0];
        OFFSET_BASE_HIGH: reg_rdata[7:0] = read_base[39:32];
        default: ;
      endcase
    end
  end

  // Search, timer and phase per schedule
  logic [3:0] enable;

  assign enable = run & {4{time_valid}};

  for (genvar s = 0; s < 4; s++) begin : g_schedule
    logic        waiting;
    logic        start_load;
    logic [23:0] start_value;
    logic        start_one;
    logic        start_phase;
    logic        start_due;
    logic        expire;
    logic        phase_flag;

    eqs_gcl_search u_search (
      .clk(clk),
      .rst(rst),
      .request(waiting),
      .base(base[s]),
      .period(cycle[s]),
      .now(now),
      .tick(tick),
      .load(start_load),
      .load_value(start_value),
      .load_one(start_one),
      .load_phase(start_phase),
      .due(start_due)
    );

    eqs_gcl_timer u_timer (
      .clk(clk),
      .rst(rst),
      .enable(enable[s]),
      .tick(tick),
      .ready(1'b1),
      .due(start_due),
      .load(start_load),
      .load_value(start_value),
      .load_one(start_one),
      .reload(cycle[s]),
      .waiting(waiting),
      .running(running[s]),
      .start(),
      .expire(expire),
      .remaining()
    );

    // The phase of the first cycle is loaded with the start offset and shows
    // once the schedule runs. A start without the search is a future base, so
    // its phase is 0.
    always_ff @(posedge clk) begin
      if (rst) begin
        phase_flag <= 1'b0;
      end else if (!enable[s]) begin
        phase_flag <= 1'b0;
      end else if (start_load) begin
        phase_flag <= start_phase;
      end else if (waiting) begin
        phase_flag <= 1'b0;
      end else if (expire) begin
        phase_flag <= !phase_flag;
      end
    end

    assign phase[s] = phase_flag & running[s];
  end

endmodule
