// One lane of the partition. The lane registers run on the free clock, while
// the receive and transmit halves run on a gated clock and are reset whenever
// the partition is in reset or ENABLE is 0. The data path reset is registered,
// so a lane's outputs take their disabled values two cycles after ENABLE
// falls, and the gate then closes until the lane is enabled again.
module rtmr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PHY
  input  logic [39:0] phy_rx_data,
  input  logic        phy_rx_valid,
  input  logic        phy_rx_idle,
  output logic [39:0] phy_tx_data,
  output logic        phy_tx_valid,
  input  logic        phy_tx_ready,
  output logic        phy_tx_idle,
  output logic [2:0]  phy_rate,

  // Crossbar
  output logic [39:0] xbar_rx_word,
  output logic        xbar_rx_valid,
  input  logic [39:0] xbar_tx_word,
  input  logic        xbar_tx_valid,

  // Events and trace
  output logic [15:0] evt_pulse,
  output logic [7:0]  trn_state,
  output logic        trn_change,

  // Register access
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [5:0]  reg_index,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata
);

  logic        sata;
  logic        force_rate;
  logic [2:0]  force_rate_value;
  logic [2:0]  max_rate;
  logic        enable;
  logic [19:0] snw_window;
  logic [31:0] triple_value;
  logic [31:0] triple_mask;
  logic        max_fill_clear;
  logic [6:0]  fill;
  logic [6:0]  max_fill;

  logic        datapath_rst_n;
  logic        gate_open;
  logic        datapath_clk;

  logic [2:0]  rate;
  logic [15:0] rx_events;
  logic [15:0] tx_events;

  // Lane registers
  lane_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .access           (reg_access),
    .write            (reg_write),
    .index            (reg_index),
    .wdata            (reg_wdata),
    .rdata            (reg_rdata),
    .sata             (sata),
    .force_rate       (force_rate),
    .force_rate_value (force_rate_value),
    .max_rate         (max_rate),
    .enable           (enable),
    .snw_window       (snw_window),
    .triple_value     (triple_value),
    .triple_mask      (triple_mask),
    .max_fill_clear   (max_fill_clear),
    .trn_state        (trn_state),
    .rx_idle          (xbar_rx_word[rtmr_pkg::W_IDLE]),
    .fill             (fill),
    .max_fill         (max_fill)
  );

  // Data path reset and clock gate
  // The gate stays open for one cycle after the data path reset is asserted,
  // so that every data path flop sees the reset before its clock stops. It
  // is also open all through the partition reset, because a lane left gated
  // at power-up would never be reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      datapath_rst_n <= 1'b0;
      gate_open <= 1'b1;
    end else begin
      datapath_rst_n <= enable;
      gate_open <= enable | datapath_rst_n;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_open),
    .test_en (scan_en),
    .gclk    (datapath_clk)
  );

  // Receive
  rx_lane u_rx (
    .clk                  (datapath_clk),
    .rst_n                (datapath_rst_n),
    .phy_rx_data          (phy_rx_data),
    .phy_rx_valid         (phy_rx_valid),
    .phy_rx_idle          (phy_rx_idle),
    .cfg_sata             (sata),
    .cfg_force_rate       (force_rate),
    .cfg_force_rate_value (force_rate_value),
    .cfg_max_rate         (max_rate),
    .cfg_snw_window       (snw_window),
    .xbar_word            (xbar_rx_word),
    .xbar_valid           (xbar_rx_valid),
    .rate                 (rate),
    .trn_state            (trn_state),
    .trn_change           (trn_change),
    .events               (rx_events)
  );

  assign phy_rate = rate;

  // Transmit
  tx_lane u_tx (
    .clk              (datapath_clk),
    .rst_n            (datapath_rst_n),
    .rate             (rate),
    .cfg_sata         (sata),
    .cfg_triple_value (triple_value),
    .cfg_triple_mask  (triple_mask),
    .xbar_word        (xbar_tx_word),
    .xbar_valid       (xbar_tx_valid),
    .phy_tx_ready     (phy_tx_ready),
    .phy_tx_data      (phy_tx_data),
    .phy_tx_valid     (phy_tx_valid),
    .phy_tx_idle      (phy_tx_idle),
    .events           (tx_events),
    .fill             (fill),
    .max_fill         (max_fill),
    .max_fill_clear   (max_fill_clear)
  );

  // Events
  // The two halves own disjoint strobes, so the bits are selected rather
  // than ORed, which keeps gates off the path to the pins.
  assign evt_pulse = {rx_events[15:14], tx_events[13:9], rx_events[8:0]};

endmodule
