// Configuration packet handler on cfg_clk. It frames request packets with
// first and last, checks them, hands one good access at a time to the
// crossing and answers every accepted header once, in order. Input words are
// taken only while the answer register is free, so a cut packet can always be
// answered at once while the word that cut it becomes the new header.
module cfg_packet (
  input  logic        clk,
  input  logic        rst_n,

  // Request stream
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_first,
  input  logic        cfg_in_last,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,

  // Answer stream
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_first,
  output logic        cfg_out_last,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  // Access to the crossing
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        answer_valid,
  input  logic [1:0]  answer_status,
  input  logic [31:0] answer_rdata
);

  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [3:0] STATUS_BAD_PACKET = 4'd1;

  typedef enum logic [1:0] {
    IDLE,
    BODY,
    COMPLETE,
    WAIT
  } state_t;

  state_t      state;
  logic [31:0] header;
  logic [1:0]  body_words;
  logic [31:0] wdata;

  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [31:0] out_data;
  logic        second_valid;
  logic [31:0] second_data;

  logic        take;
  logic        cut;
  logic [3:0]  op;
  logic        is_read;
  logic        well_formed;
  logic [1:0]  body_words_next;
  logic [31:0] bad_answer;
  logic [31:0] access_answer;
  logic        with_data;

  // Input handshake
  // Ready and valid fall with the synchronized reset itself, which asserts
  // without waiting for a clock edge. It also stays low for a full cycle
  // after cfg_rst_n rises, which keeps ready low in that cycle.
  assign cfg_in_ready = rst_n & ~out_valid & ((state == IDLE) | (state == BODY));
  assign take = cfg_in_valid & cfg_in_ready;
  assign cut = take & cfg_in_first & (state == BODY);

  // Packet check
  assign op = header[31:28];
  assign is_read = (op == OP_READ);
  assign well_formed = (header[27:24] == 4'd0) &
                       ((is_read & (body_words == 2'd0)) | ((op == OP_WRITE) & (body_words == 2'd1)));
  assign body_words_next = (body_words == 2'd2) ? 2'd2 : body_words + 2'd1;

  // Answer headers
  assign bad_answer = {op, STATUS_BAD_PACKET, header[23:0]};
  assign access_answer = {op, 2'b00, answer_status, header[23:0]};
  assign with_data = is_read & (answer_status == STATUS_DONE);

  // Access
  assign access_valid = (state == COMPLETE) & ~out_valid & well_formed;
  assign access_write = (op == OP_WRITE);
  assign access_addr = header[15:0];
  assign access_wdata = wdata;

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      header <= 32'd0;
      body_words <= 2'd0;
      wdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (take & cfg_in_first) begin
            header <= cfg_in_data;
            body_words <= 2'd0;
            state <= cfg_in_last ? COMPLETE : BODY;
          end
        end
        BODY: begin
          if (cut) begin
            header <= cfg_in_data;
            body_words <= 2'd0;
            state <= cfg_in_last ? COMPLETE : BODY;
          end else if (take) begin
            if (body_words == 2'd0) begin
              wdata <= cfg_in_data;
            end
            body_words <= body_words_next;
            state <= cfg_in_last ? COMPLETE : BODY;
          end
        end
        COMPLETE: begin
          if (!out_valid) begin
            state <= well_formed ? WAIT : IDLE;
          end
        end
        WAIT: begin
          if (answer_valid) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Answer register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_data <= 32'd0;
      second_valid <= 1'b0;
      second_data <= 32'd0;
    end else if (cut) begin
      out_valid <= 1'b1;
      out_first <= 1'b1;
      out_last <= 1'b1;
      out_data <= bad_answer;
    end else if ((state == COMPLETE) & ~out_valid & ~well_formed) begin
      out_valid <= 1'b1;
      out_first <= 1'b1;
      out_last <= 1'b1;
      out_data <= bad_answer;
    end else if ((state == WAIT) & answer_valid) begin
      out_valid <= 1'b1;
      out_first <= 1'b1;
      out_last <= ~with_data;
      out_data <= access_answer;
      second_valid <= with_data;
      if (with_data) begin
        second_data <= answer_rdata;
      end
    end else if (out_valid & cfg_out_ready) begin
      if (second_valid) begin
        out_first <= 1'b0;
        out_last <= 1'b1;
        out_data <= second_data;
        second_valid <= 1'b0;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  assign cfg_out_valid = rst_n & out_valid;
  assign cfg_out_first = out_first;
  assign cfg_out_last = out_last;
  assign cfg_out_data = out_data;

endmodule
