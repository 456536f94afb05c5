// Lane core of the 16-lane SAS/SATA retimer. Four quad-lane partitions sit
// in a row, west to east, and the top holds the crossbar between them, the
// event counters, the training trace and the configuration path from the
// cfg_clk packet stream to the registers. Each reset input is synchronized in
// its own domain, and core_rst_n then reaches every partition and the top's
// own logic through one register stage each.
module rtmr_core #(
  parameter int XBAR_REACH = 8
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // PHY receive
  input  logic [639:0] phy_rx_data,
  input  logic [15:0]  phy_rx_valid,
  input  logic [15:0]  phy_rx_idle,

  // PHY transmit
  output logic [639:0] phy_tx_data,
  output logic [15:0]  phy_tx_valid,
  input  logic [15:0]  phy_tx_ready,
  output logic [15:0]  phy_tx_idle,
  output logic [47:0]  phy_rate,

  // Configuration stream
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_first,
  input  logic         cfg_in_last,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_first,
  output logic         cfg_out_last,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  // Scan
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  logic         core_rst_sync_n;
  logic         cfg_rst_sync_n;
  logic         top_rst_n;
  logic [3:0]   quad_rst_n;

  logic [639:0] rx_word;
  logic [15:0]  rx_valid;
  logic [639:0] tx_word;
  logic [15:0]  tx_valid;
  logic [255:0] evt_pulse;
  logic [127:0] trn_state;
  logic [15:0]  trn_change;

  logic [3:0]   part_req_valid;
  logic [3:0]   part_req_write;
  logic [31:0]  part_req_addr;
  logic [127:0] part_req_wdata;
  logic [3:0]   part_rsp_valid;
  logic [127:0] part_rsp_rdata;

  logic         access_valid;
  logic         access_write;
  logic [15:0]  access_addr;
  logic [31:0]  access_wdata;
  logic         answer_valid;
  logic [1:0]   answer_status;
  logic [31:0]  answer_rdata;

  logic         core_req_valid;
  logic         core_req_write;
  logic [15:0]  core_req_addr;
  logic [31:0]  core_req_wdata;
  logic         core_rsp_valid;
  logic [1:0]   core_rsp_status;
  logic [31:0]  core_rsp_rdata;

  logic         sel_write;
  logic [3:0]   sel_lane;
  logic [4:0]   sel_wdata;
  logic [79:0]  sel_value;

  logic         event_req;
  logic         event_write;
  logic [7:0]   event_index;
  logic [31:0]  event_wdata;
  logic         event_done;
  logic [31:0]  event_rdata;

  logic         trace_req;
  logic [7:0]   trace_index;
  logic         trace_done;
  logic [31:0]  trace_rdata;
  logic         status_write;
  logic [8:0]   status_wdata;
  logic [8:0]   trace_status;

  // Reset synchronizers
  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_n    (core_rst_sync_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .rst_n    (cfg_rst_sync_n)
  );

  // Core reset tree
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      top_rst_n <= 1'b0;
      quad_rst_n <= 4'd0;
    end else begin
      top_rst_n <= 1'b1;
      quad_rst_n <= 4'hF;
    end
  end

  // Partition 0, lanes 0 to 3
  rtmr_quad u_quad_0 (
    .core_clk      (core_clk),
    .core_rst_n    (quad_rst_n[0]),
    .phy_rx_data   (phy_rx_data[159:0]),
    .phy_rx_valid  (phy_rx_valid[3:0]),
    .phy_rx_idle   (phy_rx_idle[3:0]),
    .phy_tx_data   (phy_tx_data[159:0]),
    .phy_tx_valid  (phy_tx_valid[3:0]),
    .phy_tx_ready  (phy_tx_ready[3:0]),
    .phy_tx_idle   (phy_tx_idle[3:0]),
    .phy_rate      (phy_rate[11:0]),
    .xbar_rx_word  (rx_word[159:0]),
    .xbar_rx_valid (rx_valid[3:0]),
    .xbar_tx_word  (tx_word[159:0]),
    .xbar_tx_valid (tx_valid[3:0]),
    .evt_pulse     (evt_pulse[63:0]),
    .trn_state     (trn_state[31:0]),
    .trn_change    (trn_change[3:0]),
    .reg_req_valid (part_req_valid[0]),
    .reg_req_write (part_req_write[0]),
    .reg_req_addr  (part_req_addr[7:0]),
    .reg_req_wdata (part_req_wdata[31:0]),
    .reg_rsp_valid (part_rsp_valid[0]),
    .reg_rsp_rdata (part_rsp_rdata[31:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  // Partition 1, lanes 4 to 7
  rtmr_quad u_quad_1 (
    .core_clk      (core_clk),
    .core_rst_n    (quad_rst_n[1]),
    .phy_rx_data   (phy_rx_data[319:160]),
    .phy_rx_valid  (phy_rx_valid[7:4]),
    .phy_rx_idle   (phy_rx_idle[7:4]),
    .phy_tx_data   (phy_tx_data[319:160]),
    .phy_tx_valid  (phy_tx_valid[7:4]),
    .phy_tx_ready  (phy_tx_ready[7:4]),
    .phy_tx_idle   (phy_tx_idle[7:4]),
    .phy_rate      (phy_rate[23:12]),
    .xbar_rx_word  (rx_word[319:160]),
    .xbar_rx_valid (rx_valid[7:4]),
    .xbar_tx_word  (tx_word[319:160]),
    .xbar_tx_valid (tx_valid[7:4]),
    .evt_pulse     (evt_pulse[127:64]),
    .trn_state     (trn_state[63:32]),
    .trn_change    (trn_change[7:4]),
    .reg_req_valid (part_req_valid[1]),
    .reg_req_write (part_req_write[1]),
    .reg_req_addr  (part_req_addr[15:8]),
    .reg_req_wdata (part_req_wdata[63:32]),
    .reg_rsp_valid (part_rsp_valid[1]),
    .reg_rsp_rdata (part_rsp_rdata[63:32]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  // Partition 2, lanes 8 to 11
  rtmr_quad u_quad_2 (
    .core_clk      (core_clk),
    .core_rst_n    (quad_rst_n[2]),
    .phy_rx_data   (phy_rx_data[479:320]),
    .phy_rx_valid  (phy_rx_valid[11:8]),
    .phy_rx_idle   (phy_rx_idle[11:8]),
    .phy_tx_data   (phy_tx_data[479:320]),
    .phy_tx_valid  (phy_tx_valid[11:8]),
    .phy_tx_ready  (phy_tx_ready[11:8]),
    .phy_tx_idle   (phy_tx_idle[11:8]),
    .phy_rate      (phy_rate[35:24]),
    .xbar_rx_word  (rx_word[479:320]),
    .xbar_rx_valid (rx_valid[11:8]),
    .xbar_tx_word  (tx_word[479:320]),
    .xbar_tx_valid (tx_valid[11:8]),
    .evt_pulse     (evt_pulse[191:128]),
    .trn_state     (trn_state[95:64]),
    .trn_change    (trn_change[11:8]),
    .reg_req_valid (part_req_valid[2]),
    .reg_req_write (part_req_write[2]),
    .reg_req_addr  (part_req_addr[23:16]),
    .reg_req_wdata (part_req_wdata[95:64]),
    .reg_rsp_valid (part_rsp_valid[2]),
    .reg_rsp_rdata (part_rsp_rdata[95:64]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  // Partition 3, lanes 12 to 15
  rtmr_quad u_quad_3 (
    .core_clk      (core_clk),
    .core_rst_n    (quad_rst_n[3]),
    .phy_rx_data   (phy_rx_data[639:480]),
    .phy_rx_valid  (phy_rx_valid[15:12]),
    .phy_rx_idle   (phy_rx_idle[15:12]),
    .phy_tx_data   (phy_tx_data[639:480]),
    .phy_tx_valid  (phy_tx_valid[15:12]),
    .phy_tx_ready  (phy_tx_ready[15:12]),
    .phy_tx_idle   (phy_tx_idle[15:12]),
    .phy_rate      (phy_rate[47:36]),
    .xbar_rx_word  (rx_word[639:480]),
    .xbar_rx_valid (rx_valid[15:12]),
    .xbar_tx_word  (tx_word[639:480]),
    .xbar_tx_valid (tx_valid[15:12]),
    .evt_pulse     (evt_pulse[255:192]),
    .trn_state     (trn_state[127:96]),
    .trn_change    (trn_change[15:12]),
    .reg_req_valid (part_req_valid[3]),
    .reg_req_write (part_req_write[3]),
    .reg_req_addr  (part_req_addr[31:24]),
    .reg_req_wdata (part_req_wdata[127:96]),
    .reg_rsp_valid (part_rsp_valid[3]),
    .reg_rsp_rdata (part_rsp_rdata[127:96]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // Crossbar
  xbar #(
    .XBAR_REACH (XBAR_REACH)
  ) u_xbar (
    .clk       (core_clk),
    .rst_n     (top_rst_n),
    .rx_word   (rx_word),
    .rx_valid  (rx_valid),
    .tx_word   (tx_word),
    .tx_valid  (tx_valid),
    .sel_write (sel_write),
    .sel_lane  (sel_lane),
    .sel_wdata (sel_wdata),
    .sel_value (sel_value)
  );

  // Event counters
  event_counters u_counters (
    .clk       (core_clk),
    .rst_n     (top_rst_n),
    .evt_pulse (evt_pulse),
    .cfg_req   (event_req),
    .cfg_write (event_write),
    .cfg_index (event_index),
    .cfg_wdata (event_wdata),
    .cfg_done  (event_done),
    .cfg_rdata (event_rdata)
  );

  // Training trace
  train_trace u_trace (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .trn_state    (trn_state),
    .trn_change   (trn_change),
    .read_req     (trace_req),
    .read_index   (trace_index),
    .read_done    (trace_done),
    .read_data    (trace_rdata),
    .status_write (status_write),
    .status_wdata (status_wdata),
    .status       (trace_status)
  );

  // Register master
  reg_master #(
    .XBAR_REACH (XBAR_REACH)
  ) u_reg_master (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .req_valid      (core_req_valid),
    .req_write      (core_req_write),
    .req_addr       (core_req_addr),
    .req_wdata      (core_req_wdata),
    .rsp_valid      (core_rsp_valid),
    .rsp_status     (core_rsp_status),
    .rsp_rdata      (core_rsp_rdata),
    .part_req_valid (part_req_valid),
    .part_req_write (part_req_write),
    .part_req_addr  (part_req_addr),
    .part_req_wdata (part_req_wdata),
    .part_rsp_valid (part_rsp_valid),
    .part_rsp_rdata (part_rsp_rdata),
    .sel_write      (sel_write),
    .sel_lane       (sel_lane),
    .sel_wdata      (sel_wdata),
    .sel_value      (sel_value),
    .event_req      (event_req),
    .event_write    (event_write),
    .event_index    (event_index),
    .event_wdata    (event_wdata),
    .event_done     (event_done),
    .event_rdata    (event_rdata),
    .trace_req      (trace_req),
    .trace_index    (trace_index),
    .trace_done     (trace_done),
    .trace_rdata    (trace_rdata),
    .status_write   (status_write),
    .status_wdata   (status_wdata),
    .trace_status   (trace_status)
  );

  // Configuration crossing
  cfg_bridge u_cfg_bridge (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_sync_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .answer_valid    (answer_valid),
    .answer_status   (answer_status),
    .answer_rdata    (answer_rdata),
    .core_clk        (core_clk),
    .core_rst_n      (top_rst_n),
    .core_req_valid  (core_req_valid),
    .core_req_write  (core_req_write),
    .core_req_addr   (core_req_addr),
    .core_req_wdata  (core_req_wdata),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_status (core_rsp_status),
    .core_rsp_rdata  (core_rsp_rdata)
  );

  // Configuration packets
  cfg_packet u_cfg_packet (
    .clk           (cfg_clk),
    .rst_n         (cfg_rst_sync_n),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_first  (cfg_in_first),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_first (cfg_out_first),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .answer_valid  (answer_valid),
    .answer_status (answer_status),
    .answer_rdata  (answer_rdata)
  );

  // The top's own chains (16 to 20) are stitched by the layout flow, which
  // drives these outputs.
  assign scan_out[20:16] = 5'd0;

endmodule
