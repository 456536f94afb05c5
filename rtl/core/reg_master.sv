// Register master on core_clk. It decodes one access at a time from the
// crossing: top registers answer in the next cycle, lane registers go out on
// the addressed partition's registered bus, and EVENT and TRACE accesses go
// to the counter and trace units. Every answer comes back through one
// response register, with status 3 for an address that holds no register.
module reg_master #(
  parameter int XBAR_REACH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // Access from the crossing
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         rsp_valid,
  output logic [1:0]   rsp_status,
  output logic [31:0]  rsp_rdata,

  // Partition register buses
  output logic [3:0]   part_req_valid,
  output logic [3:0]   part_req_write,
  output logic [31:0]  part_req_addr,
  output logic [127:0] part_req_wdata,
  input  logic [3:0]   part_rsp_valid,
  input  logic [127:0] part_rsp_rdata,

  // Crossbar selects
  output logic         sel_write,
  output logic [3:0]   sel_lane,
  output logic [4:0]   sel_wdata,
  input  logic [79:0]  sel_value,

  // Event counters
  output logic         event_req,
  output logic         event_write,
  output logic [7:0]   event_index,
  output logic [31:0]  event_wdata,
  input  logic         event_done,
  input  logic [31:0]  event_rdata,

  // Training trace
  output logic         trace_req,
  output logic [7:0]   trace_index,
  input  logic         trace_done,
  input  logic [31:0]  trace_rdata,
  output logic         status_write,
  output logic [8:0]   status_wdata,
  input  logic [8:0]   trace_status
);

  localparam logic [31:0] ID_VALUE = 32'h5254_4D52;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd3;

  logic        is_id;
  logic        is_scratch;
  logic        is_reach;
  logic        is_trace_status;
  logic        is_sel;
  logic        is_lane;
  logic        is_event;
  logic        is_trace;
  logic        is_top;
  logic        no_register;
  logic        answer_now;
  logic [31:0] top_rdata;
  logic [31:0] scratch;

  logic [3:0]        part_valid;
  logic [3:0][31:0]  part_rdata;
  logic [31:0]       part_or;

  // Address decode
  assign is_id = (req_addr == 16'h0000);
  assign is_scratch = (req_addr == 16'h0001);
  assign is_reach = (req_addr == 16'h0003);
  assign is_trace_status = (req_addr == 16'h0004);
  assign is_sel = (req_addr[15:4] == 12'h001);
  assign is_lane = (req_addr[15:12] == 4'h1) & (req_addr[7:0] <= 8'd5);
  assign is_event = (req_addr[15:8] == 8'h20);
  assign is_trace = (req_addr[15:8] == 8'h30);
  assign is_top = is_id | is_scratch | is_reach | is_trace_status | is_sel;
  assign no_register = ~(is_top | is_lane | is_event | is_trace);

  // Writes to TRACE are ignored and answered at once, like those to ID
  assign answer_now = is_top | no_register | (is_trace & req_write);

  // Top registers
  always_comb begin
    top_rdata = 32'd0;
    if (is_id) begin
      top_rdata = ID_VALUE;
    end
    if (is_scratch) begin
      top_rdata = scratch;
    end
    if (is_reach) begin
      top_rdata = 32'(XBAR_REACH);
    end
    if (is_trace_status) begin
      top_rdata = 32'(trace_status);
    end
    if (is_sel) begin
      top_rdata = 32'(sel_value[5 * req_addr[3:0] +: 5]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else if (req_valid & req_write & is_scratch) begin
      scratch <= req_wdata;
    end
  end

  // Strobes to the crossbar and the trace
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_write <= 1'b0;
      sel_lane <= 4'd0;
      sel_wdata <= 5'd0;
      status_write <= 1'b0;
      status_wdata <= 9'd0;
    end else begin
      sel_write <= req_valid & req_write & is_sel;
      sel_lane <= req_addr[3:0];
      sel_wdata <= req_wdata[4:0];
      status_write <= req_valid & req_write & is_trace_status;
      status_wdata <= req_wdata[8:0];
    end
  end

  // Counter and trace requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_req <= 1'b0;
      event_write <= 1'b0;
      event_index <= 8'd0;
      event_wdata <= 32'd0;
      trace_req <= 1'b0;
      trace_index <= 8'd0;
    end else begin
      event_req <= req_valid & is_event;
      trace_req <= req_valid & is_trace & ~req_write;
      if (req_valid) begin
        event_write <= req_write;
        event_index <= req_addr[7:0];
        event_wdata <= req_wdata;
        trace_index <= req_addr[7:0];
      end
    end
  end

  // Partition register buses
  // Lane l is local lane l % 4 of partition l / 4.
  for (genvar part = 0; part < 4; part++) begin : g_part
    logic        hit;
    logic        bus_valid;
    logic        bus_write;
    logic [7:0]  bus_addr;
    logic [31:0] bus_wdata;
    logic        answer_valid;
    logic [31:0] answer_rdata;

    assign hit = req_valid & is_lane & (req_addr[11:10] == part);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bus_valid <= 1'b0;
        bus_write <= 1'b0;
        bus_addr <= 8'd0;
        bus_wdata <= 32'd0;
        answer_valid <= 1'b0;
        answer_rdata <= 32'd0;
      end else begin
        bus_valid <= hit;
        if (hit) begin
          bus_write <= req_write;
          bus_addr <= {req_addr[9:8], req_addr[5:0]};
          bus_wdata <= req_wdata;
        end
        answer_valid <= part_rsp_valid[part];
        answer_rdata <= part_rsp_valid[part] ? part_rsp_rdata[32*part +: 32] : 32'd0;
      end
    end

    assign part_req_valid[part] = bus_valid;
    assign part_req_write[part] = bus_write;
    assign part_req_addr[8*part +: 8] = bus_addr;
    assign part_req_wdata[32*part +: 32] = bus_wdata;
    assign part_valid[part] = answer_valid;
    assign part_rdata[part] = answer_rdata;
  end

  assign part_or = part_rdata[0] | part_rdata[1] | part_rdata[2] | part_rdata[3];

  // Response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_status <= STATUS_DONE;
      rsp_rdata <= 32'd0;
    end else begin
      rsp_valid <= (req_valid & answer_now) | (|part_valid) | event_done | trace_done;
      if (req_valid & answer_now) begin
        rsp_status <= no_register ? STATUS_NO_REGISTER : STATUS_DONE;
        rsp_rdata <= top_rdata;
      end else begin
        rsp_status <= STATUS_DONE;
        rsp_rdata <= part_or | (event_done ? event_rdata : 32'd0) | (trace_done ? trace_rdata : 32'd0);
      end
    end
  end

endmodule
