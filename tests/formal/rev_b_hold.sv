// Rev B rule on the line, as a property of the patched transmit lane
//
// The proof starts from reset with a far end and requests that are free but
// for the limits below. A dword passed right after an insertion must not
// continue the triple of the dword passed before it, unless the insertion
// found NEAR_EMPTY or EXPIRE. At 8b/10b the window must also not run empty
// inside a triple while NEAR_EMPTY is clear.
module rev_b_hold #(
  parameter bit PACKET = 1'b0,
  parameter bit FEW_WORDS = 1'b0
) (
  input logic        clk,
  input logic [39:0] xbar_word,
  input logic        xbar_valid,
  input logic        phy_tx_ready,
  input logic        max_fill_clear
);

  // Settings
  // Registers without a reset start at any value in the proof and keep it.
  logic [2:0]  rate;
  logic [31:0] triple_value;
  logic [31:0] triple_mask;

  always_ff @(posedge clk) begin
    rate <= rate;
    triple_value <= triple_value;
    triple_mask <= triple_mask;
  end

  // The lane reads the rate only as 22.5 Gbaud or not, so 12 Gbaud stands
  // for the four 8b/10b rates.
  always_comb begin
    assume (rate == (PACKET ? 3'd4 : 3'd3));
  end

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  tx_lane dut (
    .clk(clk),
    .rst_n(started),
    .rate(rate),
    .cfg_sata(1'b0),
    .cfg_triple_value(triple_value),
    .cfg_triple_mask(triple_mask),
    .xbar_word(xbar_word),
    .xbar_valid(xbar_valid),
    .phy_tx_ready(phy_tx_ready),
    .phy_tx_data(),
    .phy_tx_valid(),
    .phy_tx_idle(),
    .events(),
    .fill(),
    .max_fill(),
    .max_fill_clear(max_fill_clear)
  );

  // Six words
  // Two dwords of the triple class, ALIGN(0), a NOTIFY, another primitive
  // and data cover every class of word, at a fraction of the proof's time.
  if (FEW_WORDS) begin : g_few_words
    always_comb begin
      assume (triple_value == 32'h00FE_01BC);
      assume (triple_mask == 32'hFFFF_00FF);
      assume ((xbar_word[35:0] == 36'h1_00FE_01BC) || (xbar_word[35:0] == 36'h1_00FE_02BC)
              || (xbar_word[35:0] == 36'h1_7B4A_4ABC) || (xbar_word[35:0] == 36'h1_0F0F_7FBC)
              || (xbar_word[35:0] == 36'h1_0A0B_0CBC) || (xbar_word[35:0] == 36'h0_1234_5678));
    end
  end

  // Whole packets
  // A cut packet or a word dropped on a full buffer takes dwords out of the
  // far end's stream, which neither the rule nor this watch can see.
  always_comb begin
    assume (!dut.u_elastic.packet_abandon);
    assume (!(dut.u_elastic.in_valid & dut.u_elastic.buffer_full));
  end

  // Triples among the passed dwords
  // Counted by the write side's rule, on passed dwords only.
  logic [35:0] passed;
  logic        passed_triple;
  logic [1:0]  passed_tpos;
  logic [35:0] last_passed;
  logic [1:0]  last_passed_tpos;

  assign passed = dut.u_elastic.pass_word[35:0];
  assign passed_triple = (passed[35:32] == 4'b0001) & (passed[7:0] == 8'hBC)
                         & (((passed[31:0] ^ triple_value) & triple_mask) == 32'd0);

  always_comb begin
    if (!passed_triple) begin
      passed_tpos = 2'd0;
    end else if ((passed == last_passed) && ((last_passed_tpos == 2'd1) || (last_passed_tpos == 2'd2))) begin
      passed_tpos = last_passed_tpos + 2'd1;
    end else begin
      passed_tpos = 2'd1;
    end
  end

  // Insertions between two passed dwords
  // At 22.5 Gbaud an inserted packet is judged by the flags at its start.
  logic insert_plain;
  logic inserted;

  assign insert_plain = dut.u_elastic.take_insert & ~dut.u_elastic.near_empty & ~dut.u_elastic.expire_sas
                        & (~dut.u_elastic.packet | (dut.u_elastic.owed == 2'd0));

  always_ff @(posedge clk) begin
    if (!started) begin
      inserted <= 1'b0;
      last_passed <= 36'd0;
      last_passed_tpos <= 2'd0;
    end else begin
      if (dut.u_elastic.take_pass) begin
        inserted <= 1'b0;
        last_passed <= passed;
        last_passed_tpos <= passed_tpos;
      end else if (dut.u_elastic.take_delete_one | dut.u_elastic.take_delete_four) begin
        inserted <= 1'b0;
        last_passed_tpos <= 2'd0;
      end
      if (insert_plain) begin
        inserted <= 1'b1;
      end
    end
  end

  // Split
  // The write side must see the dword as continuing too, and a dword with
  // the rejoin mark starts a new source, whose packet goes out without the
  // hold.
  always_comb begin
    if (started) begin
      assert (!(inserted & dut.u_elastic.take_pass & (passed_tpos >= 2'd2) & dut.u_elastic.window[0].triple
                & ~dut.u_elastic.window[0].rejoin));
    end
  end

  // Empty window inside a triple
  // At 8b/10b rule 1 inserts on any empty window, so the window must not
  // run empty after the first or second dword of a triple unless
  // NEAR_EMPTY lets the insertion through.
  logic open_empty;

  assign open_empty = dut.u_elastic.queue_room & dut.u_elastic.window_empty & dut.u_elastic.triple_open
                      & ~dut.u_elastic.near_empty;

  always_comb begin
    if (started && !PACKET) begin
      assert (!open_empty);
    end
  end

  // Reach
  // Cases that the bound must reach for the proof to say anything: a hold,
  // at 8b/10b the longest wait of h0, and at 22.5 Gbaud the hold at a
  // packet start with the window empty.
  logic hold;

  assign hold = dut.u_elastic.queue_room & dut.u_elastic.below & dut.u_elastic.triple_hold & ~dut.u_elastic.window_empty;

  always_comb begin
    if (started) begin
      cover (hold);
      if (PACKET) begin
        cover (open_empty & dut.u_elastic.below & ~dut.u_elastic.expire_sas & (dut.u_elastic.phase == 2'd0)
               & (dut.u_elastic.owed == 2'd0));
      end else begin
        cover (dut.u_elastic.head_wait == 4'd15);
      end
    end
  end

endmodule
