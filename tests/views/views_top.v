// Small top for the read-back test of the eqs views
module views_top (
  input  wire       clk_core,
  input  wire       clk_ptp,
  input  wire       clk_cfg,
  input  wire [6:0] launch_data,
  output wire [4:0] capture_data
);

  wire        desc_valid;
  wire        desc_ready;
  wire        drop_ready;
  wire        drop_valid;
  wire [7:0]  tx_ready;
  wire [7:0]  tx_valid;
  wire        cfg_req;
  wire        cfg_ack;
  wire [39:0] ptp_time;
  wire [11:0] scan_in;
  wire [11:0] scan_out;

  // Launch flops
  DFFHQNx1_ASAP7_75t_R launch_desc (.CLK(clk_core), .D(launch_data[0]), .QN(desc_valid));
  DFFHQNx1_ASAP7_75t_R launch_drop (.CLK(clk_core), .D(launch_data[1]), .QN(drop_ready));
  DFFHQNx1_ASAP7_75t_R launch_tx   (.CLK(clk_core), .D(launch_data[2]), .QN(tx_ready[0]));
  DFFHQNx1_ASAP7_75t_R launch_cfg  (.CLK(clk_cfg),  .D(launch_data[3]), .QN(cfg_req));
  DFFHQNx1_ASAP7_75t_R launch_ptp  (.CLK(clk_ptp),  .D(launch_data[4]), .QN(ptp_time[0]));
  DFFHQNx1_ASAP7_75t_R launch_scan (.CLK(clk_core), .D(launch_data[5]), .QN(scan_in[0]));

  eqs u_eqs (
    .clk_core   (clk_core),
    .clk_ptp    (clk_ptp),
    .clk_cfg    (clk_cfg),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .drop_valid (drop_valid),
    .drop_ready (drop_ready),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .ptp_time   (ptp_time),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Capture flops
  DFFHQNx1_ASAP7_75t_R capture_desc (.CLK(clk_core), .D(desc_ready),  .QN(capture_data[0]));
  DFFHQNx1_ASAP7_75t_R capture_drop (.CLK(clk_core), .D(drop_valid),  .QN(capture_data[1]));
  DFFHQNx1_ASAP7_75t_R capture_tx   (.CLK(clk_core), .D(tx_valid[0]), .QN(capture_data[2]));
  DFFHQNx1_ASAP7_75t_R capture_cfg  (.CLK(clk_cfg),  .D(cfg_ack),     .QN(capture_data[3]));
  DFFHQNx1_ASAP7_75t_R capture_scan (.CLK(clk_core), .D(scan_out[0]), .QN(capture_data[4]));

endmodule
