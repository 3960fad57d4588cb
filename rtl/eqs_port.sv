// Port unit: queues, guard, shapers, pick and transmit link of one port.
// Entries land in per-class head caches or in rings of the port's SRAM. Every cycle a
// strict-priority pick over the eligible heads is offered on the link, and the descriptor
// is committed only at the edge that takes its first beat.
module eqs_port #(
  parameter int SHAPED_CLASSES = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           in_valid,
  input  logic [eqs_pkg::ENTRY_BITS-1:0] in_entry,
  output logic                           credit_return,
  output logic                           report_valid,
  output logic [2:0]                     report_class,
  input  logic                           shaper_tick,
  input  logic [7:0]                     gate_open,
  input  logic [79:0]                    open_ticks,
  output logic                           tx_valid,
  output logic [31:0]                    tx_data,
  input  logic                           tx_ready,
  input  logic                           reg_valid,
  input  logic                           reg_write,
  input  logic [4:0]                     reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic                           reg_done,
  output logic [31:0]                    reg_rdata,
  output logic                           reg_err,
  output logic                           busy
);

  import eqs_pkg::*;

  logic                  ram_enable;
  logic                  ram_write;
  logic [7:0]            ram_address;
  logic [63:0]           ram_write_data;
  logic [63:0]           ram_read_data;

  logic [7:0]                 head_valid;
  logic [7:0]                 head_pass;
  logic [7:0][ENTRY_BITS-1:0] head_entry;
  logic [7:0]                 class_holds;
  logic                       queue_active;

  logic        pick_valid;
  logic [7:0]  pick_class;
  logic [31:0] pick_low;
  logic [31:0] pick_high;

  logic        commit;
  logic        offer_first;
  logic [7:0]  offer_class;
  logic [13:0] offer_length;
  logic [15:0] offer_charge;
  logic        output_active;

  logic [7:0]                           latency;
  logic [SHAPED_CLASSES-1:0]            control_write;
  logic [SHAPED_CLASSES-1:0][16:0]      shaper_control;
  logic [SHAPED_CLASSES-1:0][23:0]      shaper_credit;
  logic [SHAPED_CLASSES-1:0][7:0]       shaper_class;
  logic [SHAPED_CLASSES-1:0]            shaper_negative;
  logic [SHAPED_CLASSES-1:0]            shaper_active;

  // Queues and head caches
  eqs_port_queue u_queue (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_entry(in_entry),
    .gate_open(gate_open),
    .open_ticks(open_ticks),
    .latency(latency),
    .offer_first(offer_first),
    .offer_class(offer_class),
    .pop({8{commit}} & offer_class),
    .ram_enable(ram_enable),
    .ram_write(ram_write),
    .ram_address(ram_address),
    .ram_write_data(ram_write_data),
    .ram_read_data(ram_read_data),
    .head_valid(head_valid),
    .head_pass(head_pass),
    .head_entry(head_entry),
    .class_holds(class_holds),
    .credit_return(credit_return),
    .active(queue_active)
  );

  eqs_sram_256x64 u_queue_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  // Pick and output stage
  eqs_port_pick #(
    .SHAPED_CLASSES(SHAPED_CLASSES)
  ) u_pick (
    .head_valid(head_valid),
    .head_pass(head_pass),
    .gate_open(gate_open),
    .shaper_class(shaper_class),
    .shaper_negative(shaper_negative),
    .head_entry(head_entry),
    .pick_valid(pick_valid),
    .pick_class(pick_class),
    .pick_low(pick_low),
    .pick_high(pick_high)
  );

  eqs_port_output u_output (
    .clk(clk),
    .rst(rst),
    .pick_valid(pick_valid),
    .pick_class(pick_class),
    .pick_low(pick_low),
    .pick_high(pick_high),
    .tx_ready(tx_ready),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .commit(commit),
    .offer_first(offer_first),
    .offer_class(offer_class),
    .offer_length(offer_length),
    .offer_charge(offer_charge),
    .report_valid(report_valid),
    .report_class(report_class),
    .active(output_active)
  );

  // Shapers
  for (genvar s = 0; s < SHAPED_CLASSES; s++) begin : g_shaper
    eqs_port_shaper u_shaper (
      .clk(clk),
      .rst(rst),
      .control_write(control_write[s]),
      .control_wdata(reg_wdata[16:0]),
      .control(shaper_control[s]),
      .class_select(shaper_class[s]),
      .negative(shaper_negative[s]),
      .credit(shaper_credit[s]),
      .active(shaper_active[s]),
      .tick(shaper_tick),
      .gate_open(gate_open),
      .class_holds(class_holds),
      .commit(commit),
      .offer_class(offer_class),
      .offer_length(offer_length),
      .offer_charge(offer_charge)
    );
  end

  // Registers
  eqs_port_registers #(
    .SHAPED_CLASSES(SHAPED_CLASSES)
  ) u_registers (
    .clk(clk),
    .rst(rst),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .issued(report_valid),
    .latency(latency),
    .control_write(control_write),
    .shaper_control(shaper_control),
    .shaper_credit(shaper_credit)
  );

  // Busy is registered, so it lags the port's state by one cycle. The top's wake terms
  // cover a descriptor until it is in the input register, and in_valid covers the lag.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= in_valid
            | queue_active
            | output_active
            | (|shaper_active)
            | reg_valid
            | reg_done;
    end
  end

endmodule
