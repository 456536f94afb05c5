// Lane registers of one lane, on the free-running clock
module lane_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Access decoded to this lane
  input  logic        access,
  input  logic        write,
  input  logic [5:0]  index,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // Configuration
  output logic        sata,
  output logic        force_rate,
  output logic [2:0]  force_rate_value,
  output logic [2:0]  max_rate,
  output logic        enable,
  output logic [19:0] snw_window,
  output logic [31:0] triple_value,
  output logic [31:0] triple_mask,
  output logic        max_fill_clear,

  // Status
  input  logic [7:0]  trn_state,
  input  logic        rx_idle,
  input  logic [6:0]  fill,
  input  logic [6:0]  max_fill
);

  localparam logic [5:0] LANE_CTRL = 6'd0;
  localparam logic [5:0] LANE_STATUS = 6'd1;
  localparam logic [5:0] SNW_WINDOW = 6'd2;
  localparam logic [5:0] TRIPLE_VALUE = 6'd3;
  localparam logic [5:0] TRIPLE_MASK = 6'd4;
  localparam logic [5:0] EB_MAX_FILL = 6'd5;

  logic        write_access;
  logic [31:0] read_value;

  assign write_access = access & write;

  // Writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sata <= 1'b0;
      force_rate <= 1'b0;
      force_rate_value <= 3'd0;
      max_rate <= 3'd4;
      enable <= 1'b0;
      snw_window <= 20'd1100;
      triple_value <= 32'hFFFF_FFFF;
      triple_mask <= 32'hFFFF_FFFF;
    end else if (write_access) begin
      case (index)
        LANE_CTRL: begin
          sata <= wdata[0];
          force_rate <= wdata[1];
          force_rate_value <= wdata[4:2];
          max_rate <= wdata[7:5];
          enable <= wdata[8];
        end
        SNW_WINDOW: snw_window <= wdata[19:0];
        TRIPLE_VALUE: triple_value <= wdata;
        TRIPLE_MASK: triple_mask <= wdata;
        default: ;
      endcase
    end
  end

  // Any write of EB_MAX_FILL clears the high-water mark
  assign max_fill_clear = write_access & (index == EB_MAX_FILL);

  // Reads
  always_comb begin
    case (index)
      LANE_CTRL: read_value = 32'({enable, max_rate, force_rate_value, force_rate, sata});
      LANE_STATUS: read_value = 32'({fill, rx_idle, trn_state});
      SNW_WINDOW: read_value = 32'(snw_window);
      TRIPLE_VALUE: read_value = triple_value;
      TRIPLE_MASK: read_value = triple_mask;
      EB_MAX_FILL: read_value = 32'(max_fill);
      default: read_value = 32'd0;
    endcase
  end

  assign rdata = access ? read_value : 32'd0;

endmodule
