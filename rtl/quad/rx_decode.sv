// Decode and crossbar word of one receive lane.
// At 8b/10b, stage C decodes the aligned dword, counts dwords with errors for
// the lock rules and loads the output register. At 128b/150b the unpacked
// dwords wait in a small queue that sends one a cycle, in order. The lock bit
// rises with the first dword sent and falls in the cycle after the dword that
// completed the error count.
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
  logic primitive_seen;
  logic align_seen;
  logic notify_seen;

  assign primitive_seen = (control == 4'b0001) && (decoded[7:0] == K28_5);
  assign align_seen = primitive_seen && is_align(decoded);
  assign notify_seen = primitive_seen && (decoded[15:8] == NOTIFY_BYTE1);

  // 128b/150b queue
  // Three entries hold the backlog of up to 13 valid words in a row, far
  // more than a PHY at 22.5 Gbaud sends (one word in about two cycles).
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
  logic         dequeue;
  entry_t       head;

  assign dequeue = fill != 2'd0;
  assign head = slot[read_pointer];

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

  // Overflow would need a run of 14 valid words.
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
