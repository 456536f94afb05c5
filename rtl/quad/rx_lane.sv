// Receive half of one lane: pin registers, alignment, decode and training.
// A rate change clears the data path like a reset in the first cycle of the
// new rate, so no dword of the old rate is sent after it and the lock search
// starts with the word that arrives in that cycle.
module rx_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] phy_rx_data,
  input  logic        phy_rx_valid,
  input  logic        phy_rx_idle,
  input  logic        cfg_sata,
  input  logic        cfg_force_rate,
  input  logic [2:0]  cfg_force_rate_value,
  input  logic [2:0]  cfg_max_rate,
  input  logic [19:0] cfg_snw_window,
  output logic [39:0] xbar_word,
  output logic        xbar_valid,
  output logic [2:0]  rate,
  output logic [7:0]  trn_state,
  output logic        trn_change,
  output logic [15:0] events
);

  import rtmr_pkg::*;

  // Pin registers
  // The PHY budget leaves a third of a cycle here, so the synchronous reset
  // is the only gate in front of them.
  logic [39:0] rx_data;
  logic        rx_valid;
  logic        rx_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_data <= '0;
      rx_valid <= 1'b0;
      rx_idle <= 1'b1;
    end else begin
      rx_data <= phy_rx_data;
      rx_valid <= phy_rx_valid;
      rx_idle <= phy_rx_idle;
    end
  end

  // Idle delay, matched to the 8b/10b data path
  logic [1:0] idle_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_delay <= 2'b11;
    end else begin
      idle_delay <= {idle_delay[0], rx_idle};
    end
  end

  // Training
  logic       restart;
  logic       lock_next;
  logic [2:0] oob_events;

  rx_oob u_oob (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rx_idle              (rx_idle),
    .lock_next            (lock_next),
    .cfg_force_rate       (cfg_force_rate),
    .cfg_force_rate_value (cfg_force_rate_value),
    .cfg_max_rate         (cfg_max_rate),
    .cfg_snw_window       (cfg_snw_window),
    .rate                 (rate),
    .restart              (restart),
    .trn_state            (trn_state),
    .trn_change           (trn_change),
    .oob_events           (oob_events)
  );

  // Alignment
  logic        packet_mode;
  logic        lock_lost;
  logic [39:0] dword_bits;
  logic        dword_valid;
  logic        dword_first;
  logic        unpacked_valid_first;
  logic        unpacked_valid_second;
  logic        unpacked_start;
  logic        unpacked_control;
  logic        unpacked_error;
  logic        unpacked_final_first;
  logic        unpacked_final_second;
  logic [31:0] unpacked_second;

  assign packet_mode = rate == RATE_22G5;

  rx_align u_align (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .restart               (restart),
    .packet_mode           (packet_mode),
    .rx_data               (rx_data),
    .rx_valid              (rx_valid),
    .lock_lost             (lock_lost),
    .dword_bits            (dword_bits),
    .dword_valid           (dword_valid),
    .dword_first           (dword_first),
    .unpacked_valid_first  (unpacked_valid_first),
    .unpacked_valid_second (unpacked_valid_second),
    .unpacked_start        (unpacked_start),
    .unpacked_control      (unpacked_control),
    .unpacked_error        (unpacked_error),
    .unpacked_final_first  (unpacked_final_first),
    .unpacked_final_second (unpacked_final_second),
    .unpacked_second       (unpacked_second)
  );

  // Decode and output register
  logic [5:0] dword_events;
  logic       header_error_event;

  rx_decode u_decode (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .restart               (restart),
    .dword_bits            (dword_bits),
    .dword_valid           (dword_valid),
    .dword_first           (dword_first),
    .unpacked_valid_first  (unpacked_valid_first),
    .unpacked_valid_second (unpacked_valid_second),
    .unpacked_start        (unpacked_start),
    .unpacked_control      (unpacked_control),
    .unpacked_error        (unpacked_error),
    .unpacked_final_first  (unpacked_final_first),
    .unpacked_final_second (unpacked_final_second),
    .unpacked_second       (unpacked_second),
    .idle                  (idle_delay[1]),
    .xbar_word             (xbar_word),
    .xbar_valid            (xbar_valid),
    .lock_lost             (lock_lost),
    .lock_next             (lock_next),
    .dword_events          (dword_events),
    .header_error_event    (header_error_event)
  );

  // Events
  // The receive half drives events 0 to 8, 14 and 15, and the transmit half
  // owns the others. cfg_sata is left unused because SATA mode changes
  // nothing on receive.
  assign events = {trn_change, header_error_event, 5'b00000, oob_events, dword_events};

endmodule
