// Crossing of one register access from cfg_clk to core_clk and of its answer
// back. The request is a four-phase handshake (req up, ack up, req down, ack
// down) through sync_2ff in each direction. Request and answer data sit in
// registers that change only while the other side ignores them, and the
// answer registers have no reset, so a core reset never changes them while
// the cfg side samples them. A core reset also raises a notice that stays up
// until the cfg side has seen it with req low, which tells the cfg side to
// answer the access in flight with status 2 and never to replay it.
module cfg_bridge (
  // cfg_clk side
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        answer_valid,
  output logic [1:0]  answer_status,
  output logic [31:0] answer_rdata,

  // core_clk side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [15:0] core_req_addr,
  output logic [31:0] core_req_wdata,
  input  logic        core_rsp_valid,
  input  logic [1:0]  core_rsp_status,
  input  logic [31:0] core_rsp_rdata
);

  localparam logic [1:0] STATUS_CORE_RESET = 2'd2;

  // A request waits this many cfg_clk cycles for a core reset to end before
  // it is answered with status 2. The notice handshake after a reset takes
  // about 6 cycles, so an access that comes just after the reset still runs.
  localparam logic [3:0] RESET_WAIT_LIMIT = 4'd15;

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_HOLD,
    CFG_WAIT
  } cfg_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  cfg_state_t  cfg_state;
  logic        req;
  logic        reset_seen;
  logic [3:0]  reset_wait;
  logic        ack_sync;
  logic        core_reset_notice;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        raise;
  logic        give_up;

  core_state_t core_state;
  logic        req_sync;
  logic        seen_sync;
  logic        reset_notice;
  logic        ack;
  logic [1:0]  held_status;
  logic [31:0] held_rdata;

  // Synchronizers into cfg_clk
  sync_2ff u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_2ff u_notice_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (reset_notice),
    .q     (core_reset_notice)
  );

  // Held request
  // No reset, so a cfg reset cannot change an access that the core side is
  // still capturing.
  always_ff @(posedge cfg_clk) begin
    if ((cfg_state == CFG_IDLE) & access_valid) begin
      held_write <= access_write;
      held_addr <= access_addr;
      held_wdata <= access_wdata;
    end
  end

  // Request handshake, cfg side
  assign raise = (cfg_state == CFG_HOLD) & ~core_reset_notice & ~reset_seen & ~ack_sync;
  assign give_up = (cfg_state == CFG_HOLD) & core_reset_notice & (reset_wait == RESET_WAIT_LIMIT);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_state <= CFG_IDLE;
      req <= 1'b0;
      reset_seen <= 1'b0;
      reset_wait <= 4'd0;
    end else begin
      reset_seen <= core_reset_notice & ~req;
      case (cfg_state)
        CFG_IDLE: begin
          reset_wait <= 4'd0;
          if (access_valid) begin
            cfg_state <= CFG_HOLD;
          end
        end
        CFG_HOLD: begin
          if (raise) begin
            req <= 1'b1;
            cfg_state <= CFG_WAIT;
          end else if (give_up) begin
            cfg_state <= CFG_IDLE;
          end else if (core_reset_notice) begin
            reset_wait <= reset_wait + 4'd1;
          end
        end
        CFG_WAIT: begin
          if (ack_sync | core_reset_notice) begin
            req <= 1'b0;
            cfg_state <= CFG_IDLE;
          end
        end
        default: cfg_state <= CFG_IDLE;
      endcase
    end
  end

  // Answer to the packet handler
  // The held answer is read only with ack seen high, and the core side
  // leaves it alone until req has fallen.
  assign answer_valid = ((cfg_state == CFG_WAIT) & (ack_sync | core_reset_notice)) | give_up;
  assign answer_status = ((cfg_state == CFG_WAIT) & ack_sync) ? held_status : STATUS_CORE_RESET;
  assign answer_rdata = held_rdata;

  // Synchronizers into core_clk
  sync_2ff u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  sync_2ff u_seen_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (reset_seen),
    .q     (seen_sync)
  );

  // Request handshake, core side
  // A cfg reset drops req while an access runs. The access then completes
  // but is not acknowledged. The cfg side, back from reset, holds req low for
  // at least four cfg_clk cycles (16 ns), and every access here ends within
  // about ten core_clk cycles, so no request ever takes an older answer.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      reset_notice <= 1'b1;
      ack <= 1'b0;
      core_req_valid <= 1'b0;
      core_req_write <= 1'b0;
      core_req_addr <= 16'd0;
      core_req_wdata <= 32'd0;
    end else begin
      core_req_valid <= 1'b0;
      if (seen_sync & ~req_sync) begin
        reset_notice <= 1'b0;
      end
      case (core_state)
        CORE_IDLE: begin
          if (req_sync & ~reset_notice) begin
            core_req_valid <= 1'b1;
            core_req_write <= held_write;
            core_req_addr <= held_addr;
            core_req_wdata <= held_wdata;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (core_rsp_valid) begin
            if (req_sync) begin
              ack <= 1'b1;
              core_state <= CORE_ACK;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end
        CORE_ACK: begin
          if (!req_sync) begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: core_state <= CORE_IDLE;
      endcase
    end
  end

  // Held answer, no reset
  always_ff @(posedge core_clk) begin
    if ((core_state == CORE_BUSY) & core_rsp_valid & req_sync) begin
      held_status <= core_rsp_status;
      held_rdata <= core_rsp_rdata;
    end
  end

endmodule
