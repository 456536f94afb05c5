// Decode and crossbar word of one receive lane.
// At 8b/10b, stage C decodes the aligned dword, counts dwords with errors for
// the lock rules and loads the output register. At 128b/150b the same stage
// sends one unpacked dword a cycle, in order. The oldest waiting dword goes
// first, and with none waiting the new first dword goes straight from the
// unpack registers while any other waits in a small queue. The lock bit
// rises with the first dword sent and falls in the cycle after the dword
// that completed the error count.
module rx_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [39:0] dword_bits,
  input  logic        dword_valid,
  input  logic        dword_first,
  input  logic        unpacked_valid_first,
  input  logic        unpacked_valid_second,
  input  logic        unpacked_start,
  input  logic        unpacked_control,
  input  logic        unpacked_error,
  input  logic        unpacked_final_first,
  input  logic        unpacked_final_second,
  input  logic [31:0] unpacked_second,
  input  logic        idle,
  output logic [39:0] xbar_word,
  output logic        xbar_valid,
  output logic        lock_lost,
  output logic        lock_next,
  output logic [5:0]  dword_events,
  output logic        header_error_event
);

  import rtmr_pkg::*;

  function automatic logic is_align(input logic [31:0] dword);
    is_align = (dword == ALIGN0) || (dword == ALIGN1) || (dword == ALIGN2) || (dword == ALIGN3);
  endfunction

  // 8b/10b characters
  logic [4:0]  rd;
  logic [31:0] decoded;
  logic [3:0]  control;
  logic [3:0]  code_error;
  logic [3:0]  disp_error;
  logic        rd_state;

  // Running disparity restarts from the form of the locking K28.5, whose
  // bit a is 0 at negative disparity and 1 at positive.
  assign rd[0] = dword_first ? dword_bits[0] : rd_state;

  for (genvar i = 0; i < 4; i++) begin : g_char
    dec_8b10b u_dec (
      .code       (dword_bits[10*i +: 10]),
      .rd_in      (rd[i]),
      .data       (decoded[8*i +: 8]),
      .control    (control[i]),
      .code_error (code_error[i]),
      .disp_error (disp_error[i]),
      .rd_out     (rd[i+1])
    );
  end

  // Error count
  logic       take;
  logic       bad;
  logic [1:0] error_count;
  logic [3:0] good_count;
  logic [1:0] error_base;
  logic [3:0] good_base;
  logic       loss;

  assign take = dword_valid && !lock_lost;
  assign bad = (code_error != 4'd0) || (disp_error != 4'd0);
  assign error_base = dword_first ? 2'd0 : error_count;
  assign good_base = dword_first ? 4'd0 : good_count;
  assign loss = take && bad && (error_base == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      rd_state <= 1'b0;
      error_count <= '0;
      good_count <= '0;
      lock_lost <= 1'b0;
    end else begin
      lock_lost <= loss;
      if (take) begin
        rd_state <= rd[4];
        if (bad) begin
          error_count <= error_base + 2'd1;
          good_count <= '0;
        end else if (good_base == 4'd15) begin
          error_count <= '0;
          good_count <= '0;
        end else begin
          error_count <= error_base;
          good_count <= good_base + 4'd1;
        end
      end
    end
  end

  // Primitives at 8b/10b
  // ALIGN and NOTIFY are matched on the code groups, in either disparity,
  // because the decoders and a 32-bit compare in series are too long for one
  // cycle. Both forms of a code group decode to the same byte, and an invalid
  // code group decodes to none of these, which gives the same events as the
  // decoded dword.
  localparam logic [9:0] K28_5_NEGATIVE = 10'b0101111100;
  localparam logic [9:0] K28_5_POSITIVE = 10'b1010000011;
  localparam logic [9:0] D10_2_BOTH = 10'b1010101010;
  localparam logic [9:0] D27_3_NEGATIVE = 10'b1100011011;
  localparam logic [9:0] D27_3_POSITIVE = 10'b0011100100;
  localparam logic [9:0] D07_0_NEGATIVE = 10'b1101000111;
  localparam logic [9:0] D07_0_POSITIVE = 10'b0010111000;
  localparam logic [9:0] D01_3_NEGATIVE = 10'b1100101110;
  localparam logic [9:0] D01_3_POSITIVE = 10'b0011010001;
  localparam logic [9:0] D31_3_NEGATIVE = 10'b1100110101;
  localparam logic [9:0] D31_3_POSITIVE = 10'b0011001010;

  function automatic logic code_is(input logic [9:0] code, input logic [9:0] negative, input logic [9:0] positive);
    code_is = (code == negative) || (code == positive);
  endfunction

  logic [3:1] d27_3_at;
  logic [3:1] d07_0_at;
  logic [3:1] d01_3_at;
  logic       comma_at_0;
  logic [3:0] align_match;
  logic       align_seen;
  logic       notify_seen;

  for (genvar i = 1; i < 4; i++) begin : g_code
    assign d27_3_at[i] = code_is(dword_bits[10*i +: 10], D27_3_NEGATIVE, D27_3_POSITIVE);
    assign d07_0_at[i] = code_is(dword_bits[10*i +: 10], D07_0_NEGATIVE, D07_0_POSITIVE);
    assign d01_3_at[i] = code_is(dword_bits[10*i +: 10], D01_3_NEGATIVE, D01_3_POSITIVE);
  end

  assign comma_at_0 = code_is(dword_bits[9:0], K28_5_NEGATIVE, K28_5_POSITIVE);
  assign align_match[0] = (dword_bits[19:10] == D10_2_BOTH) && (dword_bits[29:20] == D10_2_BOTH) && d27_3_at[3];
  assign align_match[1] = d07_0_at[1] && d07_0_at[2] && d07_0_at[3];
  assign align_match[2] = d01_3_at[1] && d01_3_at[2] && d01_3_at[3];
  assign align_match[3] = d27_3_at[1] && d27_3_at[2] && d27_3_at[3];
  assign align_seen = comma_at_0 && (align_match != 4'd0);
  assign notify_seen = comma_at_0 && code_is(dword_bits[19:10], D31_3_NEGATIVE, D31_3_POSITIVE) && !control[2] && !control[3];

  // 128b/150b queue
  // Both new dwords are always written. With the queue empty the first one
  // leaves at once and the read pointer skips its slot, and a dword waits
  // only behind an older one. Three entries suffice as long as one cycle in
  // every 16 brings no word. At 22.5 Gbaud about every other cycle brings
  // none.
  typedef struct packed {
    logic        final_dword;
    logic        notify;
    logic        align;
    logic        error;
    logic        control;
    logic        start;
    logic [31:0] dword;
  } entry_t;

  entry_t first_entry;
  entry_t second_entry;

  assign first_entry.final_dword = unpacked_final_first;
  assign first_entry.notify = unpacked_control && (dword_bits[15:8] == K28_5) && (dword_bits[23:16] == NOTIFY_BYTE1);
  assign first_entry.align = unpacked_control && is_align(dword_bits[39:8]);
  assign first_entry.error = unpacked_error;
  assign first_entry.control = unpacked_control;
  assign first_entry.start = unpacked_start;
  assign first_entry.dword = dword_bits[39:8];

  assign second_entry.final_dword = unpacked_final_second;
  assign second_entry.notify = unpacked_control && (unpacked_second[7:0] == K28_5) && (unpacked_second[15:8] == NOTIFY_BYTE1);
  assign second_entry.align = unpacked_control && is_align(unpacked_second);
  assign second_entry.error = unpacked_error;
  assign second_entry.control = unpacked_control;
  assign second_entry.start = 1'b0;
  assign second_entry.dword = unpacked_second;

  function automatic logic [1:0] next_slot(input logic [1:0] slot_index);
    next_slot = (slot_index == 2'd2) ? 2'd0 : slot_index + 2'd1;
  endfunction

  entry_t [2:0] slot;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   fill;
  logic         waiting;
  logic         dequeue;
  entry_t       head;

  assign waiting = fill != 2'd0;
  assign dequeue = waiting || unpacked_valid_first;
  assign head = waiting ? slot[read_pointer] : first_entry;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      slot <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (unpacked_valid_first) begin
        slot[write_pointer] <= first_entry;
      end
      if (unpacked_valid_second) begin
        slot[next_slot(write_pointer)] <= second_entry;
      end
      if (unpacked_valid_second) begin
        write_pointer <= next_slot(next_slot(write_pointer));
      end else if (unpacked_valid_first) begin
        write_pointer <= next_slot(write_pointer);
      end
      if (dequeue) begin
        read_pointer <= next_slot(read_pointer);
      end
      fill <= fill + {1'b0, unpacked_valid_first} + {1'b0, unpacked_valid_second} - {1'b0, dequeue};
    end
  end

  // Queue overflow check
  always_ff @(posedge clk) begin
    if (rst_n && !restart) begin
      assert ({1'b0, fill} + {2'b0, unpacked_valid_first} + {2'b0, unpacked_valid_second} - {2'b0, dequeue} <= 3'd3);
    end
  end

  // Output register
  // Only one source is active at a time, because the queue is empty at
  // 8b/10b, take is 0 at 128b/150b and a rate change clears both.
  logic        valid_next;
  logic        lock;
  logic        final_sent;
  logic        word_start;
  logic        word_idle;
  logic        word_error;
  logic [3:0]  word_control;
  logic [31:0] word_data;

  assign valid_next = take || dequeue;
  assign lock_next = !restart && (valid_next || (lock && !lock_lost && !final_sent));

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      word_start <= 1'b0;
      word_error <= 1'b0;
      word_control <= '0;
      word_data <= '0;
      xbar_valid <= 1'b0;
      lock <= 1'b0;
      final_sent <= 1'b0;
      dword_events <= '0;
      header_error_event <= 1'b0;
    end else begin
      if (dequeue) begin
        word_start <= head.start;
        word_control <= {3'b000, head.control};
        word_data <= head.dword;
      end else if (take) begin
        word_start <= 1'b0;
        word_control <= control;
        word_data <= decoded;
      end
      word_error <= dequeue ? head.error : (take && bad);
      xbar_valid <= valid_next;
      lock <= lock_next;
      final_sent <= dequeue && head.final_dword;
      dword_events[EVT_RX_DWORD] <= valid_next;
      dword_events[EVT_RX_CODE_ERR] <= take && (code_error != 4'd0);
      dword_events[EVT_RX_DISP_ERR] <= take && (disp_error != 4'd0);
      dword_events[EVT_RX_LOCK_LOST] <= lock_lost || final_sent;
      dword_events[EVT_RX_ALIGN] <= dequeue ? head.align : (take && align_seen);
      dword_events[EVT_RX_NOTIFY] <= dequeue ? head.notify : (take && notify_seen);
      header_error_event <= dequeue && head.start && head.error;
    end
  end

  // Idle is delayed like the data, and a rate change leaves it alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_idle <= 1'b1;
    end else begin
      word_idle <= idle;
    end
  end

  assign xbar_word = {word_start, word_idle, word_error, lock, word_control, word_data};

endmodule
