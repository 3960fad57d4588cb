// Egress queue scheduler top level. Descriptors pass the ingress skid buffer, the stream filter and
// the enqueue stage in the shared region, then the corner fan-out register hands each one to its
// port unit. Schedule tracking and the region enable registers run on the ungated clk_core; each
// port region and the shared region run behind their own clock gate.
module eqs #(
  parameter int SHAPED_CLASSES = 2
) (
  input  logic         clk_core,
  input  logic         clk_ptp,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_ptp_n,
  input  logic         rst_cfg_n,
  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,
  output logic         drop_valid,
  output logic [31:0]  drop_data,
  input  logic         drop_ready,
  output logic [7:0]   tx_valid,
  output logic [255:0] tx_data,
  input  logic [7:0]   tx_ready,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,
  input  logic [39:0]  ptp_time,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan inputs reach the chains when the flow stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  import eqs_pkg::*;

  // Resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic rst;
  logic cfg_rst;

  eqs_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n_async(rst_core_n),
    .rst_n_sync(core_reset_n)
  );

  eqs_reset_sync u_cfg_reset_sync (
    .clk(clk_cfg),
    .rst_n_async(rst_cfg_n),
    .rst_n_sync(cfg_reset_n)
  );

  assign rst = ~core_reset_n;
  assign cfg_rst = ~cfg_reset_n;

  // Regional clocks
  logic       test_enable;
  logic [8:0] region_enable;
  logic [7:0] port_clock_ran;
  logic       clk_shared;
  logic [7:0] port_busy;
  logic [7:0] port_wake;
  logic       shared_wake;

  assign test_enable = scan_en | test_mode;

  eqs_clock_gate u_shared_gate (
    .clk(clk_core),
    .enable(region_enable[8]),
    .test_enable(test_enable),
    .gated_clk(clk_shared)
  );

  // Time and schedules
  logic [39:0] now;
  logic        time_valid;
  logic        tick;
  logic        shaper_tick;
  logic [3:0]  schedule_phase;
  logic [3:0]  schedule_running;

  eqs_time u_time (
    .clk_ptp(clk_ptp),
    .rst_ptp_n(rst_ptp_n),
    .ptp_time(ptp_time),
    .clk(clk_core),
    .rst(rst),
    .now(now),
    .time_valid(time_valid),
    .tick(tick),
    .shaper_tick(shaper_tick)
  );

  // Internal register bus
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         schedules_valid;
  logic         schedules_done;
  logic [31:0]  schedules_rdata;
  logic         schedules_err;
  logic         gcl_valid;
  logic         gcl_done;
  logic [31:0]  gcl_rdata;
  logic         gcl_err;
  logic         filter_valid;
  logic         filter_done;
  logic [31:0]  filter_rdata;
  logic         filter_err;
  logic         enqueue_valid;
  logic         enqueue_done;
  logic [31:0]  enqueue_rdata;
  logic         enqueue_err;
  logic [7:0]   port_reg_valid;
  logic [7:0]   port_reg_done;
  logic [255:0] port_reg_rdata;
  logic [7:0]   port_reg_err;

  eqs_schedules u_schedules (
    .clk(clk_core),
    .clk_config(clk_shared),
    .rst(rst),
    .now(now),
    .time_valid(time_valid),
    .tick(tick),
    .phase(schedule_phase),
    .running(schedule_running),
    .reg_valid(schedules_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr[3:0]),
    .reg_wdata(reg_wdata),
    .reg_done(schedules_done),
    .reg_rdata(schedules_rdata),
    .reg_err(schedules_err)
  );

  // Gate control lists
  logic [63:0]  gate_open;
  logic [639:0] open_ticks;

  eqs_gcl u_gcl (
    .clk(clk_core),
    .clk_config(clk_shared),
    .rst(rst),
    .now(now),
    .time_valid(time_valid),
    .tick(tick),
    .gate_open(gate_open),
    .open_ticks(open_ticks),
    .reg_valid(gcl_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(gcl_done),
    .reg_rdata(gcl_rdata),
    .reg_err(gcl_err)
  );

  // Ingress
  logic        desc_ready_q;
  logic        accept_event;
  logic        ingress_busy;
  logic [1:0]  ingress_reserve;
  logic        drop_space;
  logic [7:0]  credit_return;
  logic [7:0]  credit_return_seen;
  logic [7:0]  drop_return;
  logic        ingress_valid;
  logic [63:0] ingress_desc;

  eqs_ingress u_ingress (
    .clk(clk_core),
    .clk_shared(clk_shared),
    .rst(rst),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready_q),
    .accept_pulse(accept_event),
    .buffer_busy(ingress_busy),
    .buffer_reserve(ingress_reserve),
    .drop_space(drop_space),
    .table_hold(filter_valid),
    .credit_return(credit_return_seen),
    .drop_return(drop_return),
    .out_valid(ingress_valid),
    .out_desc(ingress_desc)
  );

  // Stream filter
  logic                  stage1_valid;
  logic [2:0]            stage1_port;
  logic [13:0]           stage1_length;
  logic                  filter_out_valid;
  logic [ENTRY_BITS-1:0] filter_out_entry;
  logic [2:0]            filter_out_port;
  logic                  filter_out_drop;
  logic [2:0]            filter_out_reason;

  eqs_filter u_filter (
    .clk(clk_shared),
    .rst(rst),
    .in_valid(ingress_valid),
    .in_desc(ingress_desc),
    .phase(schedule_phase),
    .running(schedule_running),
    .stage1_valid(stage1_valid),
    .stage1_port(stage1_port),
    .stage1_length(stage1_length),
    .out_valid(filter_out_valid),
    .out_entry(filter_out_entry),
    .out_port(filter_out_port),
    .out_drop(filter_out_drop),
    .out_reason(filter_out_reason),
    .reg_valid(filter_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr[7:0]),
    .reg_wdata(reg_wdata),
    .reg_done(filter_done),
    .reg_rdata(filter_rdata),
    .reg_err(filter_err)
  );

  // Enqueue and fan-out
  logic [7:0]            report_valid;
  logic [7:0]            report_valid_seen;
  logic [23:0]           report_class;
  logic [7:0]            fanout_valid;
  logic [ENTRY_BITS-1:0] fanout_entry;
  logic [7:0]            enqueue_wake;
  logic                  enqueue_stage_valid;
  logic                  enqueue_stage_drop;
  logic [28:0]           drop_word;

  eqs_enqueue u_enqueue (
    .clk(clk_shared),
    .rst(rst),
    .stage1_port(stage1_port),
    .stage1_length(stage1_length),
    .in_valid(filter_out_valid),
    .in_entry(filter_out_entry),
    .in_port(filter_out_port),
    .in_drop(filter_out_drop),
    .in_reason(filter_out_reason),
    .report_valid(report_valid_seen),
    .report_class(report_class),
    .fanout_valid(fanout_valid),
    .fanout_entry(fanout_entry),
    .port_wake(enqueue_wake),
    .stage_valid(enqueue_stage_valid),
    .stage_drop(enqueue_stage_drop),
    .drop_word(drop_word),
    .drop_return(drop_return),
    .reg_valid(enqueue_valid),
    .reg_write(reg_write),
    .reg_addr({reg_addr[7:5], reg_addr[2:0]}),
    .reg_wdata(reg_wdata[13:0]),
    .reg_done(enqueue_done),
    .reg_rdata(enqueue_rdata),
    .reg_err(enqueue_err)
  );

  // Drop return link
  logic       drop_valid_q;
  logic [3:0] drop_event;
  logic       drop_busy;

  eqs_drop u_drop (
    .clk(clk_shared),
    .rst(rst),
    .push(enqueue_stage_drop),
    .push_word(drop_word),
    .reserve(ingress_valid),
    .release_accepted(enqueue_stage_valid & ~enqueue_stage_drop),
    .buffer_reserve(ingress_reserve),
    .drop_space(drop_space),
    .drop_valid(drop_valid_q),
    .drop_data(drop_data),
    .drop_ready(drop_ready),
    .drop_event(drop_event),
    .busy(drop_busy)
  );

  // Register port
  logic        cfg_request;
  logic        cfg_request_write;
  logic [15:0] cfg_request_addr;
  logic [31:0] cfg_request_wdata;
  logic        core_active;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_err;
  logic        register_pending;
  logic [7:0]  register_port_pending;

  logic cfg_ack_q;

  eqs_cfg_front u_cfg_front (
    .clk(clk_cfg),
    .rst(cfg_rst),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack_q),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .request(cfg_request),
    .request_write(cfg_request_write),
    .request_addr(cfg_request_addr),
    .request_wdata(cfg_request_wdata),
    .core_active(core_active),
    .core_done(core_done),
    .core_rdata(core_rdata),
    .core_err(core_err)
  );

  eqs_registers #(
    .SHAPED_CLASSES(SHAPED_CLASSES)
  ) u_registers (
    .clk(clk_core),
    .clk_shared(clk_shared),
    .rst(rst),
    .request(cfg_request),
    .request_write(cfg_request_write),
    .request_addr(cfg_request_addr),
    .request_wdata(cfg_request_wdata),
    .core_active(core_active),
    .core_done(core_done),
    .result_rdata(core_rdata),
    .result_err(core_err),
    .now(now),
    .time_valid(time_valid),
    .accept_event(accept_event),
    .drop_event(drop_event),
    .access_pending(register_pending),
    .port_pending(register_port_pending),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .schedules_valid(schedules_valid),
    .schedules_done(schedules_done),
    .schedules_rdata(schedules_rdata),
    .schedules_err(schedules_err),
    .gcl_valid(gcl_valid),
    .gcl_done(gcl_done),
    .gcl_rdata(gcl_rdata),
    .gcl_err(gcl_err),
    .filter_valid(filter_valid),
    .filter_done(filter_done),
    .filter_rdata(filter_rdata),
    .filter_err(filter_err),
    .enqueue_valid(enqueue_valid),
    .enqueue_done(enqueue_done),
    .enqueue_rdata(enqueue_rdata),
    .enqueue_err(enqueue_err),
    .port_valid(port_reg_valid),
    .port_done(port_reg_done),
    .port_rdata(port_reg_rdata),
    .port_err(port_reg_err)
  );

  // Ports
  logic [7:0]   port_tx_valid;
  logic [255:0] port_tx_data;

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic port_clk;

    eqs_clock_gate u_port_gate (
      .clk(clk_core),
      .enable(region_enable[p]),
      .test_enable(test_enable),
      .gated_clk(port_clk)
    );

    eqs_port #(
      .SHAPED_CLASSES(SHAPED_CLASSES)
    ) u_port (
      .clk(port_clk),
      .rst(rst),
      .in_valid(fanout_valid[p]),
      .in_entry(fanout_entry),
      .credit_return(credit_return[p]),
      .report_valid(report_valid[p]),
      .report_class(report_class[3*p +: 3]),
      .shaper_tick(shaper_tick),
      .gate_open(gate_open[8*p +: 8]),
      .open_ticks(open_ticks[80*p +: 80]),
      .tx_valid(port_tx_valid[p]),
      .tx_data(port_tx_data[32*p +: 32]),
      .tx_ready(tx_ready[p]),
      .reg_valid(port_reg_valid[p]),
      .reg_write(reg_write),
      .reg_addr(reg_addr[4:0]),
      .reg_wdata(reg_wdata),
      .reg_done(port_reg_done[p]),
      .reg_rdata(port_reg_rdata[32*p +: 32]),
      .reg_err(port_reg_err[p]),
      .busy(port_busy[p])
    );
  end

  // Port pulses count only in the cycle after the port's clock ran
  assign credit_return_seen = credit_return & port_clock_ran;
  assign report_valid_seen = report_valid & port_clock_ran;

  // Wake terms
  assign port_wake = enqueue_wake | register_port_pending;
  assign shared_wake = desc_valid
                     | ingress_busy
                     | stage1_valid
                     | filter_out_valid
                     | enqueue_stage_valid
                     | (|fanout_valid)
                     | drop_busy
                     | register_pending;

  eqs_region_control u_region_control (
    .clk(clk_core),
    .rst(rst),
    .test_enable(test_enable),
    .port_busy(port_busy),
    .port_wake(port_wake),
    .shared_wake(shared_wake),
    .region_enable(region_enable),
    .port_clock_ran(port_clock_ran)
  );

  // Link outputs and the acknowledge, held low from the moment their reset is asserted
  assign desc_ready = desc_ready_q & core_reset_n;
  assign drop_valid = drop_valid_q & core_reset_n;
  assign tx_valid = port_tx_valid & {8{core_reset_n}};
  assign tx_data = port_tx_data;
  assign cfg_ack = cfg_ack_q & cfg_reset_n;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
