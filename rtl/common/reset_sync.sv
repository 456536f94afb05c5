// Reset synchronizer: asserts with its input, releases on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic stage;

  // These are the only flops of the design with an asynchronous clear, and
  // they stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_n <= stage;
    end
  end

endmodule
