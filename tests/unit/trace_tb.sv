// Unit testbench of the training trace
`timescale 1ps / 1ps

module trace_tb;

  localparam int PERIOD = 909;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] trn_state = '0;
  logic [15:0]  trn_change = '0;
  logic         read_req = 1'b0;
  logic [7:0]   read_index = 8'd0;
  logic         read_done;
  logic [31:0]  read_data;
  logic         status_write = 1'b0;
  logic [8:0]   status_wdata = 9'd0;
  logic [8:0]   status;

  train_trace dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .trn_state    (trn_state),
    .trn_change   (trn_change),
    .read_req     (read_req),
    .read_index   (read_index),
    .read_done    (read_done),
    .read_data    (read_data),
    .status_write (status_write),
    .status_wdata (status_wdata),
    .status       (status)
  );

  always #(PERIOD / 2) clk = ~clk;

  logic [19:0] cycle = 20'd0;
  logic [31:0] shadow [256];
  int          errors = 0;
  int          met = 0;

  // Cycle count as the trace sees it, and the SRAM as written
  always @(posedge clk) begin
    cycle <= rst_n ? cycle + 20'd1 : 20'd0;
    if (dut.ram_ce && dut.ram_we) begin
      shadow[dut.ram_addr] <= dut.u_ram.wd_in;
    end
  end

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s at cycle %0d", what, cycle);
  endtask

  // Read of TRACE[index], which also returns what the SRAM held in the read cycle
  task automatic read(input logic [7:0] index, output logic [31:0] data, output logic [31:0] held);
    @(negedge clk);
    read_req = 1'b1;
    read_index = index;
    @(negedge clk);
    read_req = 1'b0;
    if (dut.read_active && dut.stage_valid && (dut.write_index == index)) begin
      met++;
    end
    held = shadow[index];
    while (!read_done) begin
      @(negedge clk);
    end
    data = read_data;
  endtask

  task automatic set_status(input logic [8:0] value);
    @(negedge clk);
    status_write = 1'b1;
    status_wdata = value;
    @(negedge clk);
    status_write = 1'b0;
  endtask

  // Change the state of every lane in mask in one cycle and return its timestamp
  task automatic change(input logic [15:0] mask, input logic [7:0] base, output logic [19:0] stamp);
    @(negedge clk);
    for (int lane = 0; lane < 16; lane++) begin
      if (mask[lane]) begin
        trn_state[8 * lane +: 8] = base + 8'(lane);
      end
    end
    trn_change = mask;
    stamp = cycle;
    @(negedge clk);
    trn_change = '0;
  endtask

  function automatic logic [31:0] entry(input logic [19:0] stamp, input int lane, input logic [7:0] state);
    return {stamp, 4'(lane), state};
  endfunction

  logic [31:0] data;
  logic [31:0] held;
  logic [19:0] stamp;
  logic [19:0] later;
  int          first;

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // All 16 lanes change in one cycle: lane 0 first after reset
    change(16'hFFFF, 8'h10, stamp);
    repeat (20) @(negedge clk);
    if (status !== 9'd16) begin
      fail($sformatf("TRACE_STATUS %h after 16 entries", status));
    end
    for (int n = 0; n < 16; n++) begin
      read(8'(n), data, held);
      if (data !== entry(stamp, n, 8'h10 + 8'(n))) begin
        fail($sformatf("TRACE[%0d] = %h", n, data));
      end
    end

    // Round robin resumes after the last lane written
    change(16'h0080, 8'h30, stamp);
    repeat (4) @(negedge clk);
    change(16'hFFFF, 8'h40, stamp);
    repeat (20) @(negedge clk);
    for (int n = 0; n < 16; n++) begin
      first = (8 + n) % 16;
      read(8'(17 + n), data, held);
      if (data !== entry(stamp, first, 8'h40 + 8'(first))) begin
        fail($sformatf("TRACE[%0d] = %h, expected lane %0d", 17 + n, data, first));
      end
    end

    // A second change of a waiting lane replaces its entry and sets overflow
    set_status(9'd0);
    change(16'hFFFF, 8'h50, stamp);
    change(16'h8000, 8'h60, later);
    repeat (20) @(negedge clk);
    if (status !== {1'b1, 8'd16}) begin
      fail($sformatf("TRACE_STATUS %h after overflow", status));
    end
    // The round robin starts after lane 7 here, so lane 15 is entry 7
    read(8'd7, data, held);
    if (data !== entry(later, 15, 8'h6F)) begin
      fail($sformatf("replaced entry %h", data));
    end
    set_status(9'h110);
    if (status !== 9'd16) begin
      fail($sformatf("TRACE_STATUS %h after clearing overflow", status));
    end

    // Read meets write: a read returns what the SRAM holds at the read, and
    // the entry due in that cycle is written after it
    for (int round = 0; round < 40; round++) begin
      set_status(9'd0);
      change(16'hFFFF, 8'(round), stamp);
      repeat ($urandom_range(3)) @(negedge clk);
      for (int k = 0; k < 6; k++) begin
        read(dut.write_index + 8'(1 + $urandom_range(2)), data, held);
        if (data !== held) begin
          fail($sformatf("read %h, SRAM held %h", data, held));
        end
      end
      repeat (30) @(negedge clk);
      for (int n = 0; n < 16; n++) begin
        first = (8 + n) % 16;
        read(8'(n), data, held);
        if (data[11:0] !== {4'(first), 8'(round) + 8'(first)}) begin
          fail($sformatf("round %0d TRACE[%0d] = %h", round, n, data));
        end
      end
      if (status[8]) begin
        fail("overflow without a lost change");
      end
    end

    $display("reads that met a trace write: %0d", met);
    if (errors == 0) begin
      $display("PASS trace_tb");
    end else begin
      $display("FAIL trace_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
