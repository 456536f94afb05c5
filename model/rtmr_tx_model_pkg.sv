// Cycle-exact model of one transmit lane
package rtmr_tx_model_pkg;
  import rtmr_line_pkg::*;

  // A crossbar word with what the model carries beside it
  typedef struct packed {
    logic [39:0] word;
    logic [31:0] arrive;
    logic from_line;
  } xword_t;

  // A buffer entry: the word and its class bits
  typedef struct packed {
    xword_t data;
    logic prim;
    logic align;
    logic [1:0] anum;
    logic skew;
    logic del;
    logic [1:0] tpos;
    logic pstart;
    logic rejoin;
    logic [7:0] ahead;
    logic [1:0] place;
    logic startup;
    logic [15:0] inserts;
  } entry_t;

  // A delivered dword waiting for the encoder or packer
  typedef struct packed {
    logic [31:0] dword;
    logic [3:0] ctl;
    logic [1:0] phase;
    logic [31:0] arrive;
    logic from_line;
    logic buffered;
    logic [7:0] ahead;
    logic [1:0] place;
    logic startup;
    logic [7:0] passed;
  } queued_t;

  // Last bit of a packed dword, for the latency figure
  typedef struct packed {
    logic [31:0] last_bit;
    logic [31:0] arrive;
    logic [7:0] ahead;
    logic [1:0] place;
    logic startup;
    logic [7:0] passed;
  } mark_t;

  // One received dword as presented, with the tags that its latency bound
  // reads at 22.5 Gbaud: entries ahead of its packet at the commit, inserted
  // packets that passed it, its place in the packet, and start-up
  typedef struct packed {
    logic [31:0] arrive;
    logic [31:0] presented;
    logic [7:0] ahead;
    logic [7:0] passed;
    logic [1:0] place;
    logic startup;
  } sample_t;

  localparam int DEPTH = 64;
  localparam int SET_POINT = 8;
  localparam int PACKET_LOW = 4;
  localparam int DELETE_FILL = 6;
  localparam int PACKET_HIGH = 9;
  localparam int WINDOW = 5;
  localparam int PACKER_BITS = 256;
  localparam int POP_BITS = 56;
  localparam int HEAD_WAIT = 15;

  class tx_lane;
    // Settings as the lane sees them
    bit enabled;
    bit sata;
    bit eco;
    logic [2:0] rate;
    logic [2:0] rate_seen;
    logic [31:0] triple_value;
    logic [31:0] triple_mask;

    // Write side
    bit in_valid;
    xword_t in_word;
    entry_t mem [DEPTH];
    int unsigned wr_cnt;
    int unsigned commit_cnt;
    int packet_words;
    bit rejoin_wait;
    bit rejoin_open;
    int inserted_ahead;
    int unsigned fetch_cnt;
    int fill;
    bit above;
    bit high;
    bit refilling;
    bit far_skew;
    bit skew_last;
    bit below;
    bit near_empty;
    int head_wait;
    logic [31:0] last_dword;
    logic [1:0] last_tpos;

    // Head window
    entry_t win [WINDOW];
    int win_count;
    bit pend;
    entry_t pend_entry;

    // Decision state
    int since;
    int rot;
    bit pair;
    int phase;
    int ins;
    int ins_anum;

    // Transmit queue, encoder and packer
    queued_t queue [4];
    int queue_count;
    bit req;
    logic rd;
    logic [PACKER_BITS-1:0] bits;
    int nb;
    longint sent_bits;
    mark_t marks [$];

    // Output register
    bit out_valid;
    logic [39:0] out_data;
    bit out_underrun;

    // Event counts as ranges, so that merged hypotheses keep both ends
    longint count_lo [16];
    longint count_hi [16];

    // Latency of dwords that came from a receive line. Each presented dword
    // leaves a sample for the testbench, which empties the queue.
    int worst_latency;
    sample_t samples [$];
    bit trace_latency;
    string trace_lines [$];

    // Start-up lasts from a reset, an enable, a select change or a rate
    // change until the first packet commit with 4 or more entries ahead, no
    // inserted dword still to be packed and BELOW clear.
    // The entries ahead at later commits are kept as a range.
    bit settled;
    int settled_low;
    int settled_high;
    int unsigned packets_inserted;
    int unsigned packets_packed;
    int forced_inserts;
    int forced_most;

    function new();
      enabled = 0;
      sata = 0;
      eco = 0;
      rate = 3'd0;
      triple_value = 32'hFFFF_FFFF;
      triple_mask = 32'hFFFF_FFFF;
      for (int e = 0; e < 16; e++) begin
        count_lo[e] = 0;
        count_hi[e] = 0;
      end
      worst_latency = -1;
      settled_low = 255;
      settled_high = -1;
      forced_inserts = 0;
      forced_most = 0;
      clear();
    endfunction

    function tx_lane copy();
      tx_lane other = new this;
      return other;
    endfunction

    // Reset state of the data path
    function void clear();
      in_valid = 0;
      in_word = '0;
      wr_cnt = 0;
      commit_cnt = 0;
      packet_words = 0;
      rejoin_wait = 0;
      rejoin_open = 0;
      inserted_ahead = 0;
      fetch_cnt = 0;
      fill = 0;
      above = 0;
      high = 0;
      refilling = 0;
      far_skew = 1;
      skew_last = 1;
      below = 1;
      near_empty = 1;
      head_wait = 0;
      last_dword = '0;
      last_tpos = 2'd0;
      win_count = 0;
      pend = 0;
      pend_entry = '0;
      for (int i = 0; i < WINDOW; i++) begin
        win[i] = '0;
      end
      for (int i = 0; i < 4; i++) begin
        queue[i] = '0;
      end
      since = 0;
      rot = 0;
      pair = 0;
      phase = 0;
      ins = 0;
      ins_anum = 0;
      queue_count = 0;
      req = 0;
      rd = 1'b0;
      bits = '0;
      nb = 0;
      sent_bits = 0;
      marks.delete();
      out_valid = 0;
      out_data = '0;
      out_underrun = 0;
      rate_seen = 3'd0;
      settled = 0;
      packets_inserted = 0;
      packets_packed = 0;
    endfunction

    function void count(int event_id, int amount = 1);
      count_lo[event_id] += amount;
      count_hi[event_id] += amount;
    endfunction

    // Class bits of a word at the write port
    function entry_t classify(xword_t data);
      entry_t entry;
      logic [31:0] dword;
      logic [3:0] ctl;
      logic [1:0] number;
      bit triple;
      dword = data.word[31:0];
      ctl = data.word[35:32];
      entry = '0;
      entry.data = data;
      entry.prim = is_primitive(dword, ctl);
      entry.align = is_align(dword, ctl, number);
      entry.anum = entry.align ? number : 2'd0;
      entry.skew = entry.align || is_notify(dword, ctl);
      entry.del = sata ? entry.align : entry.skew;
      triple = entry.prim && (((dword ^ triple_value) & triple_mask) == 32'h0);
      if (!triple) begin
        entry.tpos = 2'd0;
      end else if (last_dword == dword && (last_tpos == 2'd1 || last_tpos == 2'd2)) begin
        entry.tpos = last_tpos + 2'd1;
      end else begin
        entry.tpos = 2'd1;
      end
      entry.pstart = data.word[39];
      return entry;
    endfunction

    function queued_t inserted(int number);
      queued_t item;
      item = '0;
      item.dword = ALIGN_DWORD[number];
      item.ctl = CTL_PRIM;
      return item;
    endfunction

    function queued_t passed(entry_t entry);
      queued_t item;
      item = '0;
      item.dword = entry.data.word[31:0];
      item.ctl = entry.data.word[35:32];
      item.arrive = entry.data.arrive;
      item.from_line = entry.data.from_line;
      item.buffered = 1'b1;
      item.ahead = entry.ahead;
      item.place = entry.place;
      item.startup = entry.startup;
      item.passed = 8'(16'(packets_inserted) - entry.inserts);
      return item;
    endfunction

    function void note_latency(logic [31:0] arrive, logic [7:0] ahead, logic [1:0] place, logic startup, logic [7:0] passed, longint cycle);
      int latency;
      sample_t sample;
      latency = int'(cycle - longint'(arrive));
      if (latency > worst_latency) begin
        if (trace_latency) trace_lines.push_back($sformatf("latency %0d at cycle %0d (arrived %0d) fill %0d ahead %0d passed %0d dword %0d start-up %0d", latency, cycle, arrive, fill, ahead, passed, place, startup));
        worst_latency = latency;
      end
      sample.arrive = arrive;
      sample.presented = 32'(cycle);
      sample.ahead = ahead;
      sample.passed = passed;
      sample.place = place;
      sample.startup = startup;
      samples.push_back(sample);
    endfunction

    // One cycle. Inputs are those of this cycle: the crossbar word at the
    // lane's north pins and phy_tx_ready. The output register afterwards
    // holds what the lane presents in the next cycle.
    function void step(bit xbar_valid, xword_t xbar_word, bit ready, longint cycle);
      bit write;
      bit abandon;
      bit full;
      int written;
      bit in_lock;
      bit in_pstart;
      int unsigned write_at;
      int unsigned fetch_limit;
      bit fetch_now;
      entry_t read_entry;
      bit decide;
      bit deliver;
      queued_t item;
      int pops;
      int limit;
      bit due;
      bit expire;
      bit next_plain;
      bit started;
      bit committed;
      bit del_ok;
      entry_t h0;
      int h0_present;
      bit hold_for_triple;
      int fill_now;
      queued_t head;
      logic [51:0] chunk;
      int chunk_bits;
      int inserted_now;
      bit short_now;
      bit below_next;
      bit full_now;

      if (!enabled) begin
        clear();
        return;
      end

      // A new rate resets the whole transmit half at the end of this cycle,
      // so this cycle's request and crossbar word are lost as well
      if (rate != rate_seen) begin
        clear();
        rate_seen = rate;
        return;
      end

      // At 22.5 Gbaud BELOW is set in any cycle in which the fill and the
      // inserted dwords still to be packed come under 4, and cleared when a
      // packet is inserted
      inserted_now = inserted_ahead;
      short_now = fill + inserted_ahead < PACKET_LOW;
      full_now = win_count + int'(pend) == WINDOW;

      // Write side. At 22.5 Gbaud only whole packets are kept: words are
      // taken from a packet start on, a packet is read only once its fourth
      // word is written, and a short one is written over. After a word
      // without lock no packet start is taken until the fill is 0.
      write = 0;
      abandon = 0;
      in_lock = in_word.word[36];
      in_pstart = in_word.word[39];
      write_at = wr_cnt;
      full = (rate == 3'd4) ? (fill + packet_words >= DEPTH) : (fill == DEPTH);
      if (in_valid && full) begin
        count(EV_TX_OVERFLOW);
      end
      if (rate == 3'd4) begin
        if (packet_words > 0 && (!in_lock || (in_valid && (in_pstart || full)))) begin
          abandon = 1;
        end
        write = in_valid && !full && in_lock && ((in_pstart && (!rejoin_wait || fill == 0)) || packet_words > 0);
        if (in_pstart) begin
          write_at = commit_cnt;
        end
        fetch_limit = commit_cnt;
      end else begin
        write = in_valid && !full;
        fetch_limit = wr_cnt;
      end

      // Prefetch read
      fetch_now = (fetch_limit != fetch_cnt) && (win_count + int'(pend) < WINDOW);
      read_entry = '0;
      if (fetch_now) begin
        read_entry = mem[fetch_cnt % DEPTH];
      end
      if (write) begin
        entry_t entry;
        entry = classify(in_word);
        entry.rejoin = rate == 3'd4 && in_pstart && (rejoin_wait || rejoin_open);
        if (trace_latency && entry.rejoin) trace_lines.push_back($sformatf("marked packet start at cycle %0d: fill %0d since %0d", cycle, fill, since));
        mem[write_at % DEPTH] = entry;
        last_dword = in_word.word[31:0];
        last_tpos = entry.tpos;
      end

      // Decision
      decide = queue_count <= ((rate == 3'd4) ? 1 : 2);
      started = 0;
      committed = 0;
      deliver = 0;
      item = '0;
      pops = 0;
      h0 = win[0];
      h0_present = win_count;
      limit = sata ? 256 : 2048;
      // At 22.5 Gbaud since moves by four between packet starts. DUE comes
      // two packets before the interval ends and EXPIRE one, so the insertion
      // can wait one packet for the far end's skew packet or a triple's end.
      due = since >= limit - ((rate == 3'd4) ? 8 : 16);
      expire = since >= limit - ((rate == 3'd4) ? 4 : 1);
      next_plain = win_count >= WINDOW && !win[4].skew;
      // At 22.5 Gbaud a deletion also needs since to count from a skew
      // dword of the far end, not from an inserted packet or a rejoin
      del_ok = since < limit / 2 - 16 && (rate != 3'd4 || far_skew);
      hold_for_triple = eco && !sata && win_count > 0 && (h0.tpos == 2'd2 || h0.tpos == 2'd3) && !near_empty && !expire;
      if (decide) begin
        if (rate == 3'd4) begin
          if (ins > 0) begin
            deliver = 1;
            item = inserted(ins_anum);
            ins--;
            count(EV_TX_INSERT);
          end else if (phase > 0) begin
            if (win_count > 0) begin
              deliver = 1;
              item = passed(h0);
              pops = 1;
            end
          end else if (((below || (due && win_count > 0 && !h0.skew && (expire || next_plain))) && !hold_for_triple)
                       || (win_count > 0 && h0.rejoin && !skew_last)) begin
            if (!below && !(win_count > 0 && h0.rejoin && !skew_last)) begin
              forced_inserts++;
              forced_most++;
            end
            started = 1;
            packets_inserted++;
            if (trace_latency) trace_lines.push_back($sformatf("insert at cycle %0d: fill %0d below %0d due %0d expire %0d since %0d window %0d", cycle, fill, below, due, expire, since, win_count));
            deliver = 1;
            item = inserted(rot);
            ins_anum = rot;
            ins = 3;
            inserted_ahead += 4;
            rot = (rot + 1) % 4;
            count(EV_TX_INSERT);
          end else if (win_count == 0) begin
            deliver = 0;
          end else if (high && win_count < 4 && h0.pstart && h0.del && del_ok) begin
            // the deletion waits for the rest of the packet
            deliver = 0;
          end else if (high && win_count >= 4 && h0.pstart && win[0].del && win[1].del && win[2].del && win[3].del && del_ok) begin
            if (trace_latency) trace_lines.push_back($sformatf("delete at cycle %0d: fill %0d since %0d", cycle, fill, since));
            pops = 4;
            count(EV_TX_DELETE, 4);
          end else begin
            deliver = 1;
            item = passed(h0);
            pops = 1;
          end
        end else if (sata) begin
          if (pair) begin
            deliver = 1;
            item = inserted(0);
            pair = 0;
            count(EV_TX_INSERT);
          end else if (win_count == 0 || below || (due && !h0.align)) begin
            deliver = 1;
            item = inserted(0);
            pair = 1;
            count(EV_TX_INSERT);
          end else if (above && win_count >= 2 && win[0].align && win[1].align && del_ok) begin
            pops = 2;
            count(EV_TX_DELETE, 2);
          end else begin
            deliver = 1;
            item = passed(h0);
            pops = 1;
          end
        end else begin
          if (win_count == 0 || ((below || (due && !h0.skew)) && !hold_for_triple)) begin
            deliver = 1;
            item = inserted(rot);
            rot = (rot + 1) % 4;
            count(EV_TX_INSERT);
          end else if (above && h0.del && del_ok) begin
            pops = 1;
            count(EV_TX_DELETE);
          end else begin
            deliver = 1;
            item = passed(h0);
            pops = 1;
          end
        end
      end

      // Interval state follows every delivered dword
      if (deliver) begin
        bit skew_item;
        logic [1:0] number;
        skew_item = is_align(item.dword, item.ctl, number) || is_notify(item.dword, item.ctl);
        if (skew_item) begin
          since = 0;
        end else if (since < 4095) begin
          since++;
        end
        item.phase = 2'(phase);
        phase = (phase + 1) % 4;
        if (rate == 3'd4) begin
          far_skew = item.buffered ? (!h0.rejoin && (h0.skew || far_skew)) : 0;
        end
        skew_last = skew_item;
      end
      if (rate == 3'd4) begin
        below_next = !started && (below || short_now || (decide && !deliver && pops == 4 && fill < PACKET_LOW + 4));
      end else begin
        below_next = fill < SET_POINT;
      end

      // Window: pops leave the front, the read data join behind
      for (int i = 0; i < WINDOW; i++) begin
        if (i + pops < WINDOW) begin
          win[i] = win[i + pops];
        end
      end
      win_count -= pops;
      if (pend) begin
        win[win_count] = pend_entry;
        win_count++;
      end
      if (started && win_count > 0) begin
        win[0].rejoin = 0;
      end
      pend = fetch_now;
      pend_entry = read_entry;
      if (fetch_now) begin
        fetch_cnt++;
      end
      fill_now = fill;
      written = (rate == 3'd4) ? 0 : int'(write);
      if (write) begin
        if (rate == 3'd4 && !in_pstart && packet_words == 3) begin
          commit_cnt = write_at + 1;
          written = 4;
          committed = 1;
          if (!settled && inserted_now == 0 && !below && fill_now >= PACKET_LOW) begin
            settled = 1;
          end
          if (trace_latency) trace_lines.push_back($sformatf("commit at cycle %0d: E %0d start-up %0d since %0d", cycle, fill_now, !settled, since));
          if (settled) begin
            if (fill_now < settled_low) settled_low = fill_now;
            if (fill_now > settled_high) settled_high = fill_now;
          end
          for (int k = 0; k < 4; k++) begin
            mem[(write_at - 32'(k)) % DEPTH].ahead = 8'(fill_now);
            mem[(write_at - 32'(k)) % DEPTH].place = 2'(3 - k);
            mem[(write_at - 32'(k)) % DEPTH].startup = !settled;
            mem[(write_at - 32'(k)) % DEPTH].inserts = 16'(packets_packed);
          end
        end else if (rate != 3'd4) begin
          mem[write_at % DEPTH].ahead = 8'(fill_now);
        end
        packet_words = (rate != 3'd4) ? 0 : (in_pstart ? 1 : (packet_words + 1) % 4);
        wr_cnt = write_at + 1;
      end else if (abandon) begin
        wr_cnt = commit_cnt;
        packet_words = 0;
      end
      if (rate == 3'd4 && in_valid && !in_lock) begin
        rejoin_wait = 1;
      end else if (write && in_pstart) begin
        rejoin_wait = 0;
      end else if (abandon && rejoin_open) begin
        rejoin_wait = 1;
      end
      if (write && in_pstart) begin
        rejoin_open = mem[write_at % DEPTH].rejoin;
      end else if (abandon || committed) begin
        rejoin_open = 0;
      end
      if (rate == 3'd4 && in_valid && !in_lock) begin
        settled = 0;
      end

      // Fill flags come from this cycle's fill. The fill drops on deletions
      // here and when the encoder takes a buffered dword below.
      above = fill > SET_POINT;
      if (rate != 3'd4 || (decide && !deliver && pops == 4) || below_next || fill < DELETE_FILL) begin
        high = 0;
      end else if (committed && !refilling) begin
        high = fill_now > PACKET_HIGH;
      end
      if (decide && !deliver && pops == 4) begin
        refilling = 1;
      end else if (full_now) begin
        refilling = 0;
      end
      below = below_next;
      near_empty = fill <= 2;

      // Insertions while h0 waits, and BELOW at rest after 15 of them
      if (rate == 3'd4 || h0_present == 0 || (decide && pops > 0)) begin
        head_wait = 0;
      end else if (decide && deliver && pops == 0 && head_wait < HEAD_WAIT) begin
        head_wait++;
      end
      if (head_wait == HEAD_WAIT) begin
        below = 0;
      end
      fill = fill_now + written - (deliver ? 0 : pops);

      // Encoder or packer, then the delivered dword joins the queue
      out_valid = 0;
      out_data = '0;
      out_underrun = 0;
      if (rate != 3'd4) begin
        if (req) begin
          if (queue_count > 0) begin
            head = queue[0];
            pop_queue();
            fill -= int'(head.buffered);
          end else begin
            head = inserted(0);
            out_underrun = 1;
            count(EV_TX_UNDERRUN);
          end
          out_data = encode_dword(head.dword, head.ctl, rd);
          out_valid = 1;
          count(EV_TX_DWORD);
          if (head.from_line) begin
            note_latency(head.arrive, head.ahead, head.place, head.startup, head.passed, cycle + 1);
          end
        end
      end else begin
        int nb_now;
        bit req_now;
        nb_now = nb;
        req_now = req;
        if (req) begin
          out_valid = 1;
          if (nb >= 40) begin
            out_data = bits[39:0];
            bits = bits >> 40;
            nb -= 40;
            sent_bits += 40;
          end else begin
            out_underrun = 1;
            count(EV_TX_UNDERRUN);
          end
          while (marks.size() > 0 && longint'(marks[0].last_bit) < sent_bits) begin
            note_latency(marks[0].arrive, marks[0].ahead, marks[0].place, marks[0].startup, marks[0].passed, cycle + 1);
            void'(marks.pop_front());
          end
        end
        if ((req_now ? nb_now < POP_BITS + 40 : nb_now < POP_BITS) && queue_count > 0) begin
          head = queue[0];
          pop_queue();
          fill -= int'(head.buffered);
          inserted_ahead -= int'(!head.buffered);
          if (!head.buffered && head.phase == 2'd3) begin
            packets_packed++;
          end
          if (head.phase == 2'd0) begin
            chunk = {18'b0, head.dword, (head.ctl != 4'd0) ? HDR_CTRL : HDR_DATA};
            chunk_bits = 34;
          end else if (head.phase == 2'd3) begin
            chunk = {20'b0, head.dword};
            chunk_bits = 52;
          end else begin
            chunk = {20'b0, head.dword};
            chunk_bits = 32;
          end
          if (head.from_line) begin
            mark_t mark;
            mark.last_bit = 32'(sent_bits + longint'(nb) + ((head.phase == 2'd0) ? 33 : 31));
            mark.arrive = head.arrive;
            mark.ahead = head.ahead;
            mark.place = head.place;
            mark.startup = head.startup;
            mark.passed = head.passed;
            marks.push_back(mark);
          end
          bits = bits | ({{(PACKER_BITS-52){1'b0}}, chunk} << nb);
          nb += chunk_bits;
          count(EV_TX_DWORD);
        end
      end
      if (deliver) begin
        queue[queue_count] = item;
        queue_count++;
      end
      req = ready;

      // Input register
      in_valid = xbar_valid;
      in_word = xbar_word;
    endfunction

    function void pop_queue();
      for (int i = 0; i < 3; i++) begin
        queue[i] = queue[i + 1];
      end
      queue[3] = '0;
      queue_count--;
    endfunction

    // An entry without its latency tag, which merging leaves aside
    function entry_t untagged(entry_t entry);
      entry.ahead = '0;
      entry.place = '0;
      entry.startup = '0;
      entry.inserts = '0;
      return entry;
    endfunction

    // Same state, counts and latency tags aside, for merging hypotheses
    function bit same_state(tx_lane other);
      bit same;
      int span;
      same = enabled == other.enabled && sata == other.sata && eco == other.eco && rate == other.rate && rate_seen == other.rate_seen;
      same = same && triple_value == other.triple_value && triple_mask == other.triple_mask;
      same = same && in_valid == other.in_valid && (!in_valid || in_word == other.in_word);

      // At 22.5 Gbaud the write side reads the lock bit of a word without
      // valid too, so a select's lock-clear word must not merge away
      same = same && (rate != 3'd4 || in_word.word[36] == other.in_word.word[36]);
      same = same && wr_cnt == other.wr_cnt && commit_cnt == other.commit_cnt && packet_words == other.packet_words && rejoin_wait == other.rejoin_wait && rejoin_open == other.rejoin_open && inserted_ahead == other.inserted_ahead && fetch_cnt == other.fetch_cnt && fill == other.fill;
      same = same && above == other.above && high == other.high && refilling == other.refilling && far_skew == other.far_skew && skew_last == other.skew_last && below == other.below && near_empty == other.near_empty && head_wait == other.head_wait;
      same = same && last_dword == other.last_dword && last_tpos == other.last_tpos;
      same = same && win_count == other.win_count && pend == other.pend;
      same = same && since == other.since && rot == other.rot && pair == other.pair && phase == other.phase;
      same = same && ins == other.ins && ins_anum == other.ins_anum;
      same = same && queue_count == other.queue_count && req == other.req && rd == other.rd && nb == other.nb;
      same = same && out_valid == other.out_valid && out_data == other.out_data;
      same = same && (!pend || untagged(pend_entry) == untagged(other.pend_entry));
      if (!same) begin
        return 0;
      end
      for (int i = 0; i < WINDOW; i++) begin
        if (i < win_count && untagged(win[i]) != untagged(other.win[i])) same = 0;
      end
      for (int i = 0; i < 4; i++) begin
        if (i < queue_count && {queue[i].dword, queue[i].ctl, queue[i].phase, queue[i].arrive, queue[i].from_line, queue[i].buffered}
            != {other.queue[i].dword, other.queue[i].ctl, other.queue[i].phase, other.queue[i].arrive, other.queue[i].from_line, other.queue[i].buffered}) same = 0;
      end
      span = int'(wr_cnt - fetch_cnt);
      for (int i = 0; i < span && i < DEPTH; i++) begin
        if (untagged(mem[(fetch_cnt + 32'(i)) % DEPTH]) != untagged(other.mem[(fetch_cnt + 32'(i)) % DEPTH])) same = 0;
      end
      if (((bits ^ other.bits) & ((256'b1 << nb) - 256'b1)) != '0) same = 0;
      return same;
    endfunction

    // Keep both ends of the counts when two hypotheses merge
    function void absorb(tx_lane other);
      for (int e = 0; e < 16; e++) begin
        if (other.count_lo[e] < count_lo[e]) count_lo[e] = other.count_lo[e];
        if (other.count_hi[e] > count_hi[e]) count_hi[e] = other.count_hi[e];
      end
      if (other.worst_latency > worst_latency) begin
        worst_latency = other.worst_latency;
      end
      if (other.forced_inserts < forced_inserts) begin
        forced_inserts = other.forced_inserts;
      end
      if (other.forced_most > forced_most) begin
        forced_most = other.forced_most;
      end
      if (other.settled_low < settled_low) begin
        settled_low = other.settled_low;
      end
      if (other.settled_high > settled_high) begin
        settled_high = other.settled_high;
      end
    endfunction

  endclass

endpackage
