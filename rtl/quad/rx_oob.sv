// OOB detection and speed negotiation tracking of one receive lane.
// Gaps between bursts of phy_rx_idle are timed and classed, and four gaps of
// one class in a row detect COMINIT, COMWAKE or COMSAS three cycles after the
// fifth burst starts on the pins. The training state machine follows those
// signals and the receiver's lock, and it owns the lane's rate.
module rx_oob (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_idle,
  input  logic        lock_next,
  input  logic        cfg_force_rate,
  input  logic [2:0]  cfg_force_rate_value,
  input  logic [2:0]  cfg_max_rate,
  input  logic [19:0] cfg_snw_window,
  output logic [2:0]  rate,
  output logic        restart,
  output logic [7:0]  trn_state,
  output logic        trn_change,
  output logic [2:0]  oob_events
);

  import rtmr_pkg::*;

  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_WAKE = 2'd1;
  localparam logic [1:0] CLASS_INIT = 2'd2;
  localparam logic [1:0] CLASS_SAS = 2'd3;

  // Burst and gap timing
  logic [10:0] gap_length;
  logic [7:0]  burst_length;
  logic        burst_seen;
  logic        gap_end;
  logic        long_burst;
  logic [1:0]  gap_class;

  // burst_length counts the earlier cycles of a burst, so 192 marks the
  // 193rd cycle.
  assign gap_end = !rx_idle && burst_seen && (gap_length != 11'd0);
  assign long_burst = !rx_idle && (burst_length >= 8'd192);

  always_comb begin
    if (gap_length >= 11'd39 && gap_length <= 11'd192) begin
      gap_class = CLASS_WAKE;
    end else if (gap_length >= 11'd193 && gap_length <= 11'd577) begin
      gap_class = CLASS_INIT;
    end else if (gap_length >= 11'd578 && gap_length <= 11'd1732) begin
      gap_class = CLASS_SAS;
    end else begin
      gap_class = CLASS_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_length <= '0;
      burst_length <= '0;
      burst_seen <= 1'b0;
    end else begin
      if (rx_idle) begin
        if (gap_length != 11'h7ff) begin
          gap_length <= gap_length + 11'd1;
        end
        burst_length <= '0;
      end else begin
        gap_length <= '0;
        if (burst_length != 8'hff) begin
          burst_length <= burst_length + 8'd1;
        end
        burst_seen <= 1'b1;
      end
    end
  end

  // Sequence count
  logic [1:0] sequence_class;
  logic [1:0] sequence_count;
  logic [2:0] detect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_class <= CLASS_NONE;
      sequence_count <= '0;
      detect <= '0;
    end else begin
      detect <= '0;
      if (long_burst) begin
        sequence_count <= '0;
      end else if (gap_end) begin
        if (gap_class == CLASS_NONE) begin
          sequence_count <= '0;
        end else if (gap_class == sequence_class && sequence_count != 2'd0) begin
          if (sequence_count == 2'd3) begin
            sequence_count <= '0;
            detect[gap_class - 2'd1] <= 1'b1;
          end else begin
            sequence_count <= sequence_count + 2'd1;
          end
        end else begin
          sequence_class <= gap_class;
          sequence_count <= 2'd1;
        end
      end
    end
  end

  logic detect_wake;
  logic detect_init;
  logic detect_sas;

  assign detect_wake = detect[CLASS_WAKE - 2'd1];
  assign detect_init = detect[CLASS_INIT - 2'd1];
  assign detect_sas = detect[CLASS_SAS - 2'd1];

  // Rate limits
  // Codes 5 to 7 are reserved, so larger register values are taken as 4.
  logic [2:0] max_rate;
  logic [2:0] sata_rate;
  logic [2:0] forced_rate;

  assign max_rate = (cfg_max_rate > RATE_22G5) ? RATE_22G5 : cfg_max_rate;
  assign sata_rate = (max_rate > RATE_6G) ? RATE_6G : max_rate;
  assign forced_rate = (cfg_force_rate_value > RATE_22G5) ? RATE_22G5 : cfg_force_rate_value;

  // Training state machine
  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [2:0]  rate_next;
  logic        lock;
  logic [19:0] window_left;
  logic        window_last;

  assign window_last = window_left[19:1] == 19'd0;

  // Decrement in two halves, the high half borrowing when the low half is
  // 0, so that no borrow runs through all 20 bits.
  logic [19:0] window_count_down;

  assign window_count_down[9:0] = window_left[9:0] - 10'd1;
  assign window_count_down[19:10] = window_left[19:10] - {9'd0, window_left[9:0] == 10'd0};

  always_comb begin
    state_next = state;
    rate_next = rate;
    if (cfg_force_rate) begin
      rate_next = forced_rate;
      state_next = lock_next ? TRN_LINKED : TRN_NEGOTIATE;
    end else if (detect_init) begin
      state_next = TRN_COMINIT;
    end else begin
      case (state)
        TRN_WAIT_OOB: begin
          state_next = TRN_WAIT_OOB;
        end
        TRN_COMINIT: begin
          if (detect_sas) begin
            state_next = TRN_COMSAS;
          end else if (detect_wake) begin
            state_next = TRN_COMWAKE;
          end
        end
        TRN_COMSAS: begin
          state_next = TRN_NEGOTIATE;
          rate_next = max_rate;
        end
        TRN_COMWAKE: begin
          state_next = TRN_NEGOTIATE;
          rate_next = sata_rate;
        end
        TRN_NEGOTIATE: begin
          if (lock_next) begin
            state_next = TRN_LINKED;
          end else if (window_last) begin
            if (rate == RATE_1G5) begin
              state_next = TRN_WAIT_OOB;
            end else begin
              rate_next = rate - 3'd1;
            end
          end
        end
        TRN_LINKED: begin
          if (!lock_next) begin
            state_next = TRN_WAIT_OOB;
          end
        end
        default: begin
          state_next = TRN_WAIT_OOB;
        end
      endcase
    end
  end

  // The window length is sampled when a window starts, and a value of 0
  // gives a window of one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TRN_WAIT_OOB;
      rate <= RATE_1G5;
      lock <= 1'b0;
      window_left <= '0;
      restart <= 1'b0;
      trn_change <= 1'b0;
      oob_events <= '0;
    end else begin
      state <= state_next;
      rate <= rate_next;
      lock <= lock_next;
      if (state == TRN_NEGOTIATE && !window_last && !cfg_force_rate) begin
        window_left <= window_count_down;
      end else begin
        window_left <= cfg_snw_window;
      end
      restart <= rate_next != rate;
      trn_change <= {rate_next, lock_next, state_next} != {rate, lock, state};
      oob_events <= {detect_sas, detect_wake, detect_init};
    end
  end

  assign trn_state = {rate, lock, state};

endmodule
