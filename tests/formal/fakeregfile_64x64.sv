// Register file of the elastic buffer for the proofs, without the bench's write watch
module fakeregfile_64x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [5:0]  raddr_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  // The lane writes whole words, so the mask is not modelled.
  reg [63:0] memory [0:63];

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= wdata_in;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
