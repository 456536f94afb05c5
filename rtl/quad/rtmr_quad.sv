// Quad-lane partition of the lane core, hardened once and placed four times.
// The register bus is captured at the pins, decoded to one lane and answered
// two cycles after the request. Every lane keeps its registers on core_clk
// and runs its receive and transmit halves on its own gated clock.
module rtmr_quad (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [159:0] phy_rx_data,
  input  logic [3:0]   phy_rx_valid,
  input  logic [3:0]   phy_rx_idle,
  output logic [159:0] phy_tx_data,
  output logic [3:0]   phy_tx_valid,
  input  logic [3:0]   phy_tx_ready,
  output logic [3:0]   phy_tx_idle,
  output logic [11:0]  phy_rate,
  output logic [159:0] xbar_rx_word,
  output logic [3:0]   xbar_rx_valid,
  input  logic [159:0] xbar_tx_word,
  input  logic [3:0]   xbar_tx_valid,
  output logic [63:0]  evt_pulse,
  output logic [31:0]  trn_state,
  output logic [3:0]   trn_change,
  input  logic         reg_req_valid,
  input  logic         reg_req_write,
  input  logic [7:0]   reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  output logic         reg_rsp_valid,
  output logic [31:0]  reg_rsp_rdata,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic             partition_rst_n;
  logic             request_valid;
  logic             request_write;
  logic [1:0]       request_lane;
  logic [5:0]       request_index;
  logic [31:0]      request_wdata;
  logic [3:0]       lane_access;
  logic [3:0][31:0] lane_rdata;

  // Partition reset
  // The reset is registered once more here, so that its tree of some 400
  // flops gets a whole cycle rather than what the pin budget leaves.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      partition_rst_n <= 1'b0;
    end else begin
      partition_rst_n <= 1'b1;
    end
  end

  // Register request pins
  // These few flops take the reset straight from the port, so that a request
  // in the first cycle after the reset is accepted.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_lane <= 2'd0;
      request_index <= 6'd0;
      request_wdata <= 32'd0;
    end else begin
      request_valid <= reg_req_valid;
      request_write <= reg_req_write;
      request_lane <= reg_req_addr[7:6];
      request_index <= reg_req_addr[5:0];
      request_wdata <= reg_req_wdata;
    end
  end

  // Lane decode
  assign lane_access[0] = request_valid & (request_lane == 2'd0);
  assign lane_access[1] = request_valid & (request_lane == 2'd1);
  assign lane_access[2] = request_valid & (request_lane == 2'd2);
  assign lane_access[3] = request_valid & (request_lane == 2'd3);

  // Lane 0
  rtmr_lane u_lane_0 (
    .clk           (core_clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .phy_rx_data   (phy_rx_data[39:0]),
    .phy_rx_valid  (phy_rx_valid[0]),
    .phy_rx_idle   (phy_rx_idle[0]),
    .phy_tx_data   (phy_tx_data[39:0]),
    .phy_tx_valid  (phy_tx_valid[0]),
    .phy_tx_ready  (phy_tx_ready[0]),
    .phy_tx_idle   (phy_tx_idle[0]),
    .phy_rate      (phy_rate[2:0]),
    .xbar_rx_word  (xbar_rx_word[39:0]),
    .xbar_rx_valid (xbar_rx_valid[0]),
    .xbar_tx_word  (xbar_tx_word[39:0]),
    .xbar_tx_valid (xbar_tx_valid[0]),
    .evt_pulse     (evt_pulse[15:0]),
    .trn_state     (trn_state[7:0]),
    .trn_change    (trn_change[0]),
    .reg_access    (lane_access[0]),
    .reg_write     (request_write),
    .reg_index     (request_index),
    .reg_wdata     (request_wdata),
    .reg_rdata     (lane_rdata[0])
  );

  // Lane 1
  rtmr_lane u_lane_1 (
    .clk           (core_clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .phy_rx_data   (phy_rx_data[79:40]),
    .phy_rx_valid  (phy_rx_valid[1]),
    .phy_rx_idle   (phy_rx_idle[1]),
    .phy_tx_data   (phy_tx_data[79:40]),
    .phy_tx_valid  (phy_tx_valid[1]),
    .phy_tx_ready  (phy_tx_ready[1]),
    .phy_tx_idle   (phy_tx_idle[1]),
    .phy_rate      (phy_rate[5:3]),
    .xbar_rx_word  (xbar_rx_word[79:40]),
    .xbar_rx_valid (xbar_rx_valid[1]),
    .xbar_tx_word  (xbar_tx_word[79:40]),
    .xbar_tx_valid (xbar_tx_valid[1]),
    .evt_pulse     (evt_pulse[31:16]),
    .trn_state     (trn_state[15:8]),
    .trn_change    (trn_change[1]),
    .reg_access    (lane_access[1]),
    .reg_write     (request_write),
    .reg_index     (request_index),
    .reg_wdata     (request_wdata),
    .reg_rdata     (lane_rdata[1])
  );

  // Lane 2
  rtmr_lane u_lane_2 (
    .clk           (core_clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .phy_rx_data   (phy_rx_data[119:80]),
    .phy_rx_valid  (phy_rx_valid[2]),
    .phy_rx_idle   (phy_rx_idle[2]),
    .phy_tx_data   (phy_tx_data[119:80]),
    .phy_tx_valid  (phy_tx_valid[2]),
    .phy_tx_ready  (phy_tx_ready[2]),
    .phy_tx_idle   (phy_tx_idle[2]),
    .phy_rate      (phy_rate[8:6]),
    .xbar_rx_word  (xbar_rx_word[119:80]),
    .xbar_rx_valid (xbar_rx_valid[2]),
    .xbar_tx_word  (xbar_tx_word[119:80]),
    .xbar_tx_valid (xbar_tx_valid[2]),
    .evt_pulse     (evt_pulse[47:32]),
    .trn_state     (trn_state[23:16]),
    .trn_change    (trn_change[2]),
    .reg_access    (lane_access[2]),
    .reg_write     (request_write),
    .reg_index     (request_index),
    .reg_wdata     (request_wdata),
    .reg_rdata     (lane_rdata[2])
  );

  // Lane 3
  rtmr_lane u_lane_3 (
    .clk           (core_clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .phy_rx_data   (phy_rx_data[159:120]),
    .phy_rx_valid  (phy_rx_valid[3]),
    .phy_rx_idle   (phy_rx_idle[3]),
    .phy_tx_data   (phy_tx_data[159:120]),
    .phy_tx_valid  (phy_tx_valid[3]),
    .phy_tx_ready  (phy_tx_ready[3]),
    .phy_tx_idle   (phy_tx_idle[3]),
    .phy_rate      (phy_rate[11:9]),
    .xbar_rx_word  (xbar_rx_word[159:120]),
    .xbar_rx_valid (xbar_rx_valid[3]),
    .xbar_tx_word  (xbar_tx_word[159:120]),
    .xbar_tx_valid (xbar_tx_valid[3]),
    .evt_pulse     (evt_pulse[63:48]),
    .trn_state     (trn_state[31:24]),
    .trn_change    (trn_change[3]),
    .reg_access    (lane_access[3]),
    .reg_write     (request_write),
    .reg_index     (request_index),
    .reg_wdata     (request_wdata),
    .reg_rdata     (lane_rdata[3])
  );

  // Register answer
  // A lane that is not addressed returns 0, so the answer is the OR of all four.
  always_ff @(posedge core_clk) begin
    if (!partition_rst_n) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_rdata <= 32'd0;
    end else begin
      reg_rsp_valid <= request_valid;
      reg_rsp_rdata <= lane_rdata[0] | lane_rdata[1] | lane_rdata[2] | lane_rdata[3];
    end
  end

  // Scan chains are stitched by the layout flow, which drives scan_out.
  assign scan_out = 4'd0;

endmodule
