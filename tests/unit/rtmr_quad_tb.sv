// Smoke bench of the quad-lane partition: register bus, lane enable and reset
`timescale 1ns / 1ps

module rtmr_quad_tb;

  // ALIGN(0) as 8b/10b code groups, character 0 in the low bits. It starts
  // and ends at negative disparity, so the same word can repeat.
  localparam logic [39:0] ALIGN0_CODED = {10'h0E4, 10'h2AA, 10'h2AA, 10'h17C};
  localparam logic [39:0] IDLE_WORD = 40'h40_0000_0000;

  // LANE_CTRL values: MAX_RATE 4, and for RUN and STOP FORCE_RATE at rate 3,
  // for RUN_RATE0 at rate 0
  localparam logic [31:0] CTRL_RESET = 32'h0000_0080;
  localparam logic [31:0] CTRL_RUN = 32'h0000_018E;
  localparam logic [31:0] CTRL_STOP = 32'h0000_008E;
  localparam logic [31:0] CTRL_RUN_RATE0 = 32'h0000_0182;

  localparam int FOREVER = 32'h7FFF_FFFF;

  real period_ns = 0.909;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [159:0] phy_rx_data = '0;
  logic [3:0]   phy_rx_valid = '0;
  logic [3:0]   phy_rx_idle = '1;
  logic [159:0] phy_tx_data;
  logic [3:0]   phy_tx_valid;
  logic [3:0]   phy_tx_ready = '0;
  logic [3:0]   phy_tx_idle;
  logic [11:0]  phy_rate;
  logic [159:0] xbar_rx_word;
  logic [3:0]   xbar_rx_valid;
  logic [159:0] xbar_tx_word = '0;
  logic [3:0]   xbar_tx_valid = '0;
  logic [63:0]  evt_pulse;
  logic [31:0]  trn_state;
  logic [3:0]   trn_change;
  logic         reg_req_valid = 1'b0;
  logic         reg_req_write = 1'b0;
  logic [7:0]   reg_req_addr = '0;
  logic [31:0]  reg_req_wdata = '0;
  logic         reg_rsp_valid;
  logic [31:0]  reg_rsp_rdata;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  rtmr_quad dut (.*);

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void check(input logic ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  // Register bus driver, one request a cycle, called at a falling edge
  logic        request_check = 1'b0;
  logic [31:0] request_expect = '0;
  int          issued;

  task automatic request(input logic write, input int lane, input int index, input logic [31:0] data,
                         input logic check_read, input logic [31:0] expect_value);
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr = {lane[1:0], index[5:0]};
    reg_req_wdata = data;
    request_check = check_read;
    request_expect = expect_value;
    issued = cycle;
    @(negedge core_clk);
    reg_req_valid = 1'b0;
    reg_req_write = 1'b0;
    reg_req_addr = '0;
    reg_req_wdata = '0;
  endtask

  task automatic write_reg(input int lane, input int index, input logic [31:0] data);
    request(1'b1, lane, index, data, 1'b0, '0);
  endtask

  task automatic read_reg(input int lane, input int index, input logic [31:0] expect_value);
    request(1'b0, lane, index, '0, 1'b1, expect_value);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Register answer monitor
  logic [32:0] expected[$];
  logic [1:0]  request_history = '0;
  logic        bus_checking = 1'b0;

  always @(posedge core_clk) begin
    request_history <= {request_history[0], reg_req_valid};
    if (reg_req_valid) begin
      expected.push_back({request_check, request_expect});
    end
  end

  always @(negedge core_clk) begin
    logic [32:0] entry;
    if (bus_checking) begin
      check(reg_rsp_valid === request_history[1], "answer not exactly two cycles after its request");
      if (reg_rsp_valid === 1'b1) begin
        entry = expected.pop_front();
        if (entry[32]) begin
          check(reg_rsp_rdata === entry[31:0],
                $sformatf("read data %h, expected %h", reg_rsp_rdata, entry[31:0]));
        end
      end else begin
        check(reg_rsp_rdata === 32'd0, "read data not zero without an answer");
      end
    end
  end

  // Lane monitors
  int off_from[4] = '{FOREVER, FOREVER, FOREVER, FOREVER};
  int off_until[4] = '{FOREVER, FOREVER, FOREVER, FOREVER};
  int answers[4] = '{0, 0, 0, 0};
  int received[4] = '{0, 0, 0, 0};
  int first_answer[4] = '{-1, -1, -1, -1};
  logic [3:0] watch_first = '0;
  int rate_from[4] = '{-1, -1, -1, -1};
  logic [3:0] watch_rate = '0;

  always @(negedge core_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (cycle >= off_from[l] && cycle < off_until[l]) begin
        check(phy_tx_valid[l] === 1'b0 && phy_tx_idle[l] === 1'b1 && phy_tx_data[40*l +: 40] === '0
              && phy_rate[3*l +: 3] === 3'd0, $sformatf("lane %0d PHY outputs not at disabled values", l));
        check(xbar_rx_valid[l] === 1'b0 && xbar_rx_word[40*l +: 40] === IDLE_WORD,
              $sformatf("lane %0d crossbar outputs not at disabled values", l));
        check(evt_pulse[16*l +: 16] === '0 && trn_state[8*l +: 8] === '0 && trn_change[l] === 1'b0,
              $sformatf("lane %0d event or trace outputs not at disabled values", l));
      end
      if (phy_tx_valid[l] === 1'b1) begin
        answers[l]++;
      end
      if (xbar_rx_valid[l] === 1'b1) begin
        received[l]++;
      end
      if (watch_first[l] && phy_tx_valid[l] === 1'b1) begin
        first_answer[l] = cycle;
        watch_first[l] = 1'b0;
      end
      if (watch_rate[l] && phy_rate[3*l +: 3] !== 3'd0) begin
        rate_from[l] = cycle;
        watch_rate[l] = 1'b0;
      end
    end
  end

  // Gated clock edges of each lane
  int gated_edges[4] = '{0, 0, 0, 0};

  always @(posedge dut.u_lane_0.datapath_clk) gated_edges[0]++;
  always @(posedge dut.u_lane_1.datapath_clk) gated_edges[1]++;
  always @(posedge dut.u_lane_2.datapath_clk) gated_edges[2]++;
  always @(posedge dut.u_lane_3.datapath_clk) gated_edges[3]++;

  // Traffic: aligned ALIGN(0) on every receiver, a request on every
  // transmitter in every cycle, and a crossbar word every other cycle
  logic traffic = 1'b0;

  always @(negedge core_clk) begin
    phy_rx_data <= traffic ? {4{ALIGN0_CODED}} : '0;
    phy_rx_valid <= {4{traffic}};
    phy_rx_idle <= {4{!traffic}};
    phy_tx_ready <= {4{traffic}};
    xbar_tx_valid <= {4{traffic & cycle[0]}};
    xbar_tx_word <= {4{8'h10, 32'(cycle)}};
  end

  // Enable a lane and check its first answer. At rate 0 the first request
  // answered is the one made three cycles after the write. A forced rate other
  // than 0 is a change of rate: the lane leaves reset at rate 0 and shows the
  // forced rate one cycle later, and that cycle and the one before lose their
  // requests to the reset of the transmit half.
  task automatic enable_lane(input int lane, input logic [31:0] control);
    watch_first[lane] = 1'b1;
    watch_rate[lane] = 1'b1;
    rate_from[lane] = -1;
    write_reg(lane, 0, control);
    off_until[lane] = issued + 4;
    idle(8);
    if (control[1] && control[4:2] != 3'd0) begin
      check(rate_from[lane] == issued + 4,
            $sformatf("lane %0d forced rate from cycle %0d, expected %0d", lane, rate_from[lane], issued + 4));
      check(first_answer[lane] == rate_from[lane] + 3,
            $sformatf("lane %0d first answer in cycle %0d, expected %0d after the rate change in %0d",
                      lane, first_answer[lane], rate_from[lane] + 3, rate_from[lane]));
    end else begin
      check(rate_from[lane] == -1, $sformatf("lane %0d left rate 0 in cycle %0d", lane, rate_from[lane]));
      check(first_answer[lane] == issued + 5,
            $sformatf("lane %0d first answer in cycle %0d, expected %0d", lane, first_answer[lane], issued + 5));
    end
    watch_rate[lane] = 1'b0;
  endtask

  // Disable a lane, then check the last answer and the stopped clock
  task automatic disable_lane(input int lane);
    int base;
    write_reg(lane, 0, CTRL_STOP);
    off_from[lane] = issued + 4;
    off_until[lane] = FOREVER;
    idle(1);
    base = gated_edges[lane];
    idle(1);
    check(phy_tx_valid[lane] === 1'b1, $sformatf("lane %0d did not answer its request before the disable", lane));
    idle(40);
    check(gated_edges[lane] - base == 2,
          $sformatf("lane %0d took %0d gated edges after ENABLE fell, expected 2", lane, gated_edges[lane] - base));
  endtask

  initial begin
    int earlier[4];
    int base[4];
    int reset_start;

    // Reset
    idle(8);
    core_rst_n = 1'b1;
    for (int l = 0; l < 4; l++) begin
      off_from[l] = cycle;
    end
    bus_checking = 1'b1;

    // Reset values, back to back
    for (int l = 0; l < 4; l++) begin
      read_reg(l, 0, CTRL_RESET);
      read_reg(l, 1, 32'h0000_0100);
      read_reg(l, 2, 32'd1100);
      read_reg(l, 3, 32'hFFFF_FFFF);
      read_reg(l, 4, 32'hFFFF_FFFF);
      read_reg(l, 5, 32'd0);
      read_reg(l, 6, 32'd0);
      read_reg(l, 63, 32'd0);
    end

    // Writes read back in the next cycle, with unused bits and read-only
    // registers ignoring them
    write_reg(3, 0, 32'hFFFF_FEFF);
    read_reg(3, 0, 32'h0000_00FF);
    write_reg(3, 0, CTRL_RESET);
    write_reg(2, 2, 32'hFFFF_FFFF);
    write_reg(2, 3, 32'h1234_5678);
    write_reg(2, 1, 32'hFFFF_FFFF);
    write_reg(2, 6, 32'hFFFF_FFFF);
    read_reg(2, 2, 32'h000F_FFFF);
    read_reg(2, 3, 32'h1234_5678);
    read_reg(2, 1, 32'h0000_0100);
    read_reg(2, 0, CTRL_RESET);
    read_reg(3, 0, CTRL_RESET);
    idle(4);

    // Disabled lanes stay quiet under traffic
    base = gated_edges;
    traffic = 1'b1;
    idle(30);
    for (int l = 0; l < 4; l++) begin
      check(answers[l] == 0 && gated_edges[l] == base[l], $sformatf("lane %0d active while disabled", l));
    end

    // Enable every lane
    for (int l = 0; l < 4; l++) begin
      enable_lane(l, CTRL_RUN);
    end
    idle(100);
    for (int l = 0; l < 4; l++) begin
      check(answers[l] > 50, $sformatf("lane %0d answers too few requests", l));
      check(received[l] > 0, $sformatf("lane %0d sends no received dword", l));
      check(phy_rate[3*l +: 3] == 3'd3, $sformatf("lane %0d not at its forced rate", l));
    end

    // Disable lane 1 in mid-traffic while the others run on
    earlier = answers;
    disable_lane(1);
    check(answers[0] > earlier[0] + 30 && answers[3] > earlier[3] + 30, "other lanes stopped");
    read_reg(1, 1, 32'h0000_0100);
    read_reg(1, 5, 32'd0);
    read_reg(1, 0, CTRL_STOP);
    write_reg(1, 2, 32'd2200);
    read_reg(1, 2, 32'd2200);
    idle(4);

    // Enable it again
    enable_lane(1, CTRL_RUN);
    idle(40);

    // Reset with lanes 0 and 1 disabled and 2 and 3 running
    disable_lane(0);
    disable_lane(1);
    base = gated_edges;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reset_start = cycle;
    for (int l = 2; l < 4; l++) begin
      off_from[l] = reset_start + 3;
      off_until[l] = FOREVER;
    end
    idle(6);
    core_rst_n = 1'b1;
    for (int l = 0; l < 4; l++) begin
      check(gated_edges[l] > base[l], $sformatf("lane %0d clock stayed gated in reset", l));
    end

    // Access in the first cycle after the reset
    read_reg(2, 0, CTRL_RESET);
    write_reg(0, 2, 32'd77);
    read_reg(0, 2, 32'd77);
    read_reg(2, 3, 32'hFFFF_FFFF);
    base = gated_edges;
    idle(40);
    for (int l = 0; l < 4; l++) begin
      check(gated_edges[l] == base[l], $sformatf("lane %0d clock runs after the reset", l));
    end

    // Lane 0 runs again, at rate 0
    earlier = received;
    enable_lane(0, CTRL_RUN_RATE0);
    idle(40);
    check(received[0] > earlier[0] && answers[0] > 0, "lane 0 idle after enable");

    traffic = 1'b0;
    idle(4);
    check(expected.size() == 0, "requests left without an answer");
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 5000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
