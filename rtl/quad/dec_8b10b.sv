// One 8b/10b character decoder with code and disparity checks
module dec_8b10b (
  input  logic [9:0] code,
  input  logic       rd_in,
  output logic [7:0] data,
  output logic       control,
  output logic       code_error,
  output logic       disp_error,
  output logic       rd_out
);

  // Code group letters, a first on the wire
  logic [5:0] six;
  logic [3:0] four;

  assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  // 5b/6b sub-block
  // Every code is listed so that each attribute is a plain function of six
  // bits. seven marks the values whose x.7 takes the alternate 4b code at
  // negative (1) or positive (2) disparity, or may be K.x.7 (3). up and down
  // give the disparity that the sub-block leaves, and with neither it keeps
  // the one it found.
  logic [11:0] six_entry;
  logic [4:0]  low;
  logic [1:0]  seven;
  logic        k28;
  logic        six_from_negative;
  logic        six_from_positive;
  logic        six_up;
  logic        six_down;

  always_comb begin
    case (six)
      //          value  seven  K28   neg   pos   up    down
      6'b000000: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      6'b000001: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      6'b000010: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      6'b000011: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      6'b000100: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      6'b000101: six_entry = {5'd23, 2'd3, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      6'b000110: six_entry = {5'd8 , 2'd0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      6'b000111: six_entry = {5'd7 , 2'd0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
      6'b001000: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      6'b001001: six_entry = {5'd27, 2'd3, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      6'b001010: six_entry = {5'd4 , 2'd0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      6'b001011: six_entry = {5'd20, 2'd1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b001100: six_entry = {5'd24, 2'd0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      6'b001101: six_entry = {5'd12, 2'd0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b001110: six_entry = {5'd28, 2'd0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b001111: six_entry = {5'd28, 2'd0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0};
      6'b010000: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      6'b010001: six_entry = {5'd29, 2'd3, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      6'b010010: six_entry = {5'd2 , 2'd0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      6'b010011: six_entry = {5'd18, 2'd1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b010100: six_entry = {5'd31, 2'd0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      6'b010101: six_entry = {5'd10, 2'd0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b010110: six_entry = {5'd26, 2'd0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b010111: six_entry = {5'd15, 2'd0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
      6'b011000: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      6'b011001: six_entry = {5'd6 , 2'd0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b011010: six_entry = {5'd22, 2'd0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b011011: six_entry = {5'd16, 2'd0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
      6'b011100: six_entry = {5'd14, 2'd2, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b011101: six_entry = {5'd1 , 2'd0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
      6'b011110: six_entry = {5'd30, 2'd3, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
      6'b011111: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
      6'b100000: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      6'b100001: six_entry = {5'd30, 2'd3, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      6'b100010: six_entry = {5'd1 , 2'd0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      6'b100011: six_entry = {5'd17, 2'd1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b100100: six_entry = {5'd16, 2'd0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      6'b100101: six_entry = {5'd9 , 2'd0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b100110: six_entry = {5'd25, 2'd0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b100111: six_entry = {5'd0 , 2'd0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
      6'b101000: six_entry = {5'd15, 2'd0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      6'b101001: six_entry = {5'd5 , 2'd0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b101010: six_entry = {5'd21, 2'd0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b101011: six_entry = {5'd31, 2'd0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
      6'b101100: six_entry = {5'd13, 2'd2, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b101101: six_entry = {5'd2 , 2'd0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
      6'b101110: six_entry = {5'd29, 2'd3, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
      6'b101111: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
      6'b110000: six_entry = {5'd28, 2'd0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
      6'b110001: six_entry = {5'd3 , 2'd0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b110010: six_entry = {5'd19, 2'd0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b110011: six_entry = {5'd24, 2'd0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
      6'b110100: six_entry = {5'd11, 2'd2, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      6'b110101: six_entry = {5'd4 , 2'd0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
      6'b110110: six_entry = {5'd27, 2'd3, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
      6'b110111: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
      6'b111000: six_entry = {5'd7 , 2'd0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1};
      6'b111001: six_entry = {5'd8 , 2'd0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
      6'b111010: six_entry = {5'd23, 2'd3, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
      6'b111011: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
      6'b111100: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
      6'b111101: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
      6'b111110: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
      6'b111111: six_entry = {5'd0 , 2'd0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
      default: six_entry = '0;
    endcase
  end

  assign {low, seven, k28, six_from_negative, six_from_positive, six_up, six_down} = six_entry;

  // 3b/4b sub-block
  // primary and alternate mark the two codes of x.7.
  logic [8:0] four_entry;
  logic [2:0] high;
  logic       four_at_negative;
  logic       four_at_positive;
  logic       four_up;
  logic       four_down;
  logic       primary;
  logic       alternate;

  always_comb begin
    case (four)
      //          value  neg   pos   up    down  prim  alt
      4'b0000: four_entry = {3'd0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
      4'b0001: four_entry = {3'd7, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
      4'b0010: four_entry = {3'd4, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
      4'b0011: four_entry = {3'd3, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
      4'b0100: four_entry = {3'd0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
      4'b0101: four_entry = {3'd2, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
      4'b0110: four_entry = {3'd6, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
      4'b0111: four_entry = {3'd7, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1};
      4'b1000: four_entry = {3'd7, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
      4'b1001: four_entry = {3'd1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
      4'b1010: four_entry = {3'd5, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
      4'b1011: four_entry = {3'd0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
      4'b1100: four_entry = {3'd3, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
      4'b1101: four_entry = {3'd4, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
      4'b1110: four_entry = {3'd7, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
      default: four_entry = {3'd0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
    endcase
  end

  assign {high, four_at_negative, four_at_positive, four_up, four_down, primary, alternate} = four_entry;

  // Columns
  // A code group is valid when an encoder starting at negative or at
  // positive disparity sends it. The 4b sub-block must suit the disparity
  // that the 6b sub-block leaves in that column, and x.7 must use the code
  // that the tables pick for the 6b value.
  logic fits_after_negative;
  logic fits_after_positive;
  logic in_negative_column;
  logic in_positive_column;

  always_comb begin
    if (k28) begin
      fits_after_negative = four_at_negative && !primary;
      fits_after_positive = four_at_positive && !primary;
    end else if (alternate) begin
      fits_after_negative = four_at_negative && seven[0];
      fits_after_positive = four_at_positive && seven[1];
    end else if (primary) begin
      fits_after_negative = four_at_negative && (seven != 2'd1);
      fits_after_positive = four_at_positive && (seven != 2'd2);
    end else begin
      fits_after_negative = four_at_negative;
      fits_after_positive = four_at_positive;
    end
  end

  assign in_negative_column = six_from_negative && (six_up ? fits_after_positive : fits_after_negative);
  assign in_positive_column = six_from_positive && (six_down ? fits_after_negative : fits_after_positive);

  // Results
  // After K28 at positive disparity the 4b column is inverted, which swaps
  // the values 1 and 6, and 2 and 5.
  logic k28_inverted;

  assign k28_inverted = k28 && six_down && (high != 3'd0) && (high != 3'd3) && (high != 3'd4) && (high != 3'd7);
  assign code_error = !(in_negative_column || in_positive_column);
  assign disp_error = !code_error && !(rd_in ? in_positive_column : in_negative_column);
  assign data = code_error ? 8'h00 : {k28_inverted ? ~high : high, low};
  assign control = !code_error && (k28 || (alternate && (seven == 2'd3)));

  // Running disparity
  // The sub-block rule also covers invalid code groups.
  always_comb begin
    if (four_up) begin
      rd_out = 1'b1;
    end else if (four_down) begin
      rd_out = 1'b0;
    end else if (six_up) begin
      rd_out = 1'b1;
    end else if (six_down) begin
      rd_out = 1'b0;
    end else begin
      rd_out = rd_in;
    end
  end

endmodule
