// Unit testbench of the configuration path, from packets in to answers out
`timescale 1ps / 1ps

module cfg_path_tb #(
  parameter int REACH = 16
);

  localparam int CORE_PERIOD = 909;
  localparam int CFG_PERIOD = 4000;

  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [31:0] ID_VALUE = 32'h5254_4D52;
  localparam logic [31:0] SNW_RESET = 32'd1100;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [639:0] phy_rx_data = '0;
  logic [15:0]  phy_rx_valid = '0;
  logic [15:0]  phy_rx_idle = '1;
  logic [639:0] phy_tx_data;
  logic [15:0]  phy_tx_valid;
  logic [15:0]  phy_tx_ready = '0;
  logic [15:0]  phy_tx_idle;
  logic [47:0]  phy_rate;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_in_first = 1'b0;
  logic         cfg_in_last = 1'b0;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_first;
  logic         cfg_out_last;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1'b0;
  logic [20:0]  scan_out;

  rtmr_core #(
    .XBAR_REACH (REACH)
  ) dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .phy_rx_data   (phy_rx_data),
    .phy_rx_valid  (phy_rx_valid),
    .phy_rx_idle   (phy_rx_idle),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_valid  (phy_tx_valid),
    .phy_tx_ready  (phy_tx_ready),
    .phy_tx_idle   (phy_tx_idle),
    .phy_rate      (phy_rate),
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
    .scan_en       (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // cfg_clk runs at a phase that drifts against core_clk
  initial begin
    #1234;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // Expected answers, in order
  typedef struct {
    logic [31:0] header;
    logic        read;
    logic [1:0]  status;
    logic [31:0] data;
    logic [31:0] other_data;
    logic [31:0] mask;
    bit          reset_ok;
  } answer_t;

  answer_t     expected [$];
  int          errors = 0;
  int          answers = 0;
  int          reset_answers = 0;
  int          ready_percent = 70;
  logic [7:0]  tag = 8'd0;
  bit          want_data = 1'b0;
  answer_t     current;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s at %0t", what, $time);
  endtask

  function automatic logic [31:0] header(input logic [3:0] op, input logic [7:0] packet_tag,
                                         input logic [15:0] addr);
    return {op, 4'd0, packet_tag, addr};
  endfunction

  // Answer stream: random ready, every word checked against the expected queue
  always @(negedge cfg_clk) begin
    cfg_out_ready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge cfg_clk) begin
    if (cfg_out_valid && cfg_out_ready) begin
      if (want_data) begin
        if (cfg_out_first || !cfg_out_last) begin
          fail("read data word framing");
        end
        if (((cfg_out_data & current.mask) !== current.data) && ((cfg_out_data & current.mask) !== current.other_data)) begin
          fail($sformatf("read data %h, expected %h", cfg_out_data, current.data));
        end
        want_data <= 1'b0;
      end else if (expected.size() == 0) begin
        fail($sformatf("unexpected answer %h", cfg_out_data));
      end else begin
        current = expected.pop_front();
        answers++;
        if (!cfg_out_first) begin
          fail("answer without first");
        end
        if ({cfg_out_data[31:28], cfg_out_data[23:0]} !== {current.header[31:28], current.header[23:0]}) begin
          fail($sformatf("answer header %h to request %h", cfg_out_data, current.header));
        end
        if (current.reset_ok && (cfg_out_data[27:24] == 4'd2)) begin
          reset_answers++;
          if (!cfg_out_last) begin
            fail("status 2 answer with data");
          end
        end else if (cfg_out_data[27:24] != 4'(current.status)) begin
          fail($sformatf("status %0d to request %h, expected %0d", cfg_out_data[27:24],
                         current.header, current.status));
        end else if (current.read && (current.status == 2'd0)) begin
          if (cfg_out_last) begin
            fail("read answer without data");
          end
          want_data <= 1'b1;
        end else if (!cfg_out_last) begin
          fail("header-only answer without last");
        end
      end
    end
  end

  // Port rules around a cfg_clk reset
  logic cfg_rst_seen = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_rst_seen <= !cfg_rst_n;
    if ((!cfg_rst_n || cfg_rst_seen) && (cfg_in_ready || cfg_out_valid)) begin
      fail("ready or valid during cfg reset or in the cycle after");
    end
  end

  // Crossing paths taken
  int abandoned_done = 0;
  int gave_up = 0;
  int cut_off = 0;

  always @(posedge core_clk) begin
    if (dut.u_cfg_bridge.core_state == dut.u_cfg_bridge.CORE_BUSY && dut.u_cfg_bridge.core_rsp_valid
        && !dut.u_cfg_bridge.req_sync) begin
      abandoned_done++;
    end
  end

  always @(posedge cfg_clk) begin
    if (dut.u_cfg_bridge.give_up) begin
      gave_up++;
    end
    if (dut.u_cfg_bridge.cfg_state == dut.u_cfg_bridge.CFG_WAIT && dut.u_cfg_bridge.core_reset_notice
        && !dut.u_cfg_bridge.ack_sync) begin
      cut_off++;
    end
  end

  // Request stream
  task automatic send_word(input logic [31:0] data, input bit first, input bit last);
    @(negedge cfg_clk);
    cfg_in_data = data;
    cfg_in_first = first;
    cfg_in_last = last;
    cfg_in_valid = 1'b1;
    while (!cfg_in_ready) begin
      @(negedge cfg_clk);
    end
    @(posedge cfg_clk);
    #1;
    cfg_in_valid = 1'b0;
  endtask

  task automatic expect_answer(input logic [31:0] request, input logic [1:0] status,
                               input logic [31:0] data, input logic [31:0] other_data, input bit reset_ok);
    answer_t item;
    item.header = request;
    item.read = (request[31:28] == OP_READ);
    item.status = status;
    item.data = data;
    item.other_data = other_data;
    item.mask = '1;
    item.reset_ok = reset_ok;
    expected.push_back(item);
  endtask

  task automatic reg_read(input logic [15:0] addr, input logic [1:0] status, input logic [31:0] data);
    tag++;
    expect_answer(header(OP_READ, tag, addr), status, data, data, 1'b0);
    send_word(header(OP_READ, tag, addr), 1'b1, 1'b1);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] status);
    tag++;
    expect_answer(header(OP_WRITE, tag, addr), status, 32'd0, 32'd0, 1'b0);
    send_word(header(OP_WRITE, tag, addr), 1'b1, 1'b0);
    send_word(data, 1'b0, 1'b1);
  endtask

  task automatic drain();
    while (expected.size() != 0 || want_data) begin
      @(negedge cfg_clk);
    end
    repeat (4) @(negedge cfg_clk);
  endtask

  task automatic pulse_cfg_reset(input int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    expected.delete();
    want_data = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // Reads of registers whose value is known, with a core reset somewhere in
  // the stream: each answer is correct or has status 2
  task automatic reads_across_core_reset(input int reset_cycles);
    logic [31:0] scratch_value;
    scratch_value = $urandom;
    reg_write(16'h0001, scratch_value, 2'd0);
    drain();
    fork
      begin
        for (int i = 0; i < 24; i++) begin
          tag++;
          case (i % 4)
            0: begin
              expect_answer(header(OP_READ, tag, 16'h0000), 2'd0, ID_VALUE, ID_VALUE, 1'b1);
              send_word(header(OP_READ, tag, 16'h0000), 1'b1, 1'b1);
            end
            1: begin
              expect_answer(header(OP_READ, tag, 16'h0001), 2'd0, scratch_value, 32'd0, 1'b1);
              send_word(header(OP_READ, tag, 16'h0001), 1'b1, 1'b1);
            end
            2: begin
              expect_answer(header(OP_READ, tag, 16'h1A02), 2'd0, 32'h0000_6B6B, SNW_RESET, 1'b1);
              send_word(header(OP_READ, tag, 16'h1A02), 1'b1, 1'b1);
            end
            default: begin
              expect_answer(header(OP_READ, tag, 16'h0003), 2'd0, 32'(REACH), 32'(REACH), 1'b1);
              send_word(header(OP_READ, tag, 16'h0003), 1'b1, 1'b1);
            end
          endcase
        end
      end
      begin
        #($urandom_range(20 * CFG_PERIOD, 60 * CFG_PERIOD));
        core_rst_n = 1'b0;
        #(reset_cycles * CORE_PERIOD + $urandom_range(CORE_PERIOD));
        core_rst_n = 1'b1;
      end
    join
    drain();
  endtask

  int reset_answers_before;
  logic [639:0] broadcast;

  initial begin
    #(10 * CFG_PERIOD);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Top registers
    reg_read(16'h0000, 2'd0, ID_VALUE);
    reg_read(16'h0003, 2'd0, 32'(REACH));
    reg_write(16'h0001, 32'hCAFE_F00D, 2'd0);
    reg_read(16'h0001, 2'd0, 32'hCAFE_F00D);
    reg_write(16'h0000, 32'h1234_5678, 2'd0);
    reg_read(16'h0000, 2'd0, ID_VALUE);
    reg_read(16'h0004, 2'd0, 32'd0);

    // Lane registers reach partition l / 4 as {l % 4, r}: SNW_WINDOW of
    // three lanes, then every lane's copy
    reg_write(16'h1602, 32'h0000_0A02, 2'd0);
    reg_write(16'h1A02, 32'h0000_5A5A, 2'd0);
    reg_write(16'h1C02, 32'h0000_0123, 2'd0);
    reg_write(16'h1304, 32'h0000_0035, 2'd0);
    for (int lane = 0; lane < 16; lane++) begin
      case (lane)
        6: reg_read(16'h1002 + 16'(lane << 8), 2'd0, 32'h0000_0A02);
        10: reg_read(16'h1002 + 16'(lane << 8), 2'd0, 32'h0000_5A5A);
        12: reg_read(16'h1002 + 16'(lane << 8), 2'd0, 32'h0000_0123);
        default: reg_read(16'h1002 + 16'(lane << 8), 2'd0, SNW_RESET);
      endcase
    end
    reg_read(16'h1304, 2'd0, 32'h0000_0035);
    reg_read(16'h1C04, 2'd0, 32'hFFFF_FFFF);

    // Addresses without a register
    reg_read(16'h1306, 2'd3, 32'd0);
    reg_write(16'h1306, 32'h1, 2'd3);
    reg_read(16'h0002, 2'd3, 32'd0);
    reg_read(16'h0020, 2'd3, 32'd0);
    reg_read(16'h2100, 2'd3, 32'd0);
    reg_read(16'h3100, 2'd3, 32'd0);
    reg_write(16'h4000, 32'h1, 2'd3);

    // Crossbar select: transmit lane 5 takes receive lane (4 + 3) mod 16,
    // lane 2 is disabled and lane 9 names offset 15, beyond a reach of 8.
    // The broadcast is forced, so that any partition will do.
    reg_write(16'h0015, 32'h0000_0013, 2'd0);
    reg_read(16'h0015, 2'd0, 32'h0000_0013);
    reg_write(16'h0012, 32'h0000_0007, 2'd0);
    reg_write(16'h0019, 32'h0000_001F, 2'd0);
    drain();
    @(negedge core_clk);
    for (int lane = 0; lane < 16; lane++) begin
      broadcast[40 * lane +: 40] = (lane == 7) ? 40'h80_1234_5678 : 40'h00_0000_0001;
    end
    force dut.rx_word = broadcast;
    force dut.rx_valid = 16'h0080;
    repeat (2) @(negedge core_clk);
    if (dut.tx_word[40 * 5 +: 40] !== 40'h80_1234_5678 || !dut.tx_valid[5]) begin
      fail($sformatf("crossbar lane 5 word %h", dut.tx_word[40 * 5 +: 40]));
    end
    if (dut.tx_word[40 * 2 +: 40] !== 40'h40_0000_0000 || dut.tx_valid[2]) begin
      fail($sformatf("crossbar lane 2 without source sends %h", dut.tx_word[40 * 2 +: 40]));
    end
    if (REACH == 16 && (dut.tx_word[40 * 9 +: 40] !== 40'h80_1234_5678 || !dut.tx_valid[9])) begin
      fail($sformatf("crossbar lane 9 word %h", dut.tx_word[40 * 9 +: 40]));
    end
    if (REACH < 16 && (dut.tx_word[40 * 9 +: 40] !== 40'h40_0000_0000 || dut.tx_valid[9])) begin
      fail($sformatf("crossbar lane 9 beyond the reach sends %h", dut.tx_word[40 * 9 +: 40]));
    end
    release dut.rx_word;
    release dut.rx_valid;

    // Events and trace through the top: 50 dwords on lane 2, then one state
    // change on lane 3, both forced at the partition outputs
    reg_write(16'h2020, 32'd100, 2'd0);
    drain();
    @(negedge core_clk);
    force dut.evt_pulse = 256'd1 << 32;
    repeat (50) @(negedge core_clk);
    force dut.evt_pulse = '0;
    force dut.trn_state = 128'h45 << 24;
    force dut.trn_change = 16'h0008;
    @(negedge core_clk);
    force dut.trn_change = 16'h0000;
    repeat (1000) @(negedge core_clk);
    release dut.evt_pulse;
    release dut.trn_state;
    release dut.trn_change;
    reg_read(16'h2020, 2'd0, 32'd150);
    reg_read(16'h0004, 2'd0, 32'd1);
    tag++;
    expect_answer(header(OP_READ, tag, 16'h3000), 2'd0, 32'h0000_0345, 32'h0000_0345, 1'b0);
    expected[$].mask = 32'h0000_0FFF;
    send_word(header(OP_READ, tag, 16'h3000), 1'b1, 1'b1);
    drain();

    // Malformed packets: bad op, reserved bits, extra or missing words
    tag++;
    expect_answer({4'h3, 4'd0, tag, 16'h0000}, 2'd1, 32'd0, 32'd0, 1'b0);
    send_word({4'h3, 4'd0, tag, 16'h0000}, 1'b1, 1'b1);
    tag++;
    expect_answer({OP_READ, 4'd0, tag, 16'h0000}, 2'd1, 32'd0, 32'd0, 1'b0);
    send_word({OP_READ, 4'h4, tag, 16'h0000}, 1'b1, 1'b1);
    tag++;
    expect_answer(header(OP_READ, tag, 16'h0001), 2'd1, 32'd0, 32'd0, 1'b0);
    send_word(header(OP_READ, tag, 16'h0001), 1'b1, 1'b0);
    send_word(32'h1, 1'b0, 1'b1);
    tag++;
    expect_answer(header(OP_WRITE, tag, 16'h0001), 2'd1, 32'd0, 32'd0, 1'b0);
    send_word(header(OP_WRITE, tag, 16'h0001), 1'b1, 1'b1);
    tag++;
    expect_answer(header(OP_WRITE, tag, 16'h0001), 2'd1, 32'd0, 32'd0, 1'b0);
    send_word(header(OP_WRITE, tag, 16'h0001), 1'b1, 1'b0);
    send_word(32'h5, 1'b0, 1'b0);
    send_word(32'h6, 1'b0, 1'b1);
    reg_read(16'h0001, 2'd0, 32'hCAFE_F00D);

    // A cut packet is answered with status 1 and the cutting word starts the next
    tag++;
    expect_answer(header(OP_WRITE, tag, 16'h0001), 2'd1, 32'd0, 32'd0, 1'b0);
    send_word(header(OP_WRITE, tag, 16'h0001), 1'b1, 1'b0);
    reg_read(16'h0001, 2'd0, 32'hCAFE_F00D);
    tag++;
    expect_answer(header(OP_READ, tag, 16'h0001), 2'd1, 32'd0, 32'd0, 1'b0);
    send_word(header(OP_READ, tag, 16'h0001), 1'b1, 1'b0);
    reg_write(16'h0001, 32'h600D_0001, 2'd0);
    reg_read(16'h0001, 2'd0, 32'h600D_0001);

    // Words with first = 0 outside a packet are dropped without an answer
    send_word(header(OP_READ, 8'hEE, 16'h0000), 1'b0, 1'b1);
    send_word(32'h0, 1'b0, 1'b0);
    reg_read(16'h0000, 2'd0, ID_VALUE);
    drain();

    // cfg reset in mid-packet, then a good access in the first ready cycle
    send_word(header(OP_WRITE, 8'hAA, 16'h0001), 1'b1, 1'b0);
    pulse_cfg_reset(3);
    reg_read(16'h0001, 2'd0, 32'h600D_0001);
    drain();

    // cfg reset with an answer waiting, then a body word before any header
    ready_percent = 0;
    tag++;
    send_word(header(OP_READ, tag, 16'h0000), 1'b1, 1'b1);
    repeat (30) @(negedge cfg_clk);
    pulse_cfg_reset(1);
    ready_percent = 70;
    send_word(32'h0, 1'b0, 1'b1);
    reg_read(16'h0000, 2'd0, ID_VALUE);
    drain();

    // cfg reset while an access is in the core domain: done, not answered
    tag++;
    send_word(header(OP_WRITE, tag, 16'h1A02), 1'b1, 1'b0);
    send_word(32'h0000_6B6B, 1'b0, 1'b1);
    @(posedge dut.u_cfg_bridge.req);
    #(CORE_PERIOD);
    cfg_rst_n = 1'b0;
    #(2 * CFG_PERIOD);
    cfg_rst_n = 1'b1;
    reg_read(16'h1A02, 2'd0, 32'h0000_6B6B);
    drain();

    // Core resets of different lengths in a stream of reads
    reset_answers_before = reset_answers;
    reads_across_core_reset(1);
    reads_across_core_reset(4);
    reads_across_core_reset(30);
    reads_across_core_reset(300);
    for (int i = 0; i < 8; i++) begin
      reads_across_core_reset($urandom_range(1, 40));
    end
    $display("answers with status 2 across core resets: %0d", reset_answers - reset_answers_before);

    // Accesses while the core stays in reset are answered with status 2 and
    // not done, and an access right after the reset ends is done
    reg_write(16'h0001, 32'h1111_2222, 2'd0);
    drain();
    core_rst_n = 1'b0;
    reg_write(16'h0001, 32'h3333_4444, 2'd2);
    reg_read(16'h0000, 2'd2, 32'd0);
    drain();
    core_rst_n = 1'b1;
    reg_read(16'h0001, 2'd0, 32'd0);
    reg_read(16'h1A02, 2'd0, SNW_RESET);
    drain();

    // Both resets together, then an access at once
    core_rst_n = 1'b0;
    pulse_cfg_reset(5);
    core_rst_n = 1'b1;
    reg_read(16'h0000, 2'd0, ID_VALUE);
    drain();

    $display("answers checked: %0d", answers);
    $display("accesses completed after a cfg reset: %0d, given up in a core reset: %0d, cut off by a core reset: %0d",
             abandoned_done, gave_up, cut_off);
    if (errors == 0) begin
      $display("PASS cfg_path_tb");
    end else begin
      $display("FAIL cfg_path_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL cfg_path_tb: timeout");
    $finish;
  end

endmodule
