// Line coding and primitives for the reference model and the testbench
package rtmr_line_pkg;

  // Primitives
  localparam logic [31:0] ALIGN_DWORD [4] = '{32'h7B4A_4ABC, 32'h0707_07BC, 32'h6161_61BC, 32'h7B7B_7BBC};
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] NOTIFY_BYTE1 = 8'h7F;
  localparam logic [3:0] CTL_PRIM = 4'b0001;

  // K28.5 code groups, bit a in bit 0
  localparam logic [9:0] K28_5_NEG = 10'b0101111100;
  localparam logic [9:0] K28_5_POS = 10'b1010000011;

  // 128b/150b headers as {b1, b0}
  localparam logic [1:0] HDR_DATA = 2'b01;
  localparam logic [1:0] HDR_CTRL = 2'b10;

  // Events of a lane
  localparam int EV_RX_DWORD = 0;
  localparam int EV_RX_CODE_ERR = 1;
  localparam int EV_RX_DISP_ERR = 2;
  localparam int EV_RX_LOCK_LOST = 3;
  localparam int EV_RX_ALIGN = 4;
  localparam int EV_RX_NOTIFY = 5;
  localparam int EV_OOB_COMINIT = 6;
  localparam int EV_OOB_COMWAKE = 7;
  localparam int EV_OOB_COMSAS = 8;
  localparam int EV_TX_DWORD = 9;
  localparam int EV_TX_INSERT = 10;
  localparam int EV_TX_DELETE = 11;
  localparam int EV_TX_OVERFLOW = 12;
  localparam int EV_TX_UNDERRUN = 13;
  localparam int EV_RX_HDR_ERR = 14;
  localparam int EV_TRN_CHANGE = 15;

  // Training states
  localparam logic [3:0] ST_WAIT_OOB = 4'd0;
  localparam logic [3:0] ST_COMINIT = 4'd1;
  localparam logic [3:0] ST_COMSAS = 4'd2;
  localparam logic [3:0] ST_COMWAKE = 4'd3;
  localparam logic [3:0] ST_NEGOTIATE = 4'd4;
  localparam logic [3:0] ST_LINKED = 4'd5;

  // 5b/6b codes for negative running disparity, written abcdei from the left
  localparam logic [5:0] SIX_NEG [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};

  // 3b/4b codes for negative running disparity, written fghj from the left
  localparam logic [3:0] FOUR_DATA_NEG [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam logic [3:0] FOUR_CTRL_NEG [8] = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};

  function automatic int ones(input logic [9:0] value, input int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  // Encode one character; disparity 0 is negative
  function automatic logic [9:0] encode_char(input logic [7:0] value, input logic control, input logic rd_in, output logic rd_out);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    logic rd_mid;
    logic [9:0] code;
    x = value[4:0];
    y = value[7:5];
    if (control && x == 5'd28) begin
      six = 6'b001111;
    end else begin
      six = SIX_NEG[x];
    end
    if (rd_in && (ones({4'b0, six}, 6) != 3 || (!control && x == 5'd7))) begin
      six = ~six;
    end
    rd_mid = (ones({4'b0, six}, 6) == 3) ? rd_in : !rd_in;
    if (control) begin
      four = FOUR_CTRL_NEG[y];
    end else if (y == 3'd7 && ((!rd_mid && (x == 5'd17 || x == 5'd18 || x == 5'd20)) || (rd_mid && (x == 5'd11 || x == 5'd13 || x == 5'd14)))) begin
      four = 4'b0111;
    end else begin
      four = FOUR_DATA_NEG[y];
    end
    if (rd_mid && (control || ones({6'b0, four}, 4) != 2 || y == 3'd3)) begin
      four = ~four;
    end
    rd_out = (ones({6'b0, four}, 4) == 2) ? rd_mid : !rd_mid;
    for (int i = 0; i < 6; i++) begin
      code[i] = six[5 - i];
    end
    for (int i = 0; i < 4; i++) begin
      code[6 + i] = four[3 - i];
    end
    return code;
  endfunction

  // Decode tables, filled once by encoding every character with both disparities
  typedef struct packed {
    logic valid;
    logic control;
    logic [7:0] value;
    logic rd_out;
  } decode_entry_t;

  decode_entry_t decode_neg [1024];
  decode_entry_t decode_pos [1024];
  bit tables_ready = 0;

  function automatic bit valid_control(input logic [7:0] value);
    return value[4:0] == 5'd28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
  endfunction

  function automatic void build_tables();
    logic [9:0] code;
    logic rd_out;
    if (tables_ready) begin
      return;
    end
    for (int i = 0; i < 1024; i++) begin
      decode_neg[i] = '0;
      decode_pos[i] = '0;
    end
    for (int control = 0; control < 2; control++) begin
      for (int value = 0; value < 256; value++) begin
        if (control == 1 && !valid_control(8'(value))) begin
          continue;
        end
        code = encode_char(8'(value), control[0], 1'b0, rd_out);
        decode_neg[code] = '{1'b1, control[0], 8'(value), rd_out};
        code = encode_char(8'(value), control[0], 1'b1, rd_out);
        decode_pos[code] = '{1'b1, control[0], 8'(value), rd_out};
      end
    end
    tables_ready = 1;
  endfunction

  // Faults found in the tables: the code groups the specification writes out
  // for K28.5, 268 code groups a disparity, and decoding undoes encoding
  function automatic int table_faults();
    int faults;
    int count_neg;
    int count_pos;
    logic [9:0] code;
    logic rd_out;
    logic rd;
    logic [7:0] value;
    logic control;
    build_tables();
    faults = 0;
    count_neg = 0;
    count_pos = 0;
    for (int i = 0; i < 1024; i++) begin
      count_neg += int'(decode_neg[i].valid);
      count_pos += int'(decode_pos[i].valid);
    end
    if (count_neg != 268 || count_pos != 268) faults++;
    code = encode_char(K28_5, 1'b1, 1'b0, rd_out);
    if (code != K28_5_NEG || K28_5_NEG != {4'b0101, 6'b111100}) faults++;
    code = encode_char(K28_5, 1'b1, 1'b1, rd_out);
    if (code != K28_5_POS) faults++;
    for (int v = 0; v < 256; v++) begin
      for (int start = 0; start < 2; start++) begin
        rd = start[0];
        code = encode_char(8'(v), 1'b0, rd, rd_out);
        if (decode_char(code, rd, value, control) != 0 || value != 8'(v) || control || rd != rd_out) faults++;
      end
    end
    return faults;
  endfunction

  // Encode a dword, byte 0 first
  function automatic logic [39:0] encode_dword(input logic [31:0] dword, input logic [3:0] ctl, inout logic rd);
    logic [39:0] word;
    logic rd_next;
    for (int i = 0; i < 4; i++) begin
      word[10 * i +: 10] = encode_char(dword[8 * i +: 8], ctl[i], rd, rd_next);
      rd = rd_next;
    end
    return word;
  endfunction

  // Decode a character: 0 good, 1 disparity error, 2 invalid code.
  // The running disparity follows the received sub-blocks, so an error
  // leaves it where the bits put it.
  function automatic int decode_char(input logic [9:0] code, inout logic rd, output logic [7:0] value, output logic control);
    decode_entry_t same;
    decode_entry_t other;
    int status;
    int six_ones;
    int four_ones;
    build_tables();
    same = rd ? decode_pos[code] : decode_neg[code];
    other = rd ? decode_neg[code] : decode_pos[code];
    value = 8'h00;
    control = 1'b0;
    status = 2;
    if (same.valid) begin
      value = same.value;
      control = same.control;
      status = 0;
    end else if (other.valid) begin
      value = other.value;
      control = other.control;
      status = 1;
    end
    six_ones = ones({4'b0, code[5:0]}, 6);
    four_ones = ones({6'b0, code[9:6]}, 4);
    if (six_ones > 3) begin
      rd = 1'b1;
    end else if (six_ones < 3) begin
      rd = 1'b0;
    end
    if (four_ones > 2) begin
      rd = 1'b1;
    end else if (four_ones < 2) begin
      rd = 1'b0;
    end
    return status;
  endfunction

  // Code groups used to inject receive errors; both keep the running disparity
  function automatic logic [9:0] invalid_char(input logic rd);
    // a 6b block that is no code, followed by a 4b block of the opposite disparity
    return rd ? 10'b1101_110000 : 10'b0010_001111;
  endfunction

  function automatic bit is_align(input logic [31:0] dword, input logic [3:0] ctl, output logic [1:0] number);
    number = 2'd0;
    if (ctl != CTL_PRIM) begin
      return 0;
    end
    for (int i = 0; i < 4; i++) begin
      if (dword == ALIGN_DWORD[i]) begin
        number = 2'(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit is_primitive(input logic [31:0] dword, input logic [3:0] ctl);
    return ctl == CTL_PRIM && dword[7:0] == K28_5;
  endfunction

  function automatic bit is_notify(input logic [31:0] dword, input logic [3:0] ctl);
    return is_primitive(dword, ctl) && dword[15:8] == NOTIFY_BYTE1;
  endfunction

endpackage
