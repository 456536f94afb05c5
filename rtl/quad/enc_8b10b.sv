// One 8b/10b character, coded for both running disparities
module enc_8b10b (
  input  logic [7:0] data,
  input  logic       control,
  output logic [9:0] code_negative,
  output logic [9:0] code_positive,
  output logic       flip
);

  logic [4:0] low;
  logic [2:0] high;
  logic       k28;
  logic       k_alternate;

  assign low = data[4:0];
  assign high = data[7:5];
  assign k28 = control & (low == 5'd28);
  assign k_alternate = control & (high == 3'd7) & ((low == 5'd23) | (low == 5'd27) | (low == 5'd28) | (low == 5'd29) | (low == 5'd30));

  // 5b/6b, written abcdei for negative disparity
  logic [6:0] six_entry;
  logic [5:0] six_letters;
  logic       six_unbalanced;
  logic [5:0] six_negative;
  logic [5:0] six_positive;

  always_comb begin
    case (low)
      5'd0: six_entry = 7'b1_100111;
      5'd1: six_entry = 7'b1_011101;
      5'd2: six_entry = 7'b1_101101;
      5'd3: six_entry = 7'b0_110001;
      5'd4: six_entry = 7'b1_110101;
      5'd5: six_entry = 7'b0_101001;
      5'd6: six_entry = 7'b0_011001;
      5'd7: six_entry = 7'b0_111000;
      5'd8: six_entry = 7'b1_111001;
      5'd9: six_entry = 7'b0_100101;
      5'd10: six_entry = 7'b0_010101;
      5'd11: six_entry = 7'b0_110100;
      5'd12: six_entry = 7'b0_001101;
      5'd13: six_entry = 7'b0_101100;
      5'd14: six_entry = 7'b0_011100;
      5'd15: six_entry = 7'b1_010111;
      5'd16: six_entry = 7'b1_011011;
      5'd17: six_entry = 7'b0_100011;
      5'd18: six_entry = 7'b0_010011;
      5'd19: six_entry = 7'b0_110010;
      5'd20: six_entry = 7'b0_001011;
      5'd21: six_entry = 7'b0_101010;
      5'd22: six_entry = 7'b0_011010;
      5'd23: six_entry = 7'b1_111010;
      5'd24: six_entry = 7'b1_110011;
      5'd25: six_entry = 7'b0_100110;
      5'd26: six_entry = 7'b0_010110;
      5'd27: six_entry = 7'b1_110110;
      5'd28: six_entry = 7'b0_001110;
      5'd29: six_entry = 7'b1_101110;
      5'd30: six_entry = 7'b1_011110;
      default: six_entry = 7'b1_101011;
    endcase
  end

  assign six_letters = k28 ? 6'b001111 : six_entry[5:0];
  assign six_unbalanced = k28 | six_entry[6];

  // Letter a goes to bit 0
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      six_negative[i] = six_letters[5 - i];
    end
  end

  // D.07 is balanced but still alternates
  assign six_positive = (six_unbalanced | (low == 5'd7)) ? ~six_negative : six_negative;

  // 3b/4b, written fghj for negative disparity
  logic [3:0] four_entry;
  logic       four_unbalanced;
  logic       four_alternates;
  logic       k28_inverts;
  logic       alternate_negative;
  logic       alternate_positive;
  logic [3:0] four_letters_negative;
  logic [3:0] four_letters_positive;
  logic [3:0] four_negative;
  logic [3:0] four_positive;

  always_comb begin
    case (high)
      3'd0: four_entry = 4'b1011;
      3'd1: four_entry = 4'b1001;
      3'd2: four_entry = 4'b0101;
      3'd3: four_entry = 4'b1100;
      3'd4: four_entry = 4'b1101;
      3'd5: four_entry = 4'b1010;
      3'd6: four_entry = 4'b0110;
      default: four_entry = 4'b1110;
    endcase
  end

  assign four_unbalanced = (high == 3'd0) | (high == 3'd4) | (high == 3'd7);
  assign four_alternates = (high == 3'd0) | (high == 3'd3) | (high == 3'd4);
  assign k28_inverts = k28 & ((high == 3'd1) | (high == 3'd2) | (high == 3'd5) | (high == 3'd6));

  // A7 avoids a run of five after these 6b codes
  assign alternate_negative = k_alternate | (low == 5'd17) | (low == 5'd18) | (low == 5'd20);
  assign alternate_positive = k_alternate | (low == 5'd11) | (low == 5'd13) | (low == 5'd14);

  always_comb begin
    if (high == 3'd7) begin
      four_letters_negative = alternate_negative ? 4'b0111 : 4'b1110;
      four_letters_positive = alternate_positive ? 4'b1000 : 4'b0001;
    end else begin
      four_letters_negative = k28_inverts ? ~four_entry : four_entry;
      four_letters_positive = four_alternates ? ~four_entry : four_entry;
    end
  end

  // Letter f goes to bit 6
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      four_negative[i] = four_letters_negative[3 - i];
      four_positive[i] = four_letters_positive[3 - i];
    end
  end

  // Character for each entry disparity
  assign code_negative[5:0] = six_negative;
  assign code_negative[9:6] = six_unbalanced ? four_positive : four_negative;
  assign code_positive[5:0] = six_positive;
  assign code_positive[9:6] = six_unbalanced ? four_negative : four_positive;
  assign flip = six_unbalanced ^ four_unbalanced;

endmodule
