// Four-state check of rtmr_core: no control output is unknown after reset
`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_HALF_PS = 455;
  localparam int CFG_HALF_PS = 2000;
  localparam int SETTLE_CYCLES = 64;
  localparam int WATCH_CYCLES = 256;
  localparam int ANSWER_TIMEOUT = 400;
  localparam logic [31:0] LANE_ENABLED = 32'h0000_0180;
  localparam logic [31:0] LANE_DISABLED = 32'h0000_0080;

  `include "tb/rtmr_core_ports.svh"

  rtmr_core dut (.*);

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
  end

  always #(CORE_HALF_PS) core_clk = ~core_clk;
  always #(CFG_HALF_PS) cfg_clk = ~cfg_clk;

  int failures = 0;
  bit core_reset_used = 1'b1;

  // Answers
  logic [31:0] answers [$];
  always @(posedge cfg_clk) begin
    if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1) begin
      answers.push_back(cfg_out_data);
    end
  end

  task automatic verdict(string item, bit ok, string text);
    $display("%s %s: %s", ok ? "PASS" : "FAIL", item, text);
    if (!ok) failures++;
  endtask

  // Configuration stream
  task automatic send_word(logic [31:0] data, logic first, logic last, output bit taken);
    int waited = 0;
    @(negedge cfg_clk);
    cfg_in_data = data;
    cfg_in_first = first;
    cfg_in_last = last;
    cfg_in_valid = 1'b1;
    taken = 1'b0;
    while (!taken && waited < ANSWER_TIMEOUT) begin
      @(posedge cfg_clk);
      taken = cfg_in_ready === 1'b1;
      waited++;
    end
    @(negedge cfg_clk);
    cfg_in_valid = 1'b0;
    cfg_in_first = 1'b0;
    cfg_in_last = 1'b0;
  endtask

  task automatic access(logic [3:0] op, logic [15:0] addr, logic [31:0] wdata, output bit done,
                        output logic [3:0] status, output logic [31:0] rdata);
    logic [31:0] header;
    bit taken;
    int waited = 0;
    int words = op == 4'h1 ? 2 : 1;
    header = {op, 4'h0, addr[7:0], addr};
    answers.delete();
    done = 1'b0;
    status = 4'hx;
    rdata = 32'hx;
    send_word(header, 1'b1, op == 4'h1, taken);
    if (taken && op == 4'h2) send_word(wdata, 1'b0, 1'b1, taken);
    if (!taken) return;
    while (answers.size() < words && waited < ANSWER_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (answers.size() < words) return;
    done = answers[0][31:28] == op && answers[0][15:0] == addr;
    status = answers[0][27:24];
    if (words == 2) rdata = answers[1];
  endtask

  task automatic lane_ctrl_all(logic [31:0] value, string phase);
    bit done;
    logic [3:0] status;
    logic [31:0] rdata;
    int bad = 0;
    for (int lane = 0; lane < 16; lane++) begin
      access(4'h2, 16'h1000 + 16'h100 * lane, value, done, status, rdata);
      if (!done || status !== 4'h0) bad++;
    end
    verdict({phase, "_writes"}, bad == 0, $sformatf("%0d of 16 LANE_CTRL writes of %h not answered with status 0", bad, value));
    for (int lane = 0; lane < 16; lane += 15) begin
      access(4'h1, 16'h1000 + 16'h100 * lane, 32'h0, done, status, rdata);
      verdict($sformatf("%s_readback_lane_%0d", phase, lane), done && status === 4'h0 && rdata === value,
              $sformatf("LANE_CTRL reads %h with status %h, %h expected", rdata, status, value));
    end
  endtask

  // Unknown bits on the control outputs, sampled in the middle of each cycle
  task automatic watch(string phase);
    int core_bits [string];
    int cfg_bits [string];
    int data_bits = 0;
    string core_names [4] = '{"phy_tx_valid", "phy_tx_idle", "phy_rate", "scan_out"};
    string cfg_names [4] = '{"cfg_in_ready", "cfg_out_valid", "cfg_out_first", "cfg_out_last"};
    foreach (core_names[index]) core_bits[core_names[index]] = 0;
    foreach (cfg_names[index]) cfg_bits[cfg_names[index]] = 0;
    fork
      for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
        @(negedge core_clk);
        core_bits["phy_tx_valid"] += $countbits(phy_tx_valid, 'x, 'z);
        core_bits["phy_tx_idle"] += $countbits(phy_tx_idle, 'x, 'z);
        core_bits["phy_rate"] += $countbits(phy_rate, 'x, 'z);
        core_bits["scan_out"] += $countbits(scan_out, 'x, 'z);
        data_bits += $countbits(phy_tx_data, 'x, 'z);
      end
      for (int cycle = 0; cycle < WATCH_CYCLES / 4; cycle++) begin
        @(negedge cfg_clk);
        cfg_bits["cfg_in_ready"] += $countbits(cfg_in_ready, 'x, 'z);
        cfg_bits["cfg_out_valid"] += $countbits(cfg_out_valid, 'x, 'z);
        cfg_bits["cfg_out_first"] += $countbits(cfg_out_first, 'x, 'z);
        cfg_bits["cfg_out_last"] += $countbits(cfg_out_last, 'x, 'z);
      end
    join
    foreach (core_names[index]) begin
      verdict({phase, "_", core_names[index]}, core_bits[core_names[index]] == 0,
              $sformatf("%0d unknown bit samples in %0d core_clk cycles", core_bits[core_names[index]], WATCH_CYCLES));
    end
    foreach (cfg_names[index]) begin
      verdict({phase, "_", cfg_names[index]}, cfg_bits[cfg_names[index]] == 0,
              $sformatf("%0d unknown samples in %0d cfg_clk cycles", cfg_bits[cfg_names[index]], WATCH_CYCLES / 4));
    end
    $display("INFO %s_phy_tx_data: %0d unknown bit samples in %0d core_clk cycles (data bus, not judged)",
             phase, data_bits, WATCH_CYCLES);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  initial begin
    // The bad-input run never asserts core_rst_n, so the core domain starts unknown.
    core_reset_used = !$test$plusargs("no_core_reset");

    core_rst_n = core_reset_used ? 1'b0 : 1'b1;
    cfg_rst_n = 1'b0;
    phy_rx_data = '0;
    phy_rx_valid = '0;
    phy_rx_idle = '1;
    phy_tx_ready = '0;
    cfg_in_data = '0;
    cfg_in_first = 1'b0;
    cfg_in_last = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Both resets, released apart
    repeat (8) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    core_cycles(5);
    core_rst_n = 1'b1;
    core_cycles(SETTLE_CYCLES);
    watch("reset");

    // Every lane enabled and asked for words
    lane_ctrl_all(LANE_ENABLED, "enabled");
    phy_tx_ready = '1;
    core_cycles(SETTLE_CYCLES);
    watch("enabled");

    // Every lane disabled, then a core reset on its own
    lane_ctrl_all(LANE_DISABLED, "disabled");
    phy_tx_ready = '0;
    core_cycles(SETTLE_CYCLES);
    if (core_reset_used) core_rst_n = 1'b0;
    core_cycles(16);
    core_rst_n = 1'b1;
    core_cycles(SETTLE_CYCLES);
    watch("disabled_reset");

    $display("FOUR_STATE %s, %0d failed", failures ? "FAIL" : "PASS", failures);
    $finish;
  end

endmodule
