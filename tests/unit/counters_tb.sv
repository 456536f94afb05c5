// Unit testbench of the event counters
`timescale 1ps / 1ps

module counters_tb;

  localparam int PERIOD = 909;
  localparam int ROUND_MAX = 768;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] evt_pulse = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_index = 8'd0;
  logic [31:0]  cfg_wdata = 32'd0;
  logic         cfg_done;
  logic [31:0]  cfg_rdata;

  event_counters dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .evt_pulse (evt_pulse),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_index (cfg_index),
    .cfg_wdata (cfg_wdata),
    .cfg_done  (cfg_done),
    .cfg_rdata (cfg_rdata)
  );

  always #(PERIOD / 2) clk = ~clk;

  longint unsigned cycle = 0;
  longint unsigned total [256];
  logic [31:0]     shadow [256];
  int              errors = 0;
  int              collisions = 0;

  // Reference: events and SRAM writes at each rising edge
  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 256; i++) begin
        total[i] += 64'(evt_pulse[i]);
      end
    end
    if (dut.ram_ce && dut.ram_we) begin
      shadow[dut.ram_addr] <= dut.ram_wdata;
    end
    cycle++;
  end

  // The flush engine holds this counter's word between its read and write
  function automatic bit visiting(input logic [7:0] index);
    return (dut.visit_pair == index[7:1]) && (dut.step inside {dut.READ_FIRST, dut.READ_SECOND, dut.WRITE_FIRST});
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s at cycle %0d", what, cycle);
  endtask

  // One configuration access, which also returns the SRAM word before it
  task automatic access(input bit write, input logic [7:0] index, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic [31:0] prior);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_index = index;
    cfg_wdata = wdata;
    @(negedge clk);
    cfg_req = 1'b0;
    if (visiting(index)) begin
      collisions++;
    end
    prior = 'x;
    while (!cfg_done) begin
      if (dut.step == dut.ACCESS_FIRST) begin
        prior = shadow[index];
      end
      @(negedge clk);
    end
    rdata = cfg_rdata;
  endtask

  logic [31:0] rdata;
  logic [31:0] prior;
  logic [31:0] written;
  logic [31:0] last_read [2];
  int          hot;

  initial begin
    for (int i = 0; i < 256; i++) begin
      total[i] = 0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Clear every counter word, because reset leaves the SRAM as it is
    for (int i = 0; i < 256; i++) begin
      access(1'b1, 8'(i), 32'd0, rdata, prior);
    end

    // Every strobe every cycle, with back-to-back reads stretching the rounds
    evt_pulse = '1;
    for (int i = 0; i < 1200; i++) begin
      access(1'b0, 8'($urandom_range(255)), 32'd0, rdata, prior);
      if (rdata !== prior) begin
        fail($sformatf("read %h, SRAM held %h", rdata, prior));
      end
    end

    // Read against flush on one address: each read must return the SRAM word
    // at the read, lag the events by at most one round and never go back
    last_read[0] = 32'd0;
    last_read[1] = 32'd0;
    for (int i = 0; i < 300; i++) begin
      evt_pulse = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      hot = 8'h5A + (i % 2);
      evt_pulse[8'h5A] = 1'b1;
      evt_pulse[8'h5B] = 1'b1;
      while (!(dut.ram_ce && !dut.ram_we && (dut.ram_addr == 8'(hot)))) begin
        @(negedge clk);
      end
      repeat ($urandom_range(2)) @(negedge clk);
      access(1'b0, 8'(hot), 32'd0, rdata, prior);
      if (rdata !== prior) begin
        fail($sformatf("hot read %h, SRAM held %h", rdata, prior));
      end
      if (rdata < last_read[i % 2]) begin
        fail($sformatf("hot read went back from %0d to %0d", last_read[i % 2], rdata));
      end
      if ((64'(rdata) > total[hot]) || (64'(rdata) + ROUND_MAX + 16 < total[hot])) begin
        fail($sformatf("hot read %0d against %0d events", rdata, total[hot]));
      end
      last_read[i % 2] = rdata;
    end

    // Write against flush: the write replaces the word, and every event not
    // yet flushed at the write is added to it
    for (int i = 0; i < 40; i++) begin
      hot = 8'h5A + (i % 2);
      while (!(dut.ram_ce && !dut.ram_we && (dut.ram_addr == 8'(hot)))) begin
        @(negedge clk);
      end
      repeat ($urandom_range(3)) @(negedge clk);
      written = $urandom;
      access(1'b1, 8'(hot), written, rdata, prior);
      total[hot] = total[hot] - 64'(prior) + 64'(written);
      repeat ($urandom_range(50)) @(negedge clk);
    end

    // Quiet, then two full rounds: every word must equal its events
    evt_pulse = '0;
    repeat (2 * ROUND_MAX) @(negedge clk);
    for (int i = 0; i < 256; i++) begin
      access(1'b0, 8'(i), 32'd0, rdata, prior);
      if (rdata != 32'(total[i])) begin
        fail($sformatf("EVENT[%0d] reads %0d, expected %0d", i, rdata, total[i]));
      end
    end

    $display("accesses that met a visit of their own address: %0d", collisions);
    if (errors == 0) begin
      $display("PASS counters_tb");
    end else begin
      $display("FAIL counters_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
