// Event counters. Every lane and event has a 10-bit saturating counter in the
// group above its partition, and a flush engine adds the counters into the
// counter SRAM two at a time: it reads both words, then writes both sums, so
// a visit takes two cycles on average. The read data are registered at the
// SRAM before the add. A configuration access takes the SRAM for two cycles
// in place of the next pair. The count of a visit is taken from its counter,
// which is cleared in the same cycle, and waits in a register near the SRAM
// until its write.
module event_counters (
  input  logic         clk,
  input  logic         rst_n,

  // 16 strobes a lane, counter index {lane, event}
  input  logic [255:0] evt_pulse,

  // Configuration access to EVENT
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_index,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    READ_FIRST,
    READ_SECOND,
    WRITE_FIRST,
    WRITE_SECOND,
    ACCESS_FIRST,
    ACCESS_SECOND
  } step_t;

  step_t       step;
  logic        slot_end;
  logic        second;
  logic [6:0]  visit_pair;
  logic [7:0]  capture_addr;
  logic        capture_request;
  logic        capture_taken;
  logic [9:0]  flush_count;
  logic [3:0][9:0] group_value;
  logic [3:0]  group_take;

  logic        access_pending;
  logic        access_write;
  logic [7:0]  access_index;
  logic [31:0] access_wdata;

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic [31:0] read_word;

  // Slot sequence
  // IDLE is only the cycle after reset.
  assign slot_end = (step == IDLE) | (step == WRITE_SECOND) | (step == ACCESS_SECOND);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
    end else begin
      case (step)
        READ_FIRST: step <= READ_SECOND;
        READ_SECOND: step <= WRITE_FIRST;
        WRITE_FIRST: step <= WRITE_SECOND;
        ACCESS_FIRST: step <= ACCESS_SECOND;
        default: step <= access_pending ? ACCESS_FIRST : READ_FIRST;
      endcase
    end
  end

  // Configuration access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_write <= 1'b0;
      access_index <= 8'd0;
      access_wdata <= 32'd0;
    end else if (cfg_req) begin
      access_pending <= 1'b1;
      access_write <= cfg_write;
      access_index <= cfg_index;
      access_wdata <= cfg_wdata;
    end else if (slot_end) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= (step == ACCESS_SECOND);
    end
  end

  assign cfg_rdata = read_word;

  // Pair and capture addresses
  // The counts of a pair are captured in the cycle before it starts and in
  // its first cycle, one counter a cycle.
  assign capture_request = (slot_end & ~access_pending) | (step == READ_FIRST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_pair <= 7'd0;
      capture_addr <= 8'd0;
    end else begin
      if (step == WRITE_SECOND) begin
        visit_pair <= visit_pair + 7'd1;
      end
      if (capture_request) begin
        capture_addr <= capture_addr + 8'd1;
      end
    end
  end

  // Counter groups, one above each partition
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic             take;
    logic [5:0]       select;
    logic [63:0]      hit;
    logic [9:0]       picked;
    logic [9:0]       value;
    logic [63:0][9:0] counts;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        take <= 1'b0;
        select <= 6'd0;
      end else begin
        take <= capture_request & (capture_addr[7:6] == group);
        select <= capture_addr[5:0];
      end
    end

    for (genvar counter = 0; counter < 64; counter++) begin : g_counter
      logic       event_in;
      logic [9:0] count;

      assign hit[counter] = (select == counter);
      assign event_in = evt_pulse[64 * group + counter];

      // An event in the capture cycle counts in the fresh count
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count <= 10'd0;
        end else if (take & hit[counter]) begin
          count <= {9'd0, event_in};
        end else if (event_in & (count != 10'h3FF)) begin
          count <= count + 10'd1;
        end
      end

      assign counts[counter] = count;
    end

    always_comb begin
      picked = 10'd0;
      for (int counter = 0; counter < 64; counter++) begin
        picked = picked | ({10{hit[counter]}} & counts[counter]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value <= 10'd0;
      end else begin
        value <= take ? picked : 10'd0;
      end
    end

    assign group_take[group] = take;
    assign group_value[group] = value;
  end

  // Count of the next write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_taken <= 1'b0;
      flush_count <= 10'd0;
    end else begin
      capture_taken <= |group_take;
      if (capture_taken) begin
        flush_count <= group_value[0] | group_value[1] | group_value[2] | group_value[3];
      end
    end
  end

  // Read data register
  // It loads in every cycle and holds a read word in the cycle after the SRAM
  // presents it, which is when the sum or the configuration answer needs it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= 32'd0;
    end else begin
      read_word <= ram_rdata;
    end
  end

  // Counter SRAM
  assign second = (step == READ_SECOND) | (step == WRITE_SECOND);
  assign ram_ce = (step != IDLE) & (step != ACCESS_SECOND);
  assign ram_we = (step == WRITE_FIRST) | (step == WRITE_SECOND) | ((step == ACCESS_FIRST) & access_write);
  assign ram_addr = (step == ACCESS_FIRST) ? access_index : {visit_pair, second};
  assign ram_wdata = (step == ACCESS_FIRST) ? access_wdata : read_word + 32'(flush_count);

  sram_1p_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

endmodule
