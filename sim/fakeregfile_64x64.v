// Simulation model of the kit's two-port 64x64 register file, with the pins of its abstract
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

  reg [63:0] memory [0:63];
  reg [63:0] written;
  integer watch_number;

  // Every write is also reported to sram_watch_pkg, where the testbench
  // checks the stored class bits, which no port of the design shows.
  initial begin
    watch_number = sram_watch_pkg::enroll($sformatf("%m"));
  end

  // Write, bit by bit under the mask
  always @(posedge wclk) begin
    if (wen_in) begin
      written = (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
      memory[waddr_in] <= written;
      sram_watch_pkg::note_write(watch_number, waddr_in, written);
    end
  end

  // Read; a word written at the same edge reads its old value, and the
  // output holds while ren_in is low.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
