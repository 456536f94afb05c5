// Training trace. A change of a lane's training state loads the lane's
// pending entry with the state and the cycle count. A round-robin arbiter
// moves one pending entry a cycle into a staging register, from the lowest
// lane after the last one taken, and the staging register writes the trace
// SRAM at the next write index. A configuration read takes the SRAM for one
// cycle, and the staged entry then waits.
module train_trace (
  input  logic         clk,
  input  logic         rst_n,

  // Training state of the 16 lanes
  input  logic [127:0] trn_state,
  input  logic [15:0]  trn_change,

  // Configuration access to TRACE and TRACE_STATUS
  input  logic         read_req,
  input  logic [7:0]   read_index,
  output logic         read_done,
  output logic [31:0]  read_data,
  input  logic         status_write,
  input  logic [8:0]   status_wdata,
  output logic [8:0]   status
);

  logic [19:0]       timestamp;
  logic [15:0]       pending;
  logic [15:0][27:0] pending_entry;
  logic [3:0]        last_lane;
  logic [15:0]       after_last;
  logic [15:0]       candidates;
  logic [15:0]       first_after;
  logic [15:0]       first_any;
  logic [15:0]       grant;
  logic [3:0]        grant_lane;
  logic [27:0]       grant_entry;
  logic              stage_valid;
  logic [31:0]       stage_entry;
  logic              stage_write;
  logic              stage_load;
  logic              lost;

  logic              read_active;
  logic              read_capture;
  logic [7:0]        read_addr;
  logic [7:0]        write_index;
  logic              overflow;

  logic              ram_ce;
  logic              ram_we;
  logic [7:0]        ram_addr;
  logic [31:0]       ram_rdata;

  // Cycle count for the timestamps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp <= 20'd0;
    end else begin
      timestamp <= timestamp + 20'd1;
    end
  end

  // Round-robin arbiter
  for (genvar lane = 0; lane < 16; lane++) begin : g_after
    assign after_last[lane] = (4'(lane) > last_lane);
  end

  assign candidates = pending & after_last;
  assign first_after = candidates & ~(candidates - 16'd1);
  assign first_any = pending & ~(pending - 16'd1);
  assign stage_write = stage_valid & ~read_active;
  assign stage_load = (|pending) & (~stage_valid | stage_write);
  assign grant = stage_load ? ((|candidates) ? first_after : first_any) : 16'd0;

  always_comb begin
    grant_lane = 4'd0;
    grant_entry = 28'd0;
    for (int lane = 0; lane < 16; lane++) begin
      grant_lane = grant_lane | ({4{grant[lane]}} & 4'(lane));
      grant_entry = grant_entry | ({28{grant[lane]}} & pending_entry[lane]);
    end
  end

  // Pending entries
  // A change while the lane's entry still waits replaces it and is counted
  // as an overflow. An entry taken in the same cycle is not lost.
  assign lost = |(trn_change & pending & ~grant);

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic        waiting;
    logic [27:0] entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting <= 1'b0;
        entry <= 28'd0;
      end else begin
        waiting <= (waiting & ~grant[lane]) | trn_change[lane];
        if (trn_change[lane]) begin
          entry <= {timestamp, trn_state[8 * lane +: 8]};
        end
      end
    end

    assign pending[lane] = waiting;
    assign pending_entry[lane] = entry;
  end

  // Staging register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_entry <= 32'd0;
      last_lane <= 4'd15;
    end else begin
      if (stage_load) begin
        stage_valid <= 1'b1;
        stage_entry <= {grant_entry[27:8], grant_lane, grant_entry[7:0]};
        last_lane <= grant_lane;
      end else if (stage_write) begin
        stage_valid <= 1'b0;
      end
    end
  end

  // Write index and overflow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 8'd0;
      overflow <= 1'b0;
    end else begin
      if (status_write) begin
        write_index <= status_wdata[7:0];
      end else if (stage_write) begin
        write_index <= write_index + 8'd1;
      end
      overflow <= (overflow & ~(status_write & status_wdata[8])) | lost;
    end
  end

  assign status = {overflow, write_index};

  // Configuration read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_capture <= 1'b0;
      read_addr <= 8'd0;
      read_done <= 1'b0;
      read_data <= 32'd0;
    end else begin
      read_active <= read_req;
      read_capture <= read_active;
      if (read_req) begin
        read_addr <= read_index;
      end
      read_done <= read_capture;
      if (read_capture) begin
        read_data <= ram_rdata;
      end
    end
  end

  // Trace SRAM
  assign ram_ce = read_active | stage_valid;
  assign ram_we = ~read_active;
  assign ram_addr = read_active ? read_addr : write_index;

  sram_1p_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (stage_entry),
    .rd_out  (ram_rdata)
  );

endmodule
