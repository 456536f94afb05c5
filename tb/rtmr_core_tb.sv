// Top-level testbench of the lane core
module rtmr_core_tb;
  import rtmr_line_pkg::*;
  import rtmr_tx_model_pkg::*;
  import rtmr_rx_model_pkg::*;
  import rtmr_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 16;
  localparam int HISTORY = 1 << 18;
  localparam int MAX_HYPOTHESES = 96;
  localparam int LOCK_BIT = 36;
  localparam longint LOCK_HELD = 64'h7FFF_FFFF_FFFF_FFFF;

  // Ports of the design
  `include "tb/rtmr_core_ports.svh"

  rtmr_core dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .phy_rx_data(phy_rx_data),
    .phy_rx_valid(phy_rx_valid),
    .phy_rx_idle(phy_rx_idle),
    .phy_tx_data(phy_tx_data),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_ready(phy_tx_ready),
    .phy_tx_idle(phy_tx_idle),
    .phy_rate(phy_rate),
    .cfg_in_data(cfg_in_data),
    .cfg_in_first(cfg_in_first),
    .cfg_in_last(cfg_in_last),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_first(cfg_out_first),
    .cfg_out_last(cfg_out_last),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test;
  real period_ns;
  int eco;
  int unsigned seed;
  longint cycle_limit;

  // Error reporting
  int errors;
  int reported;
  int debug;
  int debug_lane;

  function automatic void fail(string message);
    errors++;
    if (reported < 30) begin
      $display("MISMATCH %s cycle %0d: %s", test, cyc, message);
    end
    reported++;
  endfunction

  // Clocks
  real core_high;
  real core_low;

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
  end

  initial begin
    #1;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.0 cfg_clk = ~cfg_clk;
    end
  end

  // Models and stimulus
  rx_lane rx [LANES];
  train_lane trn [LANES];
  phy_source source [LANES];
  phy_sink sink [LANES];
  hypothesis hyps [LANES][$];
  bit lane_failed [LANES];

  longint cyc;

  // Outputs are undefined until a reset has been asserted for this many
  // cycles of its clock ("Resets" in the specification).
  localparam int RESET_SETTLE = 8;
  int cfg_cycles;
  emit_t rx_now [LANES];
  bit rx_now_valid [LANES];
  emit_t rx_prev [LANES];
  bit rx_prev_valid [LANES];

  // Lock bit of each receive lane's crossbar word. It rises with the first
  // word, holds between words, and falls after the last word before a loss
  // of lock or in the cycle after phy_rate moves.
  bit rx_lock [LANES];
  bit rx_lock_prev [LANES];
  longint rx_lock_until [LANES];
  logic [2:0] rx_rate_last [LANES];
  bit rx_restart [LANES];

  bit rx_on [LANES];
  longint rx_on_changed [LANES];
  logic [2:0] trn_rate_seen [LANES];
  int trn_changes_seen [LANES];
  bit rate_check [LANES];

  // Histories for answers that may come from any cycle of a window
  byte fill_lo [LANES][];
  byte fill_hi [LANES][];
  bit idle_hist [LANES][];

  // Stimulus driven in this cycle
  logic [15:0] ready_now;

  // Core reset bookkeeping
  longint core_reset_lo [$];
  longint core_reset_hi [$];

  // Latency at 22.5 Gbaud: the worst counted dword, the worst of the
  // whole run, and the worst dword that an inserted packet passed
  int worst_counted;
  int worst_run;
  int worst_forced;

  // The build's crossbar reach, read from XBAR_REACH
  int reach;
  bit reach_known;

  function automatic int cycle_index();
    return int'(cyc % HISTORY);
  endfunction

  // Core domain: every cycle, read the outputs, drive the inputs, step the models
  always @(negedge core_clk) begin
    core_cycle();
  end

  function automatic void core_cycle();
    bit valid;
    logic [39:0] data;
    bit idle;
    logic [15:0] rx_valid;
    logic [639:0] rx_data;
    logic [15:0] rx_idle;
    logic [15:0] tx_valid_seen;
    logic [639:0] tx_data_seen;
    logic [15:0] tx_idle_seen;
    logic [47:0] rate_seen;

    core_rst_n = core_rst_drive;
    tx_valid_seen = phy_tx_valid;
    tx_data_seen = phy_tx_data;
    tx_idle_seen = phy_tx_idle;
    rate_seen = phy_rate;

    for (int l = 0; l < LANES; l++) begin
      source[l].next(valid, data, idle);
      rx_valid[l] = valid;
      rx_data[40 * l +: 40] = data;
      rx_idle[l] = idle;
      ready_now[l] = sink[l].next();
    end
    phy_rx_valid = rx_valid;
    phy_rx_data = rx_data;
    phy_rx_idle = rx_idle;
    phy_tx_ready = ready_now;

    for (int l = 0; l < LANES; l++) begin
      idle_hist[l][cycle_index()] = rx_idle[l];
      trn[l].step(rx_idle[l], cyc);
      if (rx_valid[l]) begin
        rx[l].receive(rx_data[40 * l +: 40], cyc);
      end
      if (rx[l].lock_event) begin
        if (debug >= 1) $display("cycle %0d lane %0d receive model gains lock", cyc, l);
        rx[l].lock_event = 0;
        trn[l].lock_change(1, cyc);
      end
      if (rx[l].loss_event) begin
        rx[l].loss_event = 0;
        rx_lock_until[l] = rx[l].last_emit;
        trn[l].lock_change(0, cyc);
      end
      follow_training(l);
      rx_now_valid[l] = rx[l].take(cyc, rx_now[l]);
      follow_lock(l, rate_seen[3 * l +: 3]);
      if (rx[l].out.size() > 0 && longint'(rx[l].out[0].cycle) < cyc) begin
        fail($sformatf("lane %0d receive model lost a word", l));
        void'(rx[l].out.pop_front());
      end
    end

    check_buffer_writes();

    for (int l = 0; l < LANES; l++) begin
      drain_cycle(l);
    end

    for (int l = 0; l < LANES; l++) begin
      transmit_cycle(l, ready_now[l], tx_valid_seen[l], tx_data_seen[40 * l +: 40], tx_idle_seen[l]);
      check_rate(l, rate_seen[3 * l +: 3]);
      if (monitor_on[l] && tx_valid_seen[l]) begin
        monitor_word(l, tx_data_seen[40 * l +: 40], underrun_seen[l]);
      end
      stream_cycle(l, rate_seen[3 * l +: 3], tx_valid_seen[l], tx_data_seen[40 * l +: 40]);
    end

    for (int l = 0; l < LANES; l++) begin
      rx_prev[l] = rx_now[l];
      rx_prev_valid[l] = rx_now_valid[l] && rx_on[l];
      rx_lock_prev[l] = rx_lock[l] && rx_on[l];
    end
    if (debug && cyc % 200 == 0) begin
      string line;
      line = "";
      for (int l = 0; l < LANES; l++) line = {line, $sformatf(" %0d", hyps[l].size())};
      $display("cycle %0d hypotheses%s", cyc, line);
    end
    if (cyc >= cycle_limit) begin
      $display("MISMATCH %s: watchdog at cycle %0d", test, cyc);
      $display("BENCH FAIL");
      $finish;
    end
    cyc++;
  endfunction

  function automatic void follow_lock(int l, logic [2:0] rate);
    bit restart;
    restart = rx_restart[l];
    rx_restart[l] = rate != rx_rate_last[l];
    rx_rate_last[l] = rate;
    if (rx_now_valid[l] && rx_on[l]) begin
      rx_lock[l] = 1;
    end else if (restart || cyc > rx_lock_until[l]) begin
      rx_lock[l] = 0;
    end
    if (cyc > rx_lock_until[l]) begin
      rx_lock_until[l] = LOCK_HELD;
    end
  endfunction

  function automatic void clear_lock(int l);
    rx_lock[l] = 0;
    rx_lock_prev[l] = 0;
    rx_lock_until[l] = LOCK_HELD;
  endfunction

  // A rate change of the training model reaches the transmit lane too
  function automatic void follow_training(int l);
    tx_change_t change;
    while (trn_changes_seen[l] < trn[l].changes.size()) begin
      trn_change_t entry;
      entry = trn[l].changes[trn_changes_seen[l]];
      trn_changes_seen[l]++;
      if (entry.value[7:5] != trn_rate_seen[l]) begin
        trn_rate_seen[l] = entry.value[7:5];
        change = '0;
        change.kind = CH_RATE;
        change.value = 32'(entry.value[7:5]);
        change.lo = entry.lo;
        change.hi = entry.hi + 2;
        add_change(l, change);
      end
    end
  endfunction

  function automatic void add_change(int l, tx_change_t change);
    foreach (hyps[l][i]) begin
      hyps[l][i].pending.push_back(change);
    end
  endfunction

  // Apply changes whose window has come, splitting where the cycle is open
  function automatic void expand(hypothesis h, ref hypothesis out [$]);
    hypothesis taken;
    if (h.pending.size() == 0 || longint'(h.pending[0].lo) > cyc) begin
      out.push_back(h);
      return;
    end
    if (longint'(h.pending[0].hi) <= cyc) begin
      h.apply(h.pending.pop_front(), cyc);
      expand(h, out);
      return;
    end
    taken = h.copy();
    taken.apply(taken.pending.pop_front(), cyc);
    out.push_back(h);
    expand(taken, out);
  endfunction

  function automatic bit idle_expected(hypothesis h, int l, output bit value);
    int source_lane;
    int index;
    value = 1'b1;
    if (cyc < h.quiet_idle_until || cyc < 16) begin
      return 0;
    end
    if (!h.model.enabled || !h.select_on) begin
      return 1;
    end
    source_lane = h.select_lane;
    if (cyc < rx_on_changed[source_lane] + 14) begin
      return 0;
    end
    if (!rx_on[source_lane] || !h.alive[source_lane]) begin
      return 1;
    end
    index = int'((cyc - 8) % HISTORY);
    value = idle_hist[source_lane][index];
    return 1;
  endfunction

  function automatic void transmit_cycle(int l, bit ready, bit valid_seen, logic [39:0] data_seen, bit idle_seen);
    hypothesis kept [$];
    hypothesis grown [$];
    hypothesis merged [$];
    bit idle_value;
    int low;
    int high;

    if (debug >= 4 && l == debug_lane) begin
      foreach (hyps[l][i]) begin
        $display("  cycle %0d lane %0d hyp %0d en %0d rate %0d q %0d nb %0d bits %h phase %0d ins %0d win %0d fill %0d pend %0d req %0d out %0d/%h", cyc, l, i,
                 hyps[l][i].model.enabled, hyps[l][i].model.rate, hyps[l][i].model.queue_count, hyps[l][i].model.nb, hyps[l][i].model.bits[119:0],
                 hyps[l][i].model.phase, hyps[l][i].model.ins, hyps[l][i].model.win_count, hyps[l][i].model.fill, hyps[l][i].pending.size(), hyps[l][i].model.req,
                 hyps[l][i].model.out_valid, hyps[l][i].model.out_data);
        $display("    since %0d above %0d below %0d near %0d h0 %h del %0d skew %0d h1 %h rot %0d pair %0d wr %0d fetch %0d", hyps[l][i].model.since,
                 hyps[l][i].model.above, hyps[l][i].model.below, hyps[l][i].model.near_empty, hyps[l][i].model.win[0].data.word,
                 hyps[l][i].model.win[0].del, hyps[l][i].model.win[0].skew, hyps[l][i].model.win[1].data.word, hyps[l][i].model.rot, hyps[l][i].model.pair,
                 hyps[l][i].model.wr_cnt, hyps[l][i].model.fetch_cnt);
      end
    end
    if (debug >= 3 && l == debug_lane && valid_seen) begin
      $display("cycle %0d lane %0d tx %h model %h fill %0d hyps %0d", cyc, l, data_seen, hyps[l][0].model.out_data, hyps[l][0].model.fill, hyps[l].size());
    end
    foreach (hyps[l][i]) begin
      hypothesis h;
      bit match;
      h = hyps[l][i];
      match = h.model.out_valid == valid_seen && h.model.out_data == data_seen;
      if (idle_expected(h, l, idle_value) && idle_value != idle_seen) begin
        match = 0;
      end
      if (cyc < RESET_SETTLE) begin
        match = 1;
      end
      if (match) begin
        kept.push_back(h);
      end
    end
    underrun_seen[l] = (kept.size() > 0) ? kept[0].model.out_underrun : 1'b0;
    if (kept.size() == 0) begin
      hypothesis h;
      h = hyps[l][0];
      if (!lane_failed[l]) begin
        void'(idle_expected(h, l, idle_value));
        fail($sformatf("lane %0d transmit: expected valid %0d data %h idle %0d, seen valid %0d data %h idle %0d (%0d hypotheses)",
                       l, h.model.out_valid, h.model.out_data, idle_value, valid_seen, data_seen, idle_seen, hyps[l].size()));
        lane_failed[l] = 1;
      end
      kept.push_back(h);
    end

    foreach (kept[i]) begin
      expand(kept[i], grown);
    end

    foreach (grown[i]) begin
      hypothesis h;
      bit word_valid;
      xword_t word;
      int source_lane;
      h = grown[i];
      word = '0;
      word_valid = 0;
      if (h.select_on_prev) begin
        source_lane = h.select_lane_prev;
        if (h.alive_prev[source_lane]) begin
          word.word[LOCK_BIT] = rx_lock_prev[source_lane];
        end
        if (rx_prev_valid[source_lane] && h.alive_prev[source_lane]) begin
          word_valid = 1;
          word = rx_prev[source_lane].data;
        end
      end

      // The select register clears lock from a select change up to and with
      // the new source's first valid word
      if (h.select_written_prev) begin
        word.word[LOCK_BIT] = 1'b0;
      end
      h.select_written_prev = h.select_written | (h.select_written_prev & !word_valid);
      h.select_written = 0;
      h.model.step(word_valid, word, ready, cyc);
      h.select_on_prev = h.select_on;
      h.select_lane_prev = h.select_lane;
      h.alive_prev = h.alive;
    end

    foreach (grown[i]) begin
      bit found;
      found = 0;
      foreach (merged[j]) begin
        if (merged[j].same(grown[i])) begin
          merged[j].model.absorb(grown[i].model);
          found = 1;
          break;
        end
      end
      if (!found) begin
        if (merged.size() < MAX_HYPOTHESES) begin
          merged.push_back(grown[i]);
        end else begin
          fail($sformatf("lane %0d: more than %0d open hypotheses", l, MAX_HYPOTHESES));
        end
      end
    end
    hyps[l] = merged;

    // Trace lines wait until one hypothesis is left, so that none comes from
    // a select or enable cycle that the design did not take
    if (merged.size() == 1) begin
      foreach (merged[0].model.trace_lines[k]) $display("%s", merged[0].model.trace_lines[k]);
      merged[0].model.trace_lines.delete();
    end

    low = 127;
    high = 0;
    foreach (merged[i]) begin
      if (merged[i].model.fill < low) low = merged[i].model.fill;
      if (merged[i].model.fill > high) high = merged[i].model.fill;
    end

    // Kept hypotheses presented the same words, so their samples agree
    if (latency_kind[l] != LATENCY_OFF) begin
      foreach (merged[0].model.samples[s]) begin
        latency_sample(l, merged[0].model.samples[s]);
      end
    end
    foreach (merged[i]) begin
      merged[i].model.samples.delete();
    end
    fill_lo[l][cycle_index()] = byte'(low);
    fill_hi[l][cycle_index()] = byte'(high);
    if (l == watch_lane) begin
      longint count_low;
      longint count_high;
      event_expected(l, watch_event, count_low, count_high);
      watch_lo[cycle_index()] = count_low;
      watch_hi[cycle_index()] = count_high;
    end
  endfunction

  // ---------------------------------------------------------------
  // Latency at 22.5 Gbaud

  localparam int LATENCY_OFF = 0;
  localparam int LATENCY_SET_POINT = 1;
  localparam int LATENCY_GAP = 2;
  localparam int LATENCY_RETURN = 3;
  localparam int COUNTED_FLOOR = 1000;
  localparam int BAND_LOW = 3;
  localparam int BAND_HIGH = 9;

  int latency_kind [LANES];
  int lane_counted [LANES];
  int lane_worst_counted [LANES];
  int lane_worst [LANES];
  int lane_passed [LANES];
  int lane_worst_passed [LANES];
  int lane_startup [LANES];
  int lane_margin [LANES];
  int lane_over [LANES];
  sample_t lane_worst_sample [LANES];

  // Return to the set point: from return_from on, the highest E of a
  // dword and the number of such dwords
  longint return_from [LANES];
  int return_high [LANES];
  int return_dwords [LANES];

  // Bound of one dword in whole PHY request slots, with the packer as
  // built (at most 106 bits at the start of a cycle). Dword k of its
  // packet, with E entries ahead of the packet at its commit and P inserted
  // packets passing it afterwards, waits for those bits, its own header and
  // its own dwords up to k.
  function automatic int latency_bound(int ahead, int passed, int place);
    int line_bits;
    int slots;
    line_bits = 150 * (ahead / 4);
    if (ahead % 4 > 0) begin
      line_bits += 32 * (ahead % 4) + 20;
    end
    line_bits += 106 + 150 * passed + 2 + 32 * (place + 1);
    slots = (line_bits + 39) / 40;
    return 6 + 2 * (3 - place) + 4 + ((slots - 1) * 440 + 224) / 225;
  endfunction

  function automatic void latency_sample(int l, sample_t sample);
    int latency;
    int bound;
    latency = int'(sample.presented) - int'(sample.arrive);
    bound = latency_bound(int'(sample.ahead), int'(sample.passed), int'(sample.place));
    // The first dword over its bound is reported, the rest counted. The
    // bound takes the packer at its 106-bit maximum at the commit and rounds
    // every wait up to whole request slots, so the forced case of
    // latency24g_gap comes four to six cycles under it (38 against 42, 44).
    if (latency > bound) begin
      lane_over[l]++;
    end
    if (latency > bound && lane_over[l] == 1) begin
      fail($sformatf("lane %0d: dword %0d of a packet arrived at cycle %0d, presented at %0d: %0d cycles over its bound of %0d (E %0d, P %0d, start-up %0d)",
                     l, sample.place, sample.arrive, sample.presented, latency, bound, sample.ahead, sample.passed, sample.startup));
    end
    if (bound - latency < lane_margin[l]) begin
      lane_margin[l] = bound - latency;
    end
    if (latency > lane_worst[l]) begin
      lane_worst[l] = latency;
      lane_worst_sample[l] = sample;
    end
    if (sample.startup) begin
      lane_startup[l]++;
    end else if (sample.ahead <= 8) begin
      lane_counted[l]++;
      if (latency > lane_worst_counted[l]) lane_worst_counted[l] = latency;
    end
    if (!sample.startup && sample.passed > 0) begin
      lane_passed[l]++;
      if (latency > lane_worst_passed[l]) lane_worst_passed[l] = latency;
    end
    if (latency_kind[l] == LATENCY_SET_POINT) begin
      if (latency > worst_run) worst_run = latency;
      if (!sample.startup && sample.ahead <= 8 && latency > worst_counted) worst_counted = latency;
    end
    if (latency_kind[l] == LATENCY_GAP && !sample.startup && sample.passed > 0 && latency > worst_forced) begin
      worst_forced = latency;
    end
    if (latency_kind[l] == LATENCY_RETURN && longint'(sample.arrive) >= return_from[l]) begin
      return_dwords[l]++;
      if (int'(sample.ahead) > return_high[l]) return_high[l] = int'(sample.ahead);
    end
  endfunction

  // Measure the given lanes from here on
  function automatic void latency_watch(logic [15:0] lanes, int kind);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        latency_kind[l] = kind;
        lane_counted[l] = 0;
        lane_worst_counted[l] = -1;
        lane_worst[l] = -1;
        lane_passed[l] = 0;
        lane_worst_passed[l] = -1;
        lane_startup[l] = 0;
        lane_margin[l] = 1000;
        lane_over[l] = 0;
        lane_worst_sample[l] = '0;
        return_from[l] = LOCK_HELD;
        return_high[l] = -1;
        return_dwords[l] = 0;
        foreach (hyps[l][i]) begin
          hyps[l][i].model.settled_low = 255;
          hyps[l][i].model.settled_high = -1;
          hyps[l][i].model.forced_inserts = 0;
          hyps[l][i].model.forced_most = 0;
        end
      end
    end
  endfunction

  function automatic void latency_report(int l);
    tx_lane m;
    sample_t worst;
    m = hyps[l][0].model;
    worst = lane_worst_sample[l];
    $display("lane %0d: %0d counted dwords, worst %0d; %0d start-up dwords; %0d dwords passed after start-up, worst %0d; E after start-up %0d to %0d; forced insertions %0d",
             l, lane_counted[l], lane_worst_counted[l], lane_startup[l], lane_passed[l], lane_worst_passed[l], m.settled_low, m.settled_high, m.forced_most);
    $display("lane %0d: worst of all %0d cycles against its bound of %0d (E %0d, P %0d, dword %0d, start-up %0d, arrived at cycle %0d); least margin to the bound %0d; %0d dwords over their bound",
             l, lane_worst[l], latency_bound(int'(worst.ahead), int'(worst.passed), int'(worst.place)), worst.ahead, worst.passed, worst.place, worst.startup, worst.arrive, lane_margin[l], lane_over[l]);
  endfunction

  // phy_rate follows the training state
  function automatic void check_rate(int l, logic [2:0] seen);
    bit ok;
    if (!rate_check[l] || cyc < RESET_SETTLE) begin
      return;
    end
    if (!trn[l].enabled) begin
      if (seen != 3'd0 && cyc > rx_on_changed[l] + 8) begin
        fail($sformatf("lane %0d phy_rate %0d while disabled", l, seen));
      end
      return;
    end
    ok = 0;
    if (seen == trn[l].rate && cyc > longint'(trn[l].since_hi) + 3) begin
      ok = 1;
    end
    if (cyc <= longint'(trn[l].since_hi) + 3) begin
      ok = 1;
    end
    if (!ok) begin
      fail($sformatf("lane %0d phy_rate %0d, expected %0d", l, seen, trn[l].rate));
    end
  endfunction

  // ---------------------------------------------------------------
  // Configuration bridge

  class cfg_packet;
    logic [31:0] words [$];
    bit firsts [$];
    bit lasts [$];
    bit answer_expected;
    logic [3:0] op;
    logic [7:0] tag;
    logic [15:0] addr;
    int status_mask;
    bit data_check;
    logic [31:0] expect_data;
    logic [31:0] reset_data;
    bit dynamic;
    bit done;
    int status;
    logic [31:0] data;
    longint accept_cycle;
    longint answer_cycle;
    logic [31:0] wdata;
    int change_id;
    bit unchecked;
    bit strict_status;
  endclass

  cfg_packet send_queue [$];
  cfg_packet answer_queue [$];
  cfg_packet sending;
  int send_index;
  int out_ready_per_thousand;
  rng cfg_random;
  logic [7:0] next_tag;
  bit cfg_rst_hist [4];
  bit answer_open;
  cfg_packet answer_current;
  logic [31:0] held_data;
  logic held_first;
  logic held_last;
  bit held_valid;
  logic cfg_rst_drive;
  logic core_rst_drive;
  bit hold_after_header;
  bit header_held;

  always @(negedge cfg_clk) begin
    cfg_cycle();
  end

  function automatic void cfg_cycle();
    bit ready_seen;
    bit out_valid_seen;
    logic [31:0] out_data_seen;
    bit out_first_seen;
    bit out_last_seen;
    bit reset_recent;
    bit out_ready_now;

    cfg_rst_n = cfg_rst_drive;
    ready_seen = cfg_in_ready;
    out_valid_seen = cfg_out_valid;
    out_data_seen = cfg_out_data;
    out_first_seen = cfg_out_first;
    out_last_seen = cfg_out_last;

    // Ready and answers stay low through reset and one cycle after
    reset_recent = !cfg_rst_hist[0] || !cfg_rst_hist[1];
    if (cfg_cycles < RESET_SETTLE) begin
      ready_seen = 1'b0;
      out_valid_seen = 1'b0;
    end
    cfg_cycles++;
    if (!cfg_rst_n) begin
      answer_queue.delete();
      answer_open = 0;
      sending = null;
    end
    if (reset_recent && ready_seen) begin
      fail("cfg_in_ready is 1 during or right after cfg_rst_n");
    end
    if (reset_recent && out_valid_seen) begin
      fail("cfg_out_valid is 1 during or right after cfg_rst_n");
    end
    cfg_rst_hist[1] = cfg_rst_hist[0];
    cfg_rst_hist[0] = cfg_rst_n;

    // A held answer word must stay until taken
    if (held_valid && !reset_recent && cfg_rst_n) begin
      if (!out_valid_seen || out_data_seen != held_data || out_first_seen != held_first || out_last_seen != held_last) begin
        fail("answer word changed or dropped before it was taken");
      end
    end

    // Request words
    if (sending == null && send_queue.size() > 0) begin
      sending = send_queue.pop_front();
      send_index = 0;
    end
    if (sending != null && hold_after_header && send_index == 1) begin
      header_held = 1;
    end
    if (sending != null && cfg_rst_n && !(hold_after_header && send_index == 1)) begin
      cfg_in_valid = 1'b1;
      cfg_in_data = sending.words[send_index];
      cfg_in_first = sending.firsts[send_index];
      cfg_in_last = sending.lasts[send_index];
      if (ready_seen) begin
        if (send_index == 0) begin
          sending.accept_cycle = cyc;
          if (sending.answer_expected) begin
            answer_queue.push_back(sending);
          end
          expect_read(sending);
        end
        send_index++;
        if (send_index == sending.words.size()) begin
          if (sending.op == 4'h2 && sending.answer_expected && sending.status_mask == 1) begin
            write_accepted(sending);
          end
          sending = null;
        end
      end
    end else begin
      cfg_in_valid = 1'b0;
      cfg_in_data = 32'h0;
      cfg_in_first = 1'b0;
      cfg_in_last = 1'b0;
    end

    // Answer words
    out_ready_now = (out_ready_per_thousand >= 1000) || cfg_random.chance(out_ready_per_thousand);
    cfg_out_ready = out_ready_now;
    held_valid = out_valid_seen && !out_ready_now;
    held_data = out_data_seen;
    held_first = out_first_seen;
    held_last = out_last_seen;
    if (out_valid_seen && out_ready_now && cfg_rst_n && !reset_recent) begin
      take_answer(out_data_seen, out_first_seen, out_last_seen);
    end
  endfunction

  function automatic void take_answer(logic [31:0] word, bit first, bit last);
    cfg_packet p;
    if (!answer_open) begin
      if (!first) begin
        fail($sformatf("answer word %h without first", word));
        return;
      end
      if (answer_queue.size() == 0) begin
        fail($sformatf("answer %h with no request waiting", word));
        return;
      end
      p = answer_queue.pop_front();
      p.status = int'(word[27:24]);
      p.answer_cycle = cyc;
      if (word[31:28] != p.op || word[23:16] != p.tag || word[15:0] != p.addr) begin
        fail($sformatf("answer header %h for request op %h tag %h addr %h", word, p.op, p.tag, p.addr));
      end
      if (p.status == 2 && p.status_mask[0] && !p.strict_status && reset_overlaps(p.accept_cycle, cyc)) begin
        p.done = 1;
        if (!last) begin
          fail($sformatf("answer for %h with status 2 is not a single word", p.addr));
        end
        return;
      end
      if (!p.status_mask[p.status]) begin
        fail($sformatf("answer status %0d for op %h addr %h (allowed mask %b)", p.status, p.op, p.addr, p.status_mask));
      end
      if (p.op == 4'h1 && p.status == 0) begin
        if (last) begin
          fail($sformatf("read answer for %h has no data word", p.addr));
          p.done = 1;
          return;
        end
        answer_current = p;
        answer_open = 1;
        return;
      end
      if (!last) begin
        fail($sformatf("answer for %h with status %0d is not a single word", p.addr, p.status));
      end
      if (p.op == 4'h2 && p.change_id != 0) begin
        write_answered(p);
      end
      p.done = 1;
    end else begin
      p = answer_current;
      answer_open = 0;
      if (first || !last) begin
        fail($sformatf("read data word of %h has first %0d last %0d", p.addr, first, last));
      end
      p.data = word;
      p.answer_cycle = cyc;
      check_read(p);
      p.done = 1;
    end
  endfunction

  // ---------------------------------------------------------------
  // Register model

  logic [31:0] scratch;
  logic [4:0] xbar_sel [LANES];
  logic [8:0] lane_ctrl [LANES];
  logic [19:0] snw_window [LANES];
  logic [31:0] triple_value [LANES];
  logic [31:0] triple_mask [LANES];
  longint max_fill_clear_lo [LANES];
  longint max_fill_clear_hi [LANES];
  logic [31:0] event_base [LANES][16];
  bit event_based [LANES][16];
  logic [31:0] trace_seen [256];

  localparam logic [8:0] LANE_CTRL_RESET = 9'h080;

  function automatic void registers_reset();
    scratch = 32'h0;
    for (int l = 0; l < LANES; l++) begin
      xbar_sel[l] = 5'h0;
      lane_ctrl[l] = LANE_CTRL_RESET;
      snw_window[l] = 20'd1100;
      triple_value[l] = 32'hFFFF_FFFF;
      triple_mask[l] = 32'hFFFF_FFFF;
    end
  endfunction

  // 0 unmapped, 1 read-write or read-only register, 2 event, 3 trace
  function automatic int addr_kind(logic [15:0] addr);
    if (addr == 16'h0000 || addr == 16'h0001 || addr == 16'h0003 || addr == 16'h0004) return 1;
    if (addr >= 16'h0010 && addr <= 16'h001F) return 1;
    if (addr >= 16'h1000 && addr <= 16'h1FFF && addr[7:0] < 8'd6) return 1;
    if (addr >= 16'h2000 && addr <= 16'h20FF) return 2;
    if (addr >= 16'h3000 && addr <= 16'h30FF) return 3;
    return 0;
  endfunction

  // Value of a register that only writes change, or 0 for a dynamic one
  function automatic bit static_value(logic [15:0] addr, output logic [31:0] value, output logic [31:0] reset_value);
    int l;
    value = 32'h0;
    reset_value = 32'h0;
    if (addr == 16'h0000) begin
      value = 32'h5254_4D52;
      reset_value = value;
      return 1;
    end
    if (addr == 16'h0001) begin
      value = scratch;
      return 1;
    end
    if (addr == 16'h0003) begin
      value = reach;
      reset_value = value;
      return reach_known;
    end
    if (addr >= 16'h0010 && addr <= 16'h001F) begin
      value = {27'b0, xbar_sel[addr[3:0]]};
      return 1;
    end
    if (addr >= 16'h1000 && addr <= 16'h1FFF) begin
      l = int'(addr[11:8]);
      case (addr[7:0])
        8'd0: begin
          value = {23'b0, lane_ctrl[l]};
          reset_value = {23'b0, LANE_CTRL_RESET};
          return 1;
        end
        8'd2: begin
          value = {12'b0, snw_window[l]};
          reset_value = 32'd1100;
          return 1;
        end
        8'd3: begin
          value = triple_value[l];
          reset_value = 32'hFFFF_FFFF;
          return 1;
        end
        8'd4: begin
          value = triple_mask[l];
          reset_value = 32'hFFFF_FFFF;
          return 1;
        end
        default: return 0;
      endcase
    end
    return 0;
  endfunction

  function automatic bit reset_overlaps(longint lo, longint hi);
    foreach (core_reset_lo[i]) begin
      if (core_reset_lo[i] <= hi + 8 && core_reset_hi[i] + 8 >= lo) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A training state value that the lane may have held inside a window
  function automatic bit state_possible(int l, logic [7:0] seen, longint lo, longint hi);
    int n;
    n = trn[l].changes.size();
    if (n == 0) begin
      return seen == 8'h00;
    end
    for (int i = 0; i < n; i++) begin
      longint start_lo;
      longint next_hi;
      start_lo = longint'(trn[l].changes[i].lo);
      next_hi = (i + 1 < n) ? longint'(trn[l].changes[i + 1].hi) : hi + 100;
      if (start_lo <= hi + 4 && next_hi + 4 >= lo && seen == trn[l].changes[i].value) begin
        return 1;
      end
      if (i + 1 < n && longint'(trn[l].changes[i + 1].lo) <= hi + 4 && next_hi + 4 >= lo) begin
        if (mixes(seen, trn[l].changes[i].value, trn[l].changes[i + 1].value)) begin
          return 1;
        end
      end
    end
    if (longint'(trn[l].changes[0].hi) + 4 >= lo && seen == 8'h00) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic bit mixes(logic [7:0] seen, logic [7:0] earlier, logic [7:0] later);
    return (seen[7:5] == earlier[7:5] || seen[7:5] == later[7:5]) && (seen[4] == earlier[4] || seen[4] == later[4]) && (seen[3:0] == earlier[3:0] || seen[3:0] == later[3:0]);
  endfunction

  function automatic void check_read(cfg_packet p);
    int l;
    int low;
    int high;
    longint lo;
    longint hi;
    bit reset_near;
    lo = p.accept_cycle;
    hi = p.answer_cycle;
    reset_near = reset_overlaps(lo, hi);
    if (p.data_check) begin
      if (p.data != p.expect_data && !(reset_near && p.data == p.reset_data)) begin
        fail($sformatf("read %h gave %h, expected %h", p.addr, p.data, p.expect_data));
      end
      return;
    end
    if (addr_kind(p.addr) == 2) begin
      int e;
      longint low;
      longint high;
      longint counted;
      l = int'(p.addr[7:4]);
      e = int'(p.addr[3:0]);
      if (l == watch_lane && e == watch_event && event_based[l][e] && !reset_near) begin
        watch_range(lo - 800, hi, low, high);
        counted = longint'(32'(p.data - event_base[l][e]));
        if (counted < low - event_off_hi[l][e] || counted > high - event_off_lo[l][e]) begin
          fail($sformatf("EVENT lane %0d event %0d read %0d under traffic, expected %0d to %0d", l, e, counted, low - event_off_hi[l][e], high - event_off_lo[l][e]));
        end
      end
      return;
    end
    if (!p.dynamic) begin
      return;
    end
    if (p.addr == 16'h0004) begin
      if (p.data[31:9] != 0) begin
        fail($sformatf("TRACE_STATUS %h has unused bits set", p.data));
      end
      return;
    end
    if (p.addr >= 16'h1000 && p.addr <= 16'h1FFF) begin
      l = int'(p.addr[11:8]);
      if (p.addr[7:0] == 8'd1) begin
        if (p.data[31:16] != 0) begin
          fail($sformatf("LANE_STATUS %h has unused bits set", p.data));
        end
        if (!reset_near && !state_possible(l, p.data[7:0], lo, hi)) begin
          fail($sformatf("LANE_STATUS of lane %0d: training state %h not held in cycles %0d to %0d", l, p.data[7:0], lo, hi));
        end
        if (!reset_near && !idle_possible(l, p.data[8], lo, hi)) begin
          fail($sformatf("LANE_STATUS of lane %0d: receive idle %0d not seen in cycles %0d to %0d", l, p.data[8], lo, hi));
        end
        fill_range(l, lo - 6, hi, low, high);
        if (!reset_near && (int'(p.data[15:9]) < low || int'(p.data[15:9]) > high)) begin
          fail($sformatf("LANE_STATUS of lane %0d: fill %0d outside %0d to %0d", l, p.data[15:9], low, high));
        end
        return;
      end
      if (p.addr[7:0] == 8'd5) begin
        if (p.data[31:7] != 0) begin
          fail($sformatf("EB_MAX_FILL %h has unused bits set", p.data));
        end
        fill_range(l, max_fill_clear_hi[l], lo - 6, low, high);
        if (!reset_near && int'(p.data[6:0]) < high) begin
          fail($sformatf("EB_MAX_FILL of lane %0d is %0d, below the fill %0d seen since it was cleared", l, p.data[6:0], high));
        end
        fill_range(l, max_fill_clear_lo[l] - 6, hi, low, high);
        if (!reset_near && int'(p.data[6:0]) > high) begin
          fail($sformatf("EB_MAX_FILL of lane %0d is %0d, above any fill %0d since it was cleared", l, p.data[6:0], high));
        end
      end
    end
  endfunction

  function automatic bit idle_possible(int l, bit seen, longint lo, longint hi);
    for (longint c = lo - 8; c <= hi; c++) begin
      int index;
      index = int'(c % HISTORY);
      if (c >= 0 && c < cyc && idle_hist[l][index] == seen) begin
        return 1;
      end
    end
    return !rx_on[l] && seen;
  endfunction

  function automatic void fill_range(int l, longint lo, longint hi, output int low, output int high);
    low = 127;
    high = 0;
    if (lo < 0) lo = 0;
    if (hi >= cyc) hi = cyc - 1;
    if (hi - lo >= HISTORY) lo = hi - HISTORY + 1;
    for (longint c = lo; c <= hi; c++) begin
      int index;
      index = int'(c % HISTORY);
      if (int'(fill_lo[l][index]) < low) low = int'(fill_lo[l][index]);
      if (int'(fill_hi[l][index]) > high) high = int'(fill_hi[l][index]);
    end
    if (low > high) begin
      low = 0;
    end
  endfunction

  // ---------------------------------------------------------------
  // Configuration accesses

  function automatic cfg_packet make_request(logic [3:0] op, logic [15:0] addr, logic [31:0] wdata);
    cfg_packet p;
    logic [31:0] value;
    logic [31:0] reset_value;
    int kind;
    p = new();
    p.op = op;
    p.tag = next_tag;
    next_tag++;
    p.addr = addr;
    p.answer_expected = 1;
    p.words.push_back({op, 4'h0, p.tag, addr});
    p.firsts.push_back(1'b1);
    p.lasts.push_back(op != 4'h2);
    if (op == 4'h2) begin
      p.words.push_back(wdata);
      p.firsts.push_back(1'b0);
      p.lasts.push_back(1'b1);
    end
    kind = addr_kind(addr);
    p.status_mask = (kind == 0) ? (1 << 3) : (1 << 0);
    p.wdata = wdata;
    return p;
  endfunction

  // Expected read data, taken in request order when the header is accepted
  function automatic void expect_read(cfg_packet p);
    logic [31:0] value;
    logic [31:0] reset_value;
    if (p.op == 4'h1 && p.answer_expected && !p.unchecked && addr_kind(p.addr) == 1) begin
      if (static_value(p.addr, value, reset_value)) begin
        p.data_check = 1;
        p.expect_data = value;
        p.reset_data = reset_value;
      end else begin
        p.dynamic = 1;
      end
    end
  endfunction

  // A packet as given, with the status its answer must carry (-1: none)
  task automatic send_raw(logic [31:0] words [$], bit firsts [$], bit lasts [$], int status);
    cfg_packet p;
    p = new();
    p.words = words;
    p.firsts = firsts;
    p.lasts = lasts;
    p.op = words[0][31:28];
    p.tag = words[0][23:16];
    p.addr = words[0][15:0];
    p.answer_expected = status >= 0;
    p.status_mask = (status >= 0) ? (1 << status) : 0;
    send_queue.push_back(p);
  endtask

  logic [15:0] unmapped [14] = '{16'h0002, 16'h0005, 16'h000F, 16'h0020, 16'h0FFF, 16'h1006, 16'h10FF, 16'h1F3F,
                                 16'h2100, 16'h2FFF, 16'h3100, 16'h4000, 16'h8000, 16'hFFFF};

  task automatic wait_done(cfg_packet p);
    while (!p.done) begin
      @(negedge cfg_clk);
    end
  endtask

  task automatic cfg_write(logic [15:0] addr, logic [31:0] wdata);
    cfg_packet p;
    logic [31:0] value;
    p = make_request(4'h2, addr, wdata);
    send_queue.push_back(p);
    wait_done(p);
  endtask

  task automatic cfg_read(logic [15:0] addr, output logic [31:0] data);
    cfg_packet p;
    p = make_request(4'h1, addr, 32'h0);
    send_queue.push_back(p);
    wait_done(p);
    data = p.data;
  endtask

  task automatic cfg_drain();
    while (send_queue.size() > 0 || sending != null || answer_queue.size() > 0 || answer_open) begin
      @(negedge cfg_clk);
    end
  endtask

  // The model side of a write: register values and the changes the lanes
  // will see, at some cycle between acceptance and the answer
  int change_count;
  bit [15:0] disable_pending;

  function automatic void write_accepted(cfg_packet p);
    tx_change_t change;
    int l;
    logic [15:0] addr;
    logic [31:0] wdata;
    longint lo;
    addr = p.addr;
    wdata = p.wdata;
    lo = cyc;
    change_count++;
    p.change_id = change_count;
    if (addr == 16'h0001) begin
      scratch = wdata;
    end
    if (addr >= 16'h0010 && addr <= 16'h001F) begin
      l = int'(addr[3:0]);
      xbar_sel[l] = wdata[4:0];
      change = '0;
      change.kind = CH_SELECT;
      change.id = 16'(change_count);
      change.value = {27'b0, wdata[4] && (int'(wdata[3:0]) < reach), 4'((4 * (l / 4) + int'(wdata[3:0])) % 16)};
      change.lo = lo;
      change.hi = lo + 2000;
      add_change(l, change);
      stream_select(l);
    end
    if (addr >= 16'h1000 && addr <= 16'h1FFF) begin
      l = int'(addr[11:8]);
      case (addr[7:0])
        8'd0: lane_written(l, wdata[8:0], lo);
        8'd2: begin
          snw_window[l] = wdata[19:0];
          trn[l].window = int'(wdata[19:0]);
        end
        8'd3: begin
          triple_value[l] = wdata;
          foreach (hyps[l][i]) hyps[l][i].model.triple_value = wdata;
        end
        8'd4: begin
          triple_mask[l] = wdata;
          foreach (hyps[l][i]) hyps[l][i].model.triple_mask = wdata;
        end
        8'd5: begin
          max_fill_clear_lo[l] = lo;
          max_fill_clear_hi[l] = lo + 2000;
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void write_answered(cfg_packet p);
    longint hi;
    int l;
    hi = cyc + 3;
    for (int t = 0; t < LANES; t++) begin
      foreach (hyps[t][i]) begin
        foreach (hyps[t][i].pending[j]) begin
          if (int'(hyps[t][i].pending[j].id) == p.change_id && longint'(hyps[t][i].pending[j].hi) > hi) begin
            hyps[t][i].pending[j].hi = hi;
          end
        end
      end
    end
    if (p.addr >= 16'h1000 && p.addr <= 16'h1FFF) begin
      l = int'(p.addr[11:8]);
      if (p.addr[7:0] == 8'd5) begin
        max_fill_clear_hi[l] = hi;
      end
      if (p.addr[7:0] == 8'd0) begin
        rx_on_changed[l] = hi;
        if (disable_pending[l]) begin
          disable_pending[l] = 0;
          rx_on[l] = 0;
          rx[l].enabled = 0;
          rx[l].restart(3'd0);
          clear_lock(l);
        end
        trn[l].settle(hi);
        foreach (hyps[l][i]) begin
          foreach (hyps[l][i].pending[j]) begin
            if (longint'(hyps[l][i].pending[j].hi) > hi + 9) begin
              hyps[l][i].pending[j].hi = hi + 9;
            end
          end
        end
      end
    end
  endfunction

  // LANE_CTRL: settings change only while the lane is disabled or at its enable
  function automatic void lane_written(int l, logic [8:0] value, longint lo);
    tx_change_t change;
    bit was_on;
    bit now_on;
    was_on = lane_ctrl[l][8];
    now_on = value[8];
    lane_ctrl[l] = value;
    trn[l].sata = value[0];
    trn[l].force_rate = value[1];
    trn[l].force_value = value[4:2];
    trn[l].max_rate = value[7:5];
    foreach (hyps[l][i]) begin
      hyps[l][i].model.sata = value[0];
      hyps[l][i].model.eco = (eco != 0);
    end
    if (was_on == now_on) begin
      return;
    end

    // The stream ends with the disable, where a packet may be cut short
    if (!now_on) begin
      stream_armed[l] = 0;
    end
    change = '0;
    change.kind = CH_ENABLE;
    change.id = 16'(change_count);
    change.value = 32'(now_on);
    change.lo = lo;
    change.hi = lo + 2000;
    add_change(l, change);
    trn[l].set_enable(now_on, lo, lo + 2000);
    rx_on_changed[l] = lo + 2000;
    if (now_on) begin
      rx_on[l] = 1;
      rx[l].enabled = 1;
      rx[l].restart(value[1] ? value[4:2] : 3'd0);
      clear_lock(l);
    end else begin
      disable_pending[l] = 1;
      trn_rate_seen[l] = 3'd0;
    end
    for (int t = 0; t < LANES; t++) begin
      change = '0;
      change.kind = CH_SOURCE;
      change.id = 16'(change_count);
      change.value = {24'b0, 4'(l), 3'b0, now_on};
      change.lo = lo;
      change.hi = lo + 2000;
      add_change(t, change);
    end
  endfunction

  // ---------------------------------------------------------------
  // Events

  function automatic void event_expected(int l, int e, output longint low, output longint high);
    low = 0;
    high = 0;
    if (e == EV_TX_DWORD || e == EV_TX_INSERT || e == EV_TX_DELETE || e == EV_TX_OVERFLOW || e == EV_TX_UNDERRUN) begin
      low = 64'h7FFF_FFFF_FFFF;
      high = 0;
      foreach (hyps[l][i]) begin
        if (hyps[l][i].model.count_lo[e] < low) low = hyps[l][i].model.count_lo[e];
        if (hyps[l][i].model.count_hi[e] > high) high = hyps[l][i].model.count_hi[e];
      end
    end else if (e == EV_OOB_COMINIT || e == EV_OOB_COMWAKE || e == EV_OOB_COMSAS) begin
      low = trn[l].events[e];
      high = low;
    end else if (e == EV_TRN_CHANGE) begin
      low = trn[l].events[e];
      high = low + trn[l].optional_changes;
    end else begin
      low = rx[l].events[e];
      high = low;
    end
    low -= event_slack[l][e];
    high += event_slack[l][e];
  endfunction

  longint event_slack [LANES][16];
  longint event_off_lo [LANES][16];
  longint event_off_hi [LANES][16];

  // One transmit counter followed cycle by cycle, for reads that meet flushes
  int watch_lane;
  int watch_event;
  longint watch_lo [];
  longint watch_hi [];

  function automatic void watch_range(longint lo, longint hi, output longint low, output longint high);
    int index;
    if (lo < 0) lo = 0;
    if (hi >= cyc) hi = cyc - 1;
    index = int'(lo % HISTORY);
    low = watch_lo[index];
    index = int'(hi % HISTORY);
    high = watch_hi[index];
  endfunction

  // A counter written under traffic: the count from then on is what the
  // small counter still held at the write plus what came after
  task automatic event_write(int l, int e, logic [31:0] value);
    cfg_packet p;
    longint low;
    longint high;
    p = make_request(4'h2, 16'h2000 + 16'(16 * l + e), value);
    send_queue.push_back(p);
    wait_done(p);
    watch_range(p.accept_cycle - 800, p.answer_cycle, low, high);
    event_base[l][e] = value;
    event_off_lo[l][e] = low;
    event_off_hi[l][e] = high;
    event_based[l][e] = 1;
  endtask

  // Read the counters before traffic so that the checks need not clear them
  task automatic events_baseline(logic [15:0] lanes, logic [15:0] events);
    logic [31:0] value;
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < 16; e++) begin
        if (lanes[l] && events[e]) begin
          cfg_read(16'h2000 + 16'(16 * l + e), value);
          event_base[l][e] = value;
          event_based[l][e] = 1;
          event_expected(l, e, event_off_lo[l][e], event_off_hi[l][e]);
        end
      end
    end
  endtask

  // Compare the counters after traffic has stopped and a flush round has passed
  task automatic events_check(logic [15:0] lanes, logic [15:0] events);
    logic [31:0] value;
    longint low;
    longint high;
    longint counted;
    repeat (900) @(negedge core_clk);
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < 16; e++) begin
        if (lanes[l] && events[e] && event_based[l][e]) begin
          cfg_read(16'h2000 + 16'(16 * l + e), value);
          event_expected(l, e, low, high);
          low -= event_off_hi[l][e];
          high -= event_off_lo[l][e];
          counted = longint'(32'(value - event_base[l][e]));
          if (counted < low || counted > high) begin
            fail($sformatf("EVENT lane %0d event %0d counted %0d, expected %0d to %0d", l, e, counted, low, high));
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Lane control

  function automatic void stop_lane_traffic(int l);
    source[l].running = 0;
    sink[l].set(0);
  endfunction

  // Enable a lane with no traffic, so that every hypothesis comes to the same state
  task automatic lane_start(int l, logic [8:0] settings);
    stop_lane_traffic(l);
    source[l].flush();
    cfg_write(16'h1000 + 16'(l * 256), {23'b0, 1'b1, settings[7:0]});
  endtask

  task automatic lane_stop(int l);
    cfg_write(16'h1000 + 16'(l * 256), {23'b0, 1'b0, lane_ctrl[l][7:0]});
  endtask

  task automatic select(int t, int s);
    cfg_write(16'h0010 + 16'(t), {27'b0, 1'b1, 4'(s)});
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  // Settings word of LANE_CTRL without ENABLE
  function automatic logic [8:0] forced(logic [2:0] rate, bit sata_mode);
    return {1'b0, 3'd4, rate, 1'b1, sata_mode};
  endfunction

  task automatic core_reset(int cycles);
    core_reset_begin();
    repeat (cycles) @(posedge core_clk);
    core_reset_end();
  endtask

  task automatic core_reset_begin();
    @(posedge core_clk);
    core_rst_drive = 1'b0;
    @(negedge core_clk);
    core_reset_lo.push_back(cyc);
    apply_core_reset(cyc, cyc + 8);
  endtask

  task automatic core_reset_end();
    core_rst_drive = 1'b1;
    @(negedge core_clk);
    core_reset_hi.push_back(cyc);
  endtask

  task automatic cfg_reset(int cycles);
    @(posedge cfg_clk);
    cfg_rst_drive = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    cfg_rst_drive = 1'b1;
    @(negedge cfg_clk);
  endtask

  function automatic void apply_core_reset(longint lo, longint hi);
    tx_change_t change;
    registers_reset();
    for (int l = 0; l < LANES; l++) begin
      change = '0;
      change.kind = CH_ENABLE;
      change.value = 0;
      change.lo = lo;
      change.hi = hi;
      add_change(l, change);
      change.kind = CH_SELECT;
      change.value = 0;
      add_change(l, change);
      rx_on[l] = 0;
      rx_on_changed[l] = hi;
      rx[l].enabled = 0;
      clear_lock(l);
      stream_armed[l] = 0;
      trn[l].set_enable(0, lo, hi);
      trn[l].changes.delete();
      trn_changes_seen[l] = 0;
      trn_rate_seen[l] = 3'd0;
      foreach (hyps[l][i]) begin
        hyps[l][i].model.triple_value = 32'hFFFF_FFFF;
        hyps[l][i].model.triple_mask = 32'hFFFF_FFFF;
        hyps[l][i].model.sata = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // Start-up

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    if (!$value$plusargs("eco=%d", eco)) eco = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("debug=%d", debug)) debug = 0;
    if (!$value$plusargs("debug_lane=%d", debug_lane)) debug_lane = 0;
    core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low = period_ns - core_high;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 60000;
    errors = 0;
    reported = 0;
    cyc = 0;
    worst_counted = -1;
    worst_run = -1;
    worst_forced = -1;
    reach = 16;
    reach_known = 0;
    watch_lane = -1;
    watch_event = EV_TX_DWORD;
    watch_lo = new[HISTORY];
    watch_hi = new[HISTORY];
    hold_after_header = 0;
    header_held = 0;
    next_tag = 8'h01;
    change_count = 0;
    disable_pending = '0;
    out_ready_per_thousand = 1000;
    cfg_random = new(seed * 7 + 3);
    answer_open = 0;
    sending = null;
    for (int i = 0; i < 4; i++) cfg_rst_hist[i] = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      hypothesis h;
      rx[l] = new(l);
      trn[l] = new(l);
      source[l] = new(l, seed * 1000 + 17 * l + 1);
      sink[l] = new(seed * 2000 + 31 * l + 5);
      h = new();
      h.model.trace_latency = (debug >= 2) && (l == debug_lane);
      h.alive = '1;
      h.alive_prev = '1;
      hyps[l].push_back(h);
      lane_failed[l] = 0;
      latency_kind[l] = LATENCY_OFF;
      rate_check[l] = 1;
      rx_on[l] = 0;
      rx_on_changed[l] = 0;
      trn_rate_seen[l] = 3'd0;
      trn_changes_seen[l] = 0;
      rx_now_valid[l] = 0;
      rx_prev_valid[l] = 0;
      clear_lock(l);
      rx_rate_last[l] = 3'd0;
      rx_restart[l] = 0;
      fill_lo[l] = new[HISTORY];
      fill_hi[l] = new[HISTORY];
      idle_hist[l] = new[HISTORY];
      target_rate[l] = -1;
      negotiating[l] = 0;
      rate_followed[l] = 3'd0;
      rate_moved[l] = 0;
      monitor_on[l] = 0;
      stream_rate[l] = 3'd0;
      stream_armed[l] = 0;
      max_fill_clear_lo[l] = 0;
      max_fill_clear_hi[l] = 0;
      for (int e = 0; e < 16; e++) begin
        event_slack[l][e] = 0;
        event_off_lo[l][e] = 0;
        event_off_hi[l][e] = 0;
        event_based[l][e] = 0;
      end
    end
    registers_reset();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_rst_drive = 1'b0;
    cfg_rst_drive = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    phy_rx_data = '0;
    phy_rx_valid = '0;
    phy_rx_idle = '1;
    phy_tx_ready = '0;
    cfg_in_data = '0;
    cfg_in_first = 1'b0;
    cfg_in_last = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b0;
    core_reset_lo.push_back(0);

    repeat (8) @(negedge cfg_clk);
    @(posedge core_clk);
    core_rst_drive = 1'b1;
    @(negedge core_clk);
    core_reset_hi.push_back(cyc);
    @(posedge cfg_clk);
    cfg_rst_drive = 1'b1;
    repeat (4) @(negedge cfg_clk);

    if (table_faults() != 0) begin
      fail("8b/10b tables disagree with the code groups of the specification");
    end
    trace_restart();
    begin
      logic [31:0] value;
      cfg_read(16'h0003, value);
      reach = int'(value);
      if (reach < 8 || reach > 16) begin
        fail($sformatf("XBAR_REACH is %0d, outside 8 to 16", reach));
        reach = 16;
      end
      reach_known = 1;
    end
    run_tests();

    cfg_drain();
    wait_cycles(20);
    if (worst_counted >= 0) begin
      $display("FIGURE rx_to_tx_cycles %0d", worst_counted);
    end
    if (worst_run >= 0) begin
      $display("FIGURE rx_to_tx_cycles_run %0d", worst_run);
    end
    if (worst_forced >= 0) begin
      $display("FIGURE rx_to_tx_cycles_forced %0d", worst_forced);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // ---------------------------------------------------------------
  // Trace checking

  int trace_next;
  int trace_matched [LANES];
  longint origin_lo;
  longint origin_hi;

  function automatic void trace_restart();
    trace_next = 0;
    origin_lo = -64'sd1000000000;
    origin_hi = 64'sd1000000000;
    for (int l = 0; l < LANES; l++) begin
      trace_matched[l] = 0;
    end
  endfunction

  // One entry against the change it stands for: the counter origin must fit
  function automatic void trace_time(int l, logic [31:0] entry, trn_change_t change);
    longint stamp;
    longint low;
    longint high;
    stamp = longint'(entry[31:12]);
    low = longint'(change.lo) - stamp - 1;
    high = longint'(change.hi) - stamp + 1;
    if (low > origin_lo) origin_lo = low;
    if (high < origin_hi) origin_hi = high;
    if (origin_lo > origin_hi) begin
      fail($sformatf("trace entry %h of lane %0d: timestamp %0d does not fit cycles %0d to %0d with the earlier entries", entry, l, stamp, change.lo, change.hi));
      origin_lo = low;
      origin_hi = high;
    end
  endfunction

  // Read the new trace entries and match them, lane by lane, to the model
  task automatic trace_check(bit allow_loss, output logic [31:0] entries [$]);
    logic [31:0] status;
    logic [31:0] entry;
    int index;
    int count;
    entries.delete();
    cfg_read(16'h0004, status);
    index = int'(status[7:0]);
    count = (index - trace_next + 256) % 256;
    for (int k = 0; k < count; k++) begin
      cfg_read(16'h3000 + 16'((trace_next + k) % 256), entry);
      entries.push_back(entry);
      trace_seen[(trace_next + k) % 256] = entry;
    end
    trace_next = index;
    for (int l = 0; l < LANES; l++) begin
      int i;
      int n;
      logic [7:0] earlier;
      n = trn[l].changes.size();
      i = trace_matched[l];
      earlier = (i > 0) ? trn[l].changes[i - 1].value : 8'h00;
      foreach (entries[k]) begin
        bit placed;
        if (int'(entries[k][11:8]) != l) begin
          continue;
        end
        placed = 0;
        while (!placed) begin
          if (i < n && entries[k][7:0] == trn[l].changes[i].value) begin
            trace_time(l, entries[k], trn[l].changes[i]);
            earlier = trn[l].changes[i].value;
            i++;
            placed = 1;
          end else if (i < n && mixes(entries[k][7:0], earlier, trn[l].changes[i].value)) begin
            // a field that settled a cycle before the others
            placed = 1;
          end else if (i < n && trn[l].changes[i].optional) begin
            // replaced while it waited for the trace
            earlier = trn[l].changes[i].value;
            i++;
          end else if (allow_loss) begin
            int j;
            j = i;
            while (j < n && entries[k][7:0] != trn[l].changes[j].value) j++;
            if (j < n) begin
              earlier = trn[l].changes[j].value;
              i = j + 1;
            end else begin
              fail($sformatf("trace entry %h of lane %0d matches no change of the lane", entries[k], l));
            end
            placed = 1;
          end else begin
            fail($sformatf("trace entry %h of lane %0d, expected state %h", entries[k], l, (i < n) ? trn[l].changes[i].value : 8'hxx));
            placed = 1;
          end
        end
      end
      while (i < n && trn[l].changes[i].optional) begin
        i++;
      end
      if (i < n && !allow_loss) begin
        fail($sformatf("lane %0d: trace lacks state %h and %0d more", l, trn[l].changes[i].value, n - i - 1));
        i = n;
      end
      if (allow_loss) begin
        i = n;
      end
      trace_matched[l] = i;
    end
  endtask

  // ---------------------------------------------------------------
  // Independent checks of the transmitted stream at 8b/10b

  bit monitor_on [LANES];
  bit underrun_seen [LANES];
  logic monitor_rd [LANES];
  int monitor_since [LANES];
  int monitor_run [LANES];
  int monitor_longest [LANES];

  function automatic void monitor_start(int l);
    monitor_on[l] = 1;
    monitor_rd[l] = 1'b0;
    monitor_since[l] = -1;
    monitor_run[l] = -1;
    monitor_longest[l] = 0;
  endfunction

  // An underrun answer is a lone ALIGN(0) by the specification, so it is
  // left out of the SATA pair count. The count starts at the first other
  // dword, because the receiver locks on the second ALIGN of the far end's
  // first pair and sends that ALIGN alone.
  function automatic void monitor_word(int l, logic [39:0] data, bit underrun);
    logic [31:0] dword;
    logic [3:0] ctl;
    logic [7:0] value;
    logic control;
    logic [1:0] number;
    int status;
    bit skew;
    bit align;
    int limit;
    for (int i = 0; i < 4; i++) begin
      status = decode_char(data[10 * i +: 10], monitor_rd[l], value, control);
      if (status != 0) begin
        fail($sformatf("lane %0d sent character %b with %s", l, data[10 * i +: 10], (status == 1) ? "the wrong disparity" : "no valid code"));
        monitor_on[l] = 0;
        return;
      end
      dword[8 * i +: 8] = value;
      ctl[i] = control;
    end
    drain_word(l, dword, ctl);
    align = is_align(dword, ctl, number);
    skew = align || is_notify(dword, ctl);
    limit = lane_ctrl[l][0] ? 256 : 2048;
    if (skew) begin
      if (monitor_since[l] > monitor_longest[l]) monitor_longest[l] = monitor_since[l];
      if (monitor_since[l] > limit) begin
        fail($sformatf("lane %0d sent %0d dwords between clock skew primitives", l, monitor_since[l]));
      end
      monitor_since[l] = 0;
    end else if (monitor_since[l] >= 0) begin
      monitor_since[l]++;
    end
    if (lane_ctrl[l][0] && !underrun) begin
      if (align) begin
        if (monitor_run[l] >= 0) begin
          monitor_run[l]++;
        end
      end else begin
        if (monitor_run[l] > 0 && monitor_run[l] % 2 != 0) begin
          fail($sformatf("lane %0d sent a run of %0d SATA ALIGNs", l, monitor_run[l]));
        end
        monitor_run[l] = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // Independent check of the transmitted stream at 22.5 Gbaud

  // The check reads phy_tx_data and the far ends' own packets, never the
  // model. It runs on a lane at phy_rate 4 whose sink keeps the request rule,
  // and starts again whenever phy_rate comes to 4, which covers a reset, an
  // enable and a change of rate. The first answer that is not all zeros
  // starts the first packet at its bit 0.
  typedef struct {
    int lane;
    int next;
  } stream_source_t;

  localparam int STREAM_MARGIN = 8;

  bit stream_armed [LANES];
  bit stream_started [LANES];
  bit stream_failed [LANES];
  int stream_settle [LANES];
  logic [2:0] stream_rate [LANES];
  logic [189:0] stream_bits [LANES];
  int stream_count [LANES];
  stream_source_t stream_sources [LANES][$];
  longint stream_packets [LANES];
  longint stream_inserted [LANES];
  longint stream_missing [LANES];
  longint stream_lost [LANES];
  int stream_gap [LANES];
  int stream_longest_gap [LANES];
  bit [15:0] stream_seen;

  function automatic void stream_clear_counts();
    stream_seen = '0;
    for (int l = 0; l < LANES; l++) begin
      stream_packets[l] = 0;
      stream_inserted[l] = 0;
      stream_missing[l] = 0;
      stream_lost[l] = 0;
      stream_longest_gap[l] = -1;
    end
  endfunction

  function automatic int source_of(int l);
    if (!xbar_sel[l][4] || int'(xbar_sel[l][3:0]) >= reach) begin
      return -1;
    end
    return (4 * (l / 4) + int'(xbar_sel[l][3:0])) % 16;
  endfunction

  // A source may have sent a few packets that are still on their way
  function automatic void stream_add_source(int l, int source_lane);
    stream_source_t entry;
    if (source_lane < 0) begin
      return;
    end
    entry.lane = source_lane;
    entry.next = source[source_lane].packet_log.size() - STREAM_MARGIN;
    if (entry.next < 0) entry.next = 0;
    stream_sources[l].push_back(entry);
  endfunction

  function automatic void stream_restart(int l);
    stream_armed[l] = 1;
    stream_started[l] = 0;
    stream_failed[l] = 0;
    stream_settle[l] = 3;
    stream_bits[l] = '0;
    stream_count[l] = 0;
    stream_gap[l] = -1;
    stream_sources[l].delete();
    stream_add_source(l, source_of(l));
  endfunction

  // A new select adds a source. The old one stays until a packet of the new one is seen.
  function automatic void stream_select(int l);
    stream_add_source(l, source_of(l));
  endfunction

  function automatic void stream_fail(int l, string message);
    fail($sformatf("lane %0d stream: %s", l, message));
    stream_failed[l] = 1;
  endfunction

  function automatic void stream_cycle(int l, logic [2:0] rate, bit valid, logic [39:0] data);
    logic [2:0] rate_before;
    rate_before = stream_rate[l];
    stream_rate[l] = rate;
    if (rate != 3'd4 || cyc < RESET_SETTLE) begin
      stream_armed[l] = 0;
      return;
    end
    if (rate_before != 3'd4) begin
      stream_restart(l);
    end
    if (!sink[l].keeps_rule) begin
      stream_armed[l] = 0;
    end
    if (!stream_armed[l] || stream_failed[l]) begin
      return;
    end

    // Answers to requests made before the rate came are not looked at
    if (stream_settle[l] > 0) begin
      stream_settle[l]--;
      return;
    end
    if (!valid) begin
      return;
    end
    if (!stream_started[l]) begin
      if (data == '0) begin
        return;
      end
      stream_started[l] = 1;
    end else if (data == '0) begin
      stream_fail(l, $sformatf("all-zero answer inside the stream, after packet %0d", stream_packets[l]));
      return;
    end
    stream_seen[l] = 1;
    stream_bits[l][stream_count[l] +: 40] = data;
    stream_count[l] += 40;
    if (stream_count[l] >= 150) begin
      stream_packet(l, stream_bits[l][149:0]);
      stream_bits[l] = stream_bits[l] >> 150;
      stream_count[l] -= 150;
    end
  endfunction

  function automatic bit inserted_packet(logic [127:0] dwords);
    logic [1:0] number;
    if (!is_align(dwords[31:0], CTL_PRIM, number)) begin
      return 0;
    end
    return dwords == {4{dwords[31:0]}};
  endfunction

  function automatic void stream_packet(int l, logic [149:0] packet);
    logic [1:0] header;
    logic [127:0] dwords;
    bit control;
    logic [1:0] number;
    header = packet[1:0];
    dwords = packet[129:2];
    if (header != HDR_DATA && header != HDR_CTRL) begin
      stream_fail(l, $sformatf("packet %0d has header %b (dwords %h)", stream_packets[l], header, dwords));
      return;
    end
    if (packet[149:130] != '0) begin
      stream_fail(l, $sformatf("packet %0d has FEC bits %h, not zeros", stream_packets[l], packet[149:130]));
      return;
    end
    control = header == HDR_CTRL;
    stream_packets[l]++;

    // Distance between clock skew dwords
    for (int i = 0; i < 4; i++) begin
      if (control && (is_align(dwords[32 * i +: 32], CTL_PRIM, number) || is_notify(dwords[32 * i +: 32], CTL_PRIM))) begin
        if (stream_gap[l] > stream_longest_gap[l]) stream_longest_gap[l] = stream_gap[l];
        stream_gap[l] = 0;
      end else if (stream_gap[l] >= 0) begin
        stream_gap[l]++;
      end
    end

    // An ALIGN packet may be inserted or the source's own, and is not
    // matched, because a later packet of the source passes over it anyway
    if (control && inserted_packet(dwords)) begin
      stream_inserted[l]++;
      join_inserted(l);
      return;
    end

    // Otherwise the next packets of the source, some perhaps left out
    foreach (stream_sources[l][i]) begin
      int source_lane;
      source_lane = stream_sources[l][i].lane;
      for (int k = stream_sources[l][i].next; k < source[source_lane].packet_log.size(); k++) begin
        if (source[source_lane].packet_log[k] == {control, dwords}) begin
          stream_missing[l] += k - stream_sources[l][i].next;
          for (int j = stream_sources[l][i].next; j < k; j++) begin
            if (!source[source_lane].packet_log[j][128]) stream_lost[l]++;
          end
          stream_sources[l][i].next = k + 1;
          join_passed(l, source_lane, k);
          for (int j = 0; j < i; j++) begin
            void'(stream_sources[l].pop_front());
          end
          return;
        end
      end
    end
    if (stream_sources[l].size() == 0) begin
      stream_fail(l, $sformatf("packet %0d (header %b, dwords %h) without a source is not an ALIGN packet", stream_packets[l], header, dwords));
    end else begin
      stream_fail(l, $sformatf("packet %0d (header %b, dwords %h) is no later packet of source lane %0d nor an inserted ALIGN packet",
                               stream_packets[l], header, dwords, stream_sources[l][$].lane));
    end
  endfunction

  function automatic void stream_report();
    for (int l = 0; l < LANES; l++) begin
      if (stream_seen[l]) begin
        $display("%s: lane %0d stream of %0d packets, %0d ALIGN packets, %0d source packets passed over, clock skew dwords at most %0d apart",
                 test, l, stream_packets[l], stream_inserted[l], stream_missing[l], stream_longest_gap[l]);
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // The interval after a select change at 22.5 Gbaud

  // Since starts again at the join, so no packet may be inserted for the
  // interval before the new source's first skew packet has reached the
  // line or been deleted. Packets inserted while the fill comes back, over
  // the new source's first JOIN_SETTLE packets, are left out.
  localparam int JOIN_SETTLE = 48;

  int join_lane [LANES] = '{default: -1};
  int join_from [LANES];
  int join_scan [LANES];
  int join_seen [LANES];
  longint join_change [LANES];
  bit join_closed [LANES];
  bit join_failed [LANES];

  function automatic void join_open(int l, int source_lane);
    join_lane[l] = source_lane;
    join_from[l] = source[source_lane].packet_log.size() - STREAM_MARGIN;
    if (join_from[l] < 0) join_from[l] = 0;
    join_scan[l] = join_from[l];
    join_seen[l] = 0;
    join_change[l] = stream_packets[l];
    join_closed[l] = 0;
    join_failed[l] = 0;
  endfunction

  function automatic bit skew_packet(logic [128:0] entry);
    logic [1:0] number;
    return entry[128] && (is_align(entry[31:0], CTL_PRIM, number) || is_notify(entry[31:0], CTL_PRIM));
  endfunction

  // Packet k of the source reached the line, so every packet before it has
  // been sent or left out
  function automatic void join_passed(int l, int source_lane, int k);
    if (join_lane[l] != source_lane || join_closed[l] || k < join_from[l]) begin
      return;
    end
    join_seen[l]++;
    while (join_scan[l] <= k) begin
      if (skew_packet(source[source_lane].packet_log[join_scan[l]])) join_closed[l] = 1;
      join_scan[l]++;
    end
  endfunction

  function automatic void join_inserted(int l);
    if (join_lane[l] < 0 || join_closed[l] || join_failed[l] || join_seen[l] < JOIN_SETTLE) begin
      return;
    end
    fail($sformatf("lane %0d: packet inserted for the interval %0d dwords after the select change to lane %0d, before that lane's first skew packet; since must start again at the join",
                   l, 4 * (stream_packets[l] - join_change[l]), join_lane[l]));
    join_failed[l] = 1;
  endfunction

  // ---------------------------------------------------------------
  // An old source's dwords on the line at 8b/10b

  // Every dword that is neither an ALIGN nor a NOTIFY, and so cannot be
  // deleted, must reach the line in order within DRAIN_BOUND cycles of its
  // cycle on the crossbar, whether more words follow or not, and none may
  // follow once the select names a new source. The specification gives no
  // bound at 8b/10b. With a request in every cycle, even a full buffer with
  // an ALIGN inserted after every dword goes out in under 150 cycles.
  localparam int DRAIN_BOUND = 400;

  typedef struct {
    logic [31:0] dword;
    logic [3:0] ctl;
    longint cycle;
  } owed_t;

  int drain_source [LANES] = '{default: -1};
  bit drain_logging [LANES];
  bit drain_closed [LANES];
  bit drain_late [LANES];
  bit drain_after [LANES];
  owed_t drain_owed [LANES][$];

  function automatic void drain_open(int l, int source_lane);
    drain_source[l] = source_lane;
    drain_logging[l] = 1;
    drain_closed[l] = 0;
    drain_late[l] = 0;
    drain_after[l] = 0;
    drain_owed[l].delete();
  endfunction

  function automatic void drain_cycle(int l);
    owed_t entry;
    logic [1:0] number;
    int s;
    s = drain_source[l];
    if (s < 0) begin
      return;
    end
    if (drain_logging[l] && rx_now_valid[s] && rx_on[s]) begin
      entry.dword = rx_now[s].data.word[31:0];
      entry.ctl = rx_now[s].data.word[35:32];
      entry.cycle = cyc;
      if (!is_align(entry.dword, entry.ctl, number) && !is_notify(entry.dword, entry.ctl)) begin
        drain_owed[l].push_back(entry);
      end
    end
    if (!drain_late[l] && drain_owed[l].size() > 0 && cyc > drain_owed[l][0].cycle + DRAIN_BOUND) begin
      fail($sformatf("lane %0d: dword %h of lane %0d, on the crossbar in cycle %0d, not sent within %0d cycles",
                     l, drain_owed[l][0].dword, s, drain_owed[l][0].cycle, DRAIN_BOUND));
      drain_late[l] = 1;
    end
  endfunction

  function automatic void drain_word(int l, logic [31:0] dword, logic [3:0] ctl);
    logic [1:0] number;
    if (drain_source[l] < 0 || is_align(dword, ctl, number) || is_notify(dword, ctl)) begin
      return;
    end
    foreach (drain_owed[l][j]) begin
      if (drain_owed[l][j].dword == dword && drain_owed[l][j].ctl == ctl) begin
        if (drain_closed[l]) begin
          if (!drain_after[l]) begin
            fail($sformatf("lane %0d: dword %h of lane %0d, on the crossbar in cycle %0d, sent after the select named a new source",
                           l, dword, drain_source[l], drain_owed[l][j].cycle));
          end
          drain_after[l] = 1;
        end else if (j > 0) begin
          fail($sformatf("lane %0d: %0d dwords of lane %0d left out before dword %h", l, j, drain_source[l], dword));
        end
        for (int k = 0; k <= j; k++) begin
          void'(drain_owed[l].pop_front());
        end
        return;
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // Class bits of every buffer write

  // The class bits of a buffer word reach no port in rev A, so the register
  // file models report their writes through sram_watch_pkg. A write at the
  // rising edge after cycle c comes from the model step of cycle c, so in
  // cycle c + 1, before the models step again, some hypothesis of the lane
  // must have just written the same entry at the same address.
  int buffer_lane [$];
  longint buffer_checked [LANES] = '{default: 0};
  bit buffer_model_wrote [LANES] = '{default: 0};

  initial begin
    sram_watch_pkg::watching = 1'b1;
  end

  function automatic int lane_of_path(string path);
    int quad;
    int lane;
    quad = -1;
    lane = -1;
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_quad_") quad = path.getc(i + 7) - "0";
      if (path.substr(i, i + 6) == "u_lane_") lane = path.getc(i + 7) - "0";
    end
    if (quad < 0 || quad > 3 || lane < 0 || lane > 3) begin
      return -1;
    end
    return 4 * quad + lane;
  endfunction

  function automatic logic [8:0] class_bits(entry_t entry);
    return {entry.rejoin, entry.tpos, entry.del, entry.skew, entry.anum, entry.align, entry.prim};
  endfunction

  // The rejoin mark sits above the parity bits of the buffer word
  function automatic logic [8:0] written_class(logic [63:0] data);
    return {data[52], data[47:40]};
  endfunction

  function automatic void check_buffer_writes();
    sram_watch_pkg::write_t write;
    int l;
    bit found;
    while (buffer_lane.size() < sram_watch_pkg::instances.size()) begin
      l = lane_of_path(sram_watch_pkg::instances[buffer_lane.size()]);
      if (l < 0) begin
        fail($sformatf("register file %s belongs to no lane", sram_watch_pkg::instances[buffer_lane.size()]));
      end
      buffer_lane.push_back(l);
    end
    for (int t = 0; t < LANES; t++) begin
      if (hyps[t][0].model.wr_cnt != 0) buffer_model_wrote[t] = 1;
    end
    while (sram_watch_pkg::writes.size() > 0) begin
      write = sram_watch_pkg::writes.pop_front();
      l = buffer_lane[write.instance_number];
      if (cyc < RESET_SETTLE || l < 0 || lane_failed[l]) begin
        continue;
      end
      found = 0;
      foreach (hyps[l][i]) begin
        tx_lane model;
        entry_t entry;
        model = hyps[l][i].model;
        entry = model.mem[write.address];
        if (model.wr_cnt % DEPTH == (32'(write.address) + 1) % DEPTH && class_bits(entry) == written_class(write.data)
            && entry.data.word[35:0] == write.data[35:0] && entry.pstart == write.data[39]) begin
          found = 1;
        end
      end
      buffer_checked[l]++;
      if (!found) begin
        entry_t entry;
        entry = hyps[l][0].model.mem[write.address];
        fail($sformatf("lane %0d buffer write %h at %0d, class bits %b, expected word %h class bits %b", l,
                       write.data[39:0], write.address, written_class(write.data), {entry.pstart, 3'b0, entry.data.word[35:0]},
                       class_bits(entry)));
      end
    end
  endfunction

  // A lane whose model buffered words must have had its writes checked,
  // or the reports never arrived.
  final begin
    bit missing;
    missing = 0;
    for (int l = 0; l < LANES; l++) begin
      if (buffer_model_wrote[l] && buffer_checked[l] == 0) begin
        $display("MISMATCH %s: lane %0d buffered words, but no write of its register file was reported", test, l);
        missing = 1;
      end
    end
    if (missing) begin
      $display("BENCH FAIL");
    end
  end

  // ---------------------------------------------------------------
  // Traffic

  function automatic void source_mode(int l, logic [2:0] rate, bit sata_mode);
    source[l].packets = (line_rate(rate) == 3'd4);
    source[l].sata = sata_mode;
    source[l].idle_default = 1'b0;
  endfunction

  // Start requests, then the far end's words a little later
  task automatic run_lane(int l, longint rx_step, longint rx_per, int sink_mode, longint tx_step, longint tx_per, int density);
    sink[l].set(sink_mode, tx_step, tx_per, density);
    source[l].flush();
    source[l].set_rate(rx_step, rx_per);
    source[l].running = 1;
  endtask

  // Enable lanes quietly, wait until their transmit halves settle
  task automatic start_lanes(logic [15:0] lanes, logic [2:0] rate, bit sata_mode);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        source_mode(l, rate, sata_mode);
        lane_start(l, forced(rate, sata_mode));
      end
    end
    wait_cycles(40);
  endtask

  task automatic stop_all();
    for (int l = 0; l < LANES; l++) begin
      stop_lane_traffic(l);
    end
  endtask

  // ---------------------------------------------------------------
  // Runs

  // +test may name several runs joined by '+', which run one after the
  // other, because sign-off takes at most twelve runs
  task automatic run_tests();
    string whole;
    string names [$];
    int start;
    whole = test;
    start = 0;
    for (int i = 0; i <= whole.len(); i++) begin
      if (i == whole.len() || whole[i] == "+") begin
        names.push_back(whole.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[i]) begin
      test = names[i];
      stream_clear_counts();
      run_test();
      stream_report();
    end
    test = whole;
  endtask

  task automatic run_test();
    case (test)
      "workload": test_workload();
      "latency24g": test_latency();
      "latency24g_gap": test_latency_gap();
      "setpoint24g": test_setpoint24g();
      "rotation": test_rotation();
      "offsets": test_offsets();
      "oob": test_oob();
      "negotiate24g": test_negotiate24g();
      "errors": test_errors();
      "lanes": test_lanes();
      "ready": test_ready();
      "trace": test_trace();
      "cfg": test_cfg();
      "resets": test_resets();
      "xbar": test_xbar();
      "delete24g": test_delete24g();
      "pairs24g": test_pairs24g();
      "burst24g": test_burst24g();
      "dense24g": test_dense24g();
      "switch24g": test_switch24g();
      "enable24g": test_enable24g();
      "rewrite24g": test_rewrite24g();
      "rejoin24g": test_rejoin24g();
      "rejoincut24g": test_rejoincut24g();
      "joinfill24g": test_joinfill24g();
      "headerlock24g": test_headerlock24g();
      "drain": test_drain();
      "source24g": test_source24g();
      "overflow24g": test_overflow24g();
      "sata24g": test_sata24g();
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
  endtask

  // All lanes at one dword a cycle, each to the transmit lane beside it
  task automatic test_workload();
    logic [31:0] value;
    longint taken;
    int rates [4];
    rates = '{3, 2, 1, 0};
    cfg_read(16'h0000, value);
    events_baseline(16'hFFFF, 16'h0E01);
    for (int l = 0; l < LANES; l++) begin
      select(l, (l % 4) ^ 1);
      source[l].skew_every = 500;
      source[l].triple_every = 300;
      source_mode(l, 3'(rates[l / 4]), 1'b0);
      lane_start(l, forced(3'(rates[l / 4]), 1'b0));
    end
    wait_cycles(40);
    for (int l = 0; l < LANES; l++) begin
      run_lane(l, 1, 1, 1, 1, 1, 0);
    end
    wait_cycles(600);
    taken = 0;
    for (int i = 0; i < 2000; i++) begin
      @(negedge core_clk);
      taken += $countones(phy_tx_valid);
    end
    $display("FIGURE tx_dwords_per_kcycle %0d", taken * 1000 / 2000);
    stop_all();
    events_check(16'hFFFF, 16'h0E01);
  endtask

  // Even lanes transmit at 22.5 Gbaud what the odd lane beside them
  // receives, to a PHY that requests in every slot of its fixed phase
  task automatic latency_lanes_start(logic [15:0] measured, int kind);
    fresh_lanes(measured | (measured << 1));
    latency_watch(measured, kind);
    for (int l = 0; l < LANES; l++) begin
      if (measured[l]) begin
        select(l, (l % 4) + 1);
      end
    end
    start_lanes(measured | (measured << 1), 3'd4, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      if (measured[l]) begin
        sink[l].set(2, 225, 440, 0);
      end
    end
    wait_cycles(10);
  endtask

  // A far end whose words run ppm off this transmitter's rate, with a clock
  // skew packet every period dwords, the first after about first dwords
  function automatic void latency_far_end(int l, int ppm, int period, int first);
    source[l].skew_every = period - 4;
    source[l].flush();
    source[l].skew_next = first;
    source[l].other_prim_per_thousand = 30;
    source[l].set_rate(longint'(225) * longint'(1000000 + ppm), 64'd440000000);
    source[l].running = 1;
  endfunction

  // Far ends inside the conditions of the 36-cycle figure: the fill bound's
  // density at +100 ppm, and the SAS interval alone at 0 and -100 ppm with
  // the skew packet at different offsets. Lanes 4, 6, 10 and 12 reach the
  // end of a whole interval once; on lanes 2 and 14 the far end's first
  // packet comes about 30 dwords before their first interval ends.
  task automatic test_latency();
    logic [15:0] measured;
    measured = 16'b0101_0101_0101_0101;
    events_baseline(measured, 16'h3E01);
    latency_lanes_start(measured, LATENCY_SET_POINT);
    latency_far_end(1, 100, 1008, 200);
    latency_far_end(9, 100, 1008, 704);
    latency_far_end(3, 0, 2048, 2044);
    latency_far_end(5, 0, 2048, 600);
    latency_far_end(11, 0, 2048, 1300);
    latency_far_end(7, -100, 2048, 100);
    latency_far_end(13, -100, 2048, 1000);
    latency_far_end(15, -100, 2048, 2044);
    wait_cycles(7000);
    stop_all();
    for (int l = 0; l < LANES; l++) begin
      if (measured[l]) begin
        tx_lane lane_model;
        lane_model = hyps[l][0].model;
        latency_report(l);
        if (lane_model.forced_most > 0) begin
          fail($sformatf("lane %0d: %0d forced insertions with its far end inside the conditions", l, lane_model.forced_most));
        end
        if (lane_counted[l] < COUNTED_FLOOR) begin
          fail($sformatf("lane %0d: %0d counted dwords, fewer than %0d", l, lane_counted[l], COUNTED_FLOOR));
        end
        if (lane_model.settled_high < 0) begin
          fail($sformatf("lane %0d: start-up never ended", l));
        end else if (lane_model.settled_low < BAND_LOW || lane_model.settled_high > BAND_HIGH) begin
          fail($sformatf("lane %0d: entries ahead at packet commits after start-up from %0d to %0d, outside %0d to %0d",
                         l, lane_model.settled_low, lane_model.settled_high, BAND_LOW, BAND_HIGH));
        end
      end
    end
    latency_watch(measured, LATENCY_OFF);
    events_check(measured, 16'h3E01);
  endtask

  // Far ends outside the conditions: the fill bound's density, then one gap
  // of 2,200 dwords in the skew packets, longer than the interval, so that
  // DUE forces an insertion in each lane once its fill has settled
  task automatic test_latency_gap();
    logic [15:0] measured;
    measured = 16'b0001_0001_0001_0001;
    latency_lanes_start(measured, LATENCY_GAP);
    latency_far_end(1, 100, 1008, 200);
    latency_far_end(5, 0, 1008, 400);
    latency_far_end(9, 100, 1008, 600);
    latency_far_end(13, 0, 1008, 800);
    wait_cycles(2500);
    for (int l = 0; l < LANES; l++) begin
      if (measured[l]) begin
        source[l + 1].skew_next = 2200 + 8 * l;
      end
    end
    wait_cycles(6500);
    stop_all();
    for (int l = 0; l < LANES; l++) begin
      if (measured[l]) begin
        latency_report(l);
        if (hyps[l][0].model.forced_inserts == 0) begin
          fail($sformatf("lane %0d saw no forced insertion", l));
        end
        if (lane_passed[l] == 0) begin
          fail($sformatf("lane %0d: no dword after start-up was passed by an inserted packet", l));
        end
      end
    end
    latency_watch(measured, LATENCY_OFF);
  endtask

  // Far ends at this transmitter's rate that keep only the SAS interval,
  // so that the start-up rules alone set the fill. Every lane starts with
  // its own far end, the far ends one cycle apart in a scattered order, and
  // 1,500 cycles after the first of them the even lanes switch to the far
  // end four lanes on. The skew packets of far ends 0, 1, 4, 5 and so on
  // are an ALIGN or NOTIFY and three other primitives, so not wholly
  // deletable, and those of the others are four ALIGNs. The far ends that
  // the even lanes switch to send their next skew packet 500 to 700 dwords
  // after the change. We give a lane two intervals (4,096 dwords, 7,510
  // cycles) after its start or its select change to bring E to the set
  // point, and from then on no dword may be written with E above 8. No
  // packet may be inserted for the interval, and no dword written after
  // start-up with E of 8 or less may take more than 36 cycles.
  localparam int RETURN_CYCLES = 7510;
  localparam int SET_POINT_ENTRIES = 8;
  localparam int SET_POINT_LIMIT = 36;

  task automatic test_setpoint24g();
    logic [15:0] switched;
    longint started;
    longint last;
    switched = 16'b0101_0101_0101_0101;
    fresh_lanes(16'hFFFF);
    latency_watch(16'hFFFF, LATENCY_RETURN);
    for (int l = 0; l < LANES; l++) begin
      select(l, l % 4);
    end
    start_lanes(16'hFFFF, 3'd4, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      sink[l].set(2, 225, 440, 0);
    end
    wait_cycles(10);

    // Far ends, one a cycle
    started = cyc;
    for (int t = 0; t < 16; t++) begin
      for (int l = 0; l < LANES; l++) begin
        if ((7 * l) % 16 == t) begin
          source[l].skew_whole = (l / 2) % 2;
          source[l].use_notify = (l / 2) % 2 == 0;
          latency_far_end(l, 0, 2048 - 4 * (l % 3), (l % 4 == 2) ? 1300 + 20 * l : 300 + 70 * l);
          return_from[l] = cyc + RETURN_CYCLES;
        end
      end
      wait_cycles(1);
    end

    // Select changes
    wait_cycles(1500 - int'(cyc - started));
    for (int l = 0; l < LANES; l++) begin
      if (switched[l]) begin
        select(l, 4 + l % 4);
        return_from[l] = cyc + RETURN_CYCLES;
      end
    end
    last = 0;
    for (int l = 0; l < LANES; l++) begin
      if (return_from[l] > last) last = return_from[l];
    end
    wait_cycles(int'(last - cyc) + 1500);
    stop_all();

    // Checks
    for (int l = 0; l < LANES; l++) begin
      tx_lane lane_model;
      string moment;
      lane_model = hyps[l][0].model;
      moment = switched[l] ? "select change" : "start";
      if (debug >= 1) begin
        latency_report(l);
        $display("lane %0d: E up to %0d over %0d dwords after cycle %0d", l, return_high[l], return_dwords[l], return_from[l]);
      end
      if (lane_model.forced_most > 0) begin
        fail($sformatf("lane %0d: %0d packets inserted for the interval (DUE or EXPIRE) with its far end at this transmitter's rate keeping the SAS interval",
                       l, lane_model.forced_most));
      end
      if (return_dwords[l] == 0) begin
        fail($sformatf("lane %0d: no dword written from cycle %0d on", l, return_from[l]));
      end else if (return_high[l] > SET_POINT_ENTRIES) begin
        fail($sformatf("lane %0d: dwords written with E up to %0d from cycle %0d on, %0d cycles after its %s, above the set point of %0d",
                       l, return_high[l], return_from[l], RETURN_CYCLES, moment, SET_POINT_ENTRIES));
      end
      if (lane_worst_counted[l] > SET_POINT_LIMIT) begin
        fail($sformatf("lane %0d: a dword written after start-up with E of %0d or less took %0d cycles, more than %0d",
                       l, SET_POINT_ENTRIES, lane_worst_counted[l], SET_POINT_LIMIT));
      end
    end
    latency_watch(16'hFFFF, LATENCY_OFF);
  endtask

  // Clock skew management: SAS rotation, SATA pairs, 22.5 Gbaud packets
  task automatic test_rotation();
    logic [15:0] sas;
    logic [15:0] sata;
    logic [15:0] fast;
    sas = 16'b0000_0000_0011_0011;
    sata = 16'b0000_1100_1100_0000;
    fast = 16'b0011_0000_0000_0000;
    events_baseline(16'hFFFF, 16'h0E11);
    for (int l = 0; l < LANES; l++) begin
      select(l, l % 4);
      cfg_write(16'h1003 + 16'(256 * l), 32'h2233_44BC);
      cfg_write(16'h1004 + 16'(256 * l), 32'hFFFF_00FF);
      source[l].triple_dword = 32'h2233_44BC;
      source[l].triple_every = 97;
    end
    start_lanes(sas, 3'd3, 1'b0);
    start_lanes(sata, 3'd2, 1'b1);
    start_lanes(fast, 3'd4, 1'b0);
    start_lanes(16'b1100_0000_0000_0000, 3'd1, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      source[l].skew_every = 3000;
    end
    source[6].skew_every = 400;
    source[7].skew_every = 90;
    source[10].skew_every = 300;
    source[11].skew_every = 100;
    source[14].skew_every = 600;
    source[15].skew_every = 4000;
    for (int l = 0; l < LANES; l++) begin
      if (!fast[l]) begin
        monitor_start(l);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (fast[l]) begin
        run_lane(l, 51, 100, 2, 51, 100, 0);
      end else if (l == 7 || l == 11 || l == 1) begin
        run_lane(l, 1, 1, 2, 997, 1000, 0);
      end else begin
        run_lane(l, 1, 1, 1, 1, 1, 0);
      end
    end
    wait_cycles(5500);
    stop_all();
    events_check(16'hFFFF, 16'h0E11);

    // every lane in SATA mode and then at 22.5 Gbaud, with a far end 1%
    // fast and dense clock skew primitives, so that every lane deletes
    // ALIGN pairs and whole packets
    for (int half = 0; half < 2; half++) begin
      for (int l = 0; l < LANES; l++) begin
        monitor_on[l] = 0;
      end
      for (int l = 0; l < LANES; l++) begin
        lane_stop(l);
        select(l, (l + 1) % 4);
        source[l].skew_every = (half == 0) ? 100 : 40;
        source[l].triple_every = 0;
      end
      events_baseline(16'hFFFF, 16'h0E01);
      if (half == 0) begin
        start_lanes(16'hFFFF, 3'd2, 1'b1);
      end else begin
        start_lanes(16'hFFFF, 3'd4, 1'b0);
      end
      for (int l = 0; l < LANES; l++) begin
        if (half == 0) begin
          monitor_start(l);
          run_lane(l, 1, 1, 2, 99, 100, 0);
        end else begin
          run_lane(l, 101, 200, 2, 1, 2, 0);
        end
      end
      wait_cycles(3000);
      stop_all();
      events_check(16'hFFFF, 16'h0E01);
    end
  endtask

  // Far end slower by 5000 ppm and faster by 200 ppm, with the least
  // density of deletable primitives that the specification allows
  task automatic test_offsets();
    int worst [LANES];
    int low;
    int high;
    events_baseline(16'hFFFF, 16'h1E01);
    for (int l = 0; l < LANES; l++) begin
      select(l, l % 4);
      source[l].triple_every = 0;
      source[l].other_prim_per_thousand = 0;
      source[l].use_notify = 0;
    end

    // slow far ends send dense triple sequences, which the rev B rule holds insertions for
    for (int l = 3; l < LANES; l += 4) begin
      cfg_write(16'h1003 + 16'(256 * l), 32'h5A5A_3CBC);
      cfg_write(16'h1004 + 16'(256 * l), 32'hFFFF_FFFF);
      source[l].triple_dword = 32'h5A5A_3CBC;
      source[l].triple_every = 9;
    end
    start_lanes(16'b0000_0000_1111_1111, 3'd3, 1'b0);
    start_lanes(16'b0000_1111_0000_0000, 3'd2, 1'b1);
    start_lanes(16'b1111_0000_0000_0000, 3'd4, 1'b0);
    for (int l = 0; l < 8; l++) begin
      source[l].skew_every = 1008;
      source[l].use_notify = l % 2;
    end
    for (int l = 8; l < 12; l++) begin
      source[l].skew_every = 112;
    end
    for (int l = 12; l < 16; l++) begin
      source[l].skew_every = 1008;
    end
    for (int l = 0; l < LANES; l++) begin
      bit slow;
      slow = (l % 4) == 3;
      if (l >= 12) begin
        if (slow) run_lane(l, 50 * 995, 100000, 2, 1, 2, 0);
        else run_lane(l, 50 * 10002, 10000000, 2, 1, 2, 0);
      end else begin
        if (slow) run_lane(l, 995, 1000, 1, 1, 1, 0);
        else run_lane(l, 1, 1, 2, 4999, 5000, 0);
      end
    end
    for (int k = 0; k < 120; k++) begin
      logic [31:0] status;
      cfg_read(16'h1001 + 16'(256 * (k % 16)), status);
      if (k % 2 == 0) begin
        cfg_write(16'h1005 + 16'(256 * ((k / 2 + 8) % 16)), 32'h0);
      end else begin
        cfg_read(16'h1005 + 16'(256 * ((k / 2) % 16)), status);
      end
      wait_cycles(100);
    end
    for (int l = 0; l < LANES; l++) begin
      fill_range(l, cyc - 14000, cyc - 1, low, high);
      worst[l] = high;
      if (high > 16) begin
        fail($sformatf("lane %0d fill reached %0d", l, high));
      end
    end
    $display("offsets: highest fill by lane %p", worst);
    stop_all();
    events_check(16'hFFFF, 16'h1E01);
    for (int l = 0; l < LANES; l++) begin
      longint low_count;
      longint high_count;
      event_expected(l, EV_TX_OVERFLOW, low_count, high_count);
      if (high_count != 0) begin
        fail($sformatf("lane %0d overflowed", l));
      end
    end
  endtask

  // OOB and speed negotiation; the PHY follows phy_rate and locks at a target
  int target_rate [LANES];
  bit negotiating [LANES];
  logic [2:0] rate_followed [LANES];
  longint rate_moved [LANES];

  always @(negedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (negotiating[l]) begin
        logic [2:0] rate;
        rate = phy_rate[3 * l +: 3];
        if (rate != rate_followed[l]) begin
          if (debug >= 1) $display("cycle %0d lane %0d phy_rate %0d, model state %h", cyc, l, rate, trn[l].value());
          rate_followed[l] = rate;
          rate_moved[l] = cyc;
          source[l].running = 0;
          source[l].idle_default = 1'b1;
        end
        if (cyc == rate_moved[l] + 12 && int'(rate) == target_rate[l] && trn[l].state == ST_NEGOTIATE) begin
          if (debug >= 1) $display("cycle %0d lane %0d line starts at rate %0d", cyc, l, rate);
          rx[l].restart(rate);
          source[l].idle_cycles.delete();
          source[l].idle_value.delete();
          source_mode(l, rate, lane_ctrl[l][0]);
          source[l].flush();
          source[l].skew_next = 3;
          source[l].skew_every = 20;
          source[l].set_rate(1, 2);
          source[l].running = 1;
        end
      end
    end
  end

  task automatic test_oob();
    logic [31:0] value;
    logic [31:0] entries [$];
    int sas_lanes [6];
    int sas_targets [6];
    int sata_lanes [3];
    int sata_targets [3];
    sas_lanes = '{0, 4, 8, 12, 1, 5};
    sas_targets = '{4, 3, 2, 1, 0, -1};
    sata_lanes = '{2, 6, 13};
    sata_targets = '{2, 1, -1};
    events_baseline(16'b0011_0001_0111_0111, 16'h81C8);
    for (int i = 0; i < 6; i++) begin
      int l;
      l = sas_lanes[i];
      target_rate[l] = sas_targets[i];
      cfg_write(16'h1002 + 16'(256 * l), 32'd200);
      cfg_write(16'h1000 + 16'(256 * l), {23'b0, 1'b1, (i == 3) ? 3'd3 : 3'd4, 3'd0, 1'b0, 1'b0});
    end
    for (int i = 0; i < 3; i++) begin
      int l;
      l = sata_lanes[i];
      target_rate[l] = sata_targets[i];
      cfg_write(16'h1002 + 16'(256 * l), 32'd200);
      cfg_write(16'h1000 + 16'(256 * l), {23'b0, 1'b1, 3'd4, 3'd0, 1'b0, 1'b1});
    end
    wait_cycles(30);
    for (int i = 0; i < 6; i++) begin
      source[sas_lanes[i]].oob(40, 250);
      source[sas_lanes[i]].oob(40, 700);
      negotiating[sas_lanes[i]] = 1;
    end
    for (int i = 0; i < 3; i++) begin
      source[sata_lanes[i]].oob(40, 250);
      source[sata_lanes[i]].oob(30, 100);
      negotiating[sata_lanes[i]] = 1;
    end
    wait_cycles(4500);

    // linked lanes lose lock and go back to WAIT_OOB
    source[0].inject(ERR_HEADER, 4, 2, 0);
    source[4].inject(ERR_CODE, 4, 2, 0);
    wait_cycles(1500);
    for (int l = 0; l < LANES; l++) begin
      negotiating[l] = 0;
    end
    stop_all();
    wait_cycles(20);
    for (int i = 0; i < 6; i++) begin
      cfg_read(16'h1001 + 16'(256 * sas_lanes[i]), value);
    end
    for (int i = 0; i < 3; i++) begin
      cfg_read(16'h1001 + 16'(256 * sata_lanes[i]), value);
    end
    trace_check(0, entries);
    events_check(16'b0011_0001_0111_0111, 16'h81C8);

    // every lane steps down through its rates without lock and falls back
    // to WAIT_OOB, once as SAS and once as SATA, with MAX_RATE 4 to 7
    events_baseline(16'hFFFF, 16'h81C0);
    for (int round = 0; round < 2; round++) begin
      for (int l = 0; l < LANES; l++) begin
        source[l].idle_default = 1'b1;
        send_queue.push_back(make_request(4'h2, 16'h1000 + 16'(256 * l), {23'b0, 1'b0, lane_ctrl[l][7:0]}));
        send_queue.push_back(make_request(4'h2, 16'h1002 + 16'(256 * l), 32'd30));
        send_queue.push_back(make_request(4'h2, 16'h1000 + 16'(256 * l), {23'b0, 1'b1, 3'(4 + (l / 2) % 4), 3'd0, 1'b0, 1'((l + round) % 2)}));
      end
      cfg_drain();
      wait_cycles(30);
      for (int l = 0; l < LANES; l++) begin
        source[l].oob(40, 250);
        if ((l + round) % 2 == 0) begin
          source[l].oob(40, 700);
        end else begin
          source[l].oob(30, 100);
        end
      end
      wait_cycles(5400);
      trace_check(0, entries);
    end
    events_check(16'hFFFF, 16'h81C0);
  endtask

  // Speed negotiation with far ends at 8b/10b. After COMINIT and COMSAS
  // every far end sends 8b/10b at its own rate, 1.5 to 12 Gbaud, and the
  // PHY gives the line's bits sampled at phy_rate, so that a lane at
  // 22.5 Gbaud sees each bit of a 6 Gbaud line three or four times. On a
  // move of phy_rate the PHY sends no word for 12 cycles while it retunes.
  // SNW_WINDOW is set so that every lane reaches its far end's rate after
  // NEGOTIATE_TIME, and the lanes with fast far ends stay longest at
  // 22.5 Gbaud. Every lane must end LINKED at its far end's rate.
  localparam int RATE_UNITS [5] = '{2, 4, 8, 16, 30};
  localparam int OOB_TIME = 3760;
  localparam int NEGOTIATE_TIME = 4400;
  bit sampling [LANES];
  logic [2:0] sample_rate [LANES];
  longint sample_moved [LANES];

  always @(negedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (sampling[l]) begin
        logic [2:0] rate;
        rate = phy_rate[3 * l +: 3];
        if (rate != sample_rate[l]) begin
          sample_rate[l] = rate;
          sample_moved[l] = cyc;
          source[l].running = 0;
        end
        if (cyc == sample_moved[l] + 12 && rate <= 3'd4) begin
          rx[l].restart(rate);
          source[l].phy_units = RATE_UNITS[rate];
          source[l].sample_phase = (11 * l) % RATE_UNITS[rate];
          source[l].set_rate(3 * RATE_UNITS[rate], 176);
          source[l].running = 1;
        end
      end
    end
  end

  task automatic test_negotiate24g();
    logic [31:0] value;
    fresh_lanes(16'hFFFF);
    for (int l = 0; l < LANES; l++) begin
      cfg_write(16'h1002 + 16'(256 * l), 32'(NEGOTIATE_TIME / (4 - l % 4)));
      cfg_write(16'h1000 + 16'(256 * l), {23'b0, 1'b1, 3'd4, 3'd0, 1'b0, 1'b0});
    end
    wait_cycles(30);
    for (int l = 0; l < LANES; l++) begin
      source[l].packets = 0;
      source[l].sata = 0;
      source[l].skew_every = 3;
      source[l].flush();
      source[l].oob(40, 210);
      source[l].oob(40, 600);
      source[l].idle_default = 1'b0;
      source[l].sampled = 1;
      source[l].line_units = RATE_UNITS[l % 4];
      source[l].phy_units = RATE_UNITS[0];
      source[l].sample_phase = 0;
      source[l].set_rate(3 * RATE_UNITS[0], 176);
      source[l].running = 1;
      sample_rate[l] = 3'd0;
      sample_moved[l] = -100;
      sampling[l] = 1;
    end
    wait_cycles(OOB_TIME + NEGOTIATE_TIME + 600);
    for (int l = 0; l < LANES; l++) begin
      sampling[l] = 0;
    end
    stop_all();
    for (int l = 0; l < LANES; l++) begin
      source[l].sampled = 0;
    end
    wait_cycles(20);
    for (int l = 0; l < LANES; l++) begin
      cfg_read(16'h1001 + 16'(256 * l), value);
      if (value[7:0] != {3'(l % 4), 1'b1, ST_LINKED}) begin
        fail($sformatf("lane %0d: training state %0d, lock %0d at rate %0d after COMSAS from a far end at rate %0d, expected LINKED at the far end's rate",
                       l, value[3:0], value[4], value[7:5], l % 4));
      end
    end
  endtask

  // Header lock on true 22.5 Gbaud far ends, each line starting at its own
  // bit of a packet. Lanes 0 to 5 repeat control packets of four ALIGN(0),
  // as in speed negotiation, lanes 6 to 10 rotate ALIGN(0) to ALIGN(3), and
  // lanes 11 to 15 send data with one skew packet in 2,048 dwords. Two
  // rounds give 32 start bits, among them bits 1 and 3 of ALIGN(0) packets.
  // The specification gives no time for header lock, so the bench takes
  // LOCK_CYCLES from the far end's first word, the time for a search to try
  // every one of the 150 bit offsets with eight packets each (8,800
  // cycles). Lock must come at the true packet boundary within it, the lane
  // must show LINKED with lock in LANE_STATUS, and the transmit lane that
  // selects it must send the far end's packets as they were sent.
  localparam int LOCK_CYCLES = 9000;
  localparam int LOCK_ROUNDS = 2;

  function automatic int lock_start_bit(int l, int round);
    if (round == 0 && l == 0) return 1;
    if (round == 0 && l == 1) return 3;
    return (7 + 37 * l + 71 * round) % 150;
  endfunction

  task automatic test_headerlock24g();
    string content [3];
    content = '{"ALIGN(0) packets", "ALIGN(0) to ALIGN(3) packets", "data"};
    for (int round = 0; round < LOCK_ROUNDS; round++) begin
      int kind [LANES];
      int start_bit [LANES];
      longint locked_at [LANES];
      longint first_word;
      bit all_locked;
      logic [31:0] value;

      fresh_lanes(16'hFFFF);
      for (int l = 0; l < LANES; l++) begin
        select(l, l % 4);
      end
      start_lanes(16'hFFFF, 3'd4, 1'b0);
      for (int l = 0; l < LANES; l++) begin
        kind[l] = (l < 6) ? 0 : ((l < 11) ? 1 : 2);
        start_bit[l] = lock_start_bit(l, round);
        locked_at[l] = -1;
        sink[l].set(2, WORDS_STEP, WORDS_PER);
        source[l].anum = 0;
        source[l].align_only = (kind[l] == 2) ? 0 : kind[l] + 1;
        source[l].skew_every = 2044;
        source[l].use_notify = 0;
        source[l].other_prim_per_thousand = 0;
        source[l].flush();
        source[l].skew_next = 200 + 100 * l;
        source[l].start_at(start_bit[l]);
        source[l].set_rate(WORDS_STEP, WORDS_PER);
        source[l].running = 1;
      end
      first_word = cyc;

      // Lock as the receive model takes it, which the cycle compare holds to the design
      all_locked = 0;
      while (!all_locked && cyc < first_word + LOCK_CYCLES) begin
        wait_cycles(1);
        all_locked = 1;
        for (int l = 0; l < LANES; l++) begin
          if (locked_at[l] < 0 && rx[l].locked) begin
            locked_at[l] = cyc;
            if ((rx[l].boundary + start_bit[l]) % 150 != 0) begin
              fail($sformatf("lane %0d: header lock %0d bits after the true packet boundary (%s, line starting at packet bit %0d)",
                             l, (rx[l].boundary + start_bit[l]) % 150, content[kind[l]], start_bit[l]));
            end
          end
          if (locked_at[l] < 0) all_locked = 0;
        end
      end
      wait_cycles(300);

      for (int l = 0; l < LANES; l++) begin
        if (locked_at[l] < 0) begin
          fail($sformatf("lane %0d: no header lock within %0d cycles of the far end's first word (%s, line starting at packet bit %0d)",
                         l, LOCK_CYCLES, content[kind[l]], start_bit[l]));
        end else begin
          if (debug >= 1) $display("lane %0d: header lock %0d cycles after the first word (%s, start bit %0d)", l, locked_at[l] - first_word, content[kind[l]], start_bit[l]);
          cfg_read(16'h1001 + 16'(256 * l), value);
          if (value[7:0] != {3'd4, 1'b1, ST_LINKED}) begin
            fail($sformatf("lane %0d: LANE_STATUS shows state %0d, lock %0d at rate %0d after header lock, expected LINKED with lock at rate 4",
                           l, value[3:0], value[4], value[7:5]));
          end
        end
      end
      stop_all();
      require_stream(16'hFFFF);
    end
  endtask

  // Receive errors on every lane at both codings: codes, disparity and
  // headers below the limit, the clear after 16 good dwords or packets, and
  // loss of lock
  task automatic test_errors();
    errors_phase(16'h00FF);
    errors_phase(16'hFF00);
  endtask

  task automatic errors_inject(logic [15:0] coded, logic [1:0] kind, int count, int spacing);
    for (int l = 0; l < LANES; l++) begin
      source[l].inject(coded[l] ? kind : ERR_HEADER, count, spacing, 0);
    end
  endtask

  task automatic errors_phase(logic [15:0] coded);
    logic [31:0] value;
    stop_all();
    for (int l = 0; l < LANES; l++) begin
      lane_stop(l);
      source[l].skew_every = 24;
      source[l].other_prim_per_thousand = 20;
      source[l].odd_per_thousand = 10;
    end
    events_baseline(16'hFFFF, 16'hC03F);
    start_lanes(coded, 3'd3, 1'b0);
    start_lanes(~coded, 3'd4, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      run_lane(l, 1, coded[l] ? 1 : 2, 1, 1, 2, 0);
    end
    for (int l = 0; l < LANES; l++) begin
      if (!coded[l]) begin
        source[l].prefix(1 + (7 * l) % 39, 40'h1);
      end
    end
    wait_cycles(800);

    // errors below the limit
    errors_inject(coded, ERR_DISPARITY, 3, 5);
    wait_cycles(300);
    errors_inject(coded, ERR_CODE, 3, 7);
    wait_cycles(300);

    // errors in ALIGNs and NOTIFYs, which count as received primitives
    // unless the error spoils the primitive itself
    for (int kind = 0; kind < 2; kind++) begin
      for (int l = 0; l < LANES; l++) begin
        if (coded[l]) begin
          source[l].inject_skew((kind == 0) ? ERR_DISPARITY : ERR_CODE, 4);
        end else begin
          source[l].inject_skew(ERR_HEADER, 3);
        end
      end
      wait_cycles(500);
    end

    // with nothing but data, errors 16 good dwords or packets apart never
    // lose lock and errors 15 apart do
    for (int l = 0; l < LANES; l++) begin
      source[l].skew_every = 0;
      source[l].other_prim_per_thousand = 0;
      source[l].odd_per_thousand = 0;
    end
    wait_cycles(100);
    for (int l = 0; l < LANES; l++) begin
      source[l].inject(coded[l] ? ((l % 2) ? ERR_CODE : ERR_DISPARITY) : ERR_HEADER, 5, 17, 0);
    end
    wait_cycles(700);
    for (int l = 0; l < LANES; l++) begin
      source[l].inject(coded[l] ? ((l % 2) ? ERR_DISPARITY : ERR_CODE) : ERR_HEADER, 4, 16, 0);
    end
    wait_cycles(600);

    // lock again on dense commas, then lose it with the next word in flight
    for (int l = 0; l < LANES; l++) begin
      source[l].skew_every = coded[l] ? 2 : 24;
      source[l].odd_per_thousand = 10;
    end
    wait_cycles(200);
    errors_inject(coded, ERR_CODE, 4, 1);
    wait_cycles(300);
    errors_inject(coded, ERR_DISPARITY, 4, 2);
    wait_cycles(300);
    errors_inject(coded, ERR_CODE, 4, 3);
    wait_cycles(300);
    errors_inject(coded, ERR_DISPARITY, 4, 5);
    wait_cycles(300);
    for (int l = 0; l < LANES; l++) begin
      cfg_read(16'h1001 + 16'(256 * l), value);
    end
    stop_all();
    events_check(16'hFFFF, 16'hC03F);
    for (int l = 0; l < LANES; l++) begin
      source[l].odd_per_thousand = 0;
    end
  endtask

  // Disable a lane under traffic, enable it again, reset with lanes disabled
  task automatic test_lanes();
    events_baseline(16'b1000_0001_0010_0100, 16'h8E01);
    for (int l = 0; l < LANES; l++) begin
      select(l, l % 4);
      source[l].skew_every = 300;
    end
    select(6, 1);
    start_lanes(16'h00FF, 3'd3, 1'b0);
    start_lanes(16'hFF00, 3'd1, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      run_lane(l, 1, 1, 1, 1, 1, 0);
    end
    wait_cycles(400);

    // lane 5 and lane 10 go down in mid-traffic; transmit lane 6 keeps selecting 5
    event_slack[5][EV_RX_DWORD] = 40;
    event_slack[5][EV_TX_DWORD] = 40;
    event_slack[5][EV_TX_INSERT] = 40;
    event_slack[5][EV_TX_UNDERRUN] = 40;
    event_slack[5][EV_TRN_CHANGE] = 2;
    lane_stop(5);
    lane_stop(10);
    wait_cycles(300);

    // back up from a quiet start; nothing from before may come out
    stop_lane_traffic(5);
    stop_lane_traffic(10);
    source_mode(5, 3'd3, 1'b0);
    lane_start(5, forced(3'd3, 1'b0));
    lane_start(10, forced(3'd1, 1'b0));
    wait_cycles(40);
    run_lane(5, 1, 1, 1, 1, 1, 0);
    run_lane(10, 1, 1, 1, 1, 1, 0);
    wait_cycles(400);
    stop_all();
    events_check(16'b1000_0001_0010_0100, 16'h8E01);

    // all lanes down, a core reset, then traffic again
    stop_all();
    wait_cycles(30);
    for (int l = 0; l < LANES; l++) begin
      lane_stop(l);
    end
    for (int l = 0; l < LANES; l++) begin
      sink[l].set(1);
    end
    wait_cycles(20);
    core_reset(6);
    wait_cycles(20);
    trace_restart();
    for (int l = 0; l < LANES; l++) begin
      event_based[l] = '{default: 0};
    end
    events_baseline(16'b0100_0010_0001_1000, 16'h0E01);
    for (int l = 0; l < LANES; l++) begin
      select(l, 3 - (l % 4));
    end
    start_lanes(16'hFFFF, 3'd2, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      run_lane(l, 1, 1, 1, 1, 1, 0);
    end
    wait_cycles(500);
    stop_all();
    events_check(16'b0100_0010_0001_1000, 16'h0E01);
  endtask

  // Random and bursty requests
  task automatic test_ready();
    events_baseline(16'hFFFF, 16'h3E31);
    for (int l = 0; l < LANES; l++) begin
      select(l, (l + 1) % 4);
      source[l].skew_every = 150;
    end
    start_lanes(16'h0F0F, 3'd3, 1'b0);
    start_lanes(16'h00F0, 3'd0, 1'b1);
    start_lanes(16'h3000, 3'd4, 1'b0);
    start_lanes(16'h4000, 3'd5, 1'b0);
    start_lanes(16'h8000, 3'd7, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      int mode;
      mode = (l % 2 == 0) ? 3 : 4;
      if (l >= 12) begin
        run_lane(l, 45, 100, mode, 1, 1, 520);
      end else begin
        run_lane(l, 45, 100, mode, 1, 1, 480);
      end
    end
    wait_cycles(4000);
    stop_all();
    events_check(16'hFFFF, 16'h3E31);
  endtask

  // Training trace: 16 changes in one cycle, a replaced entry, reads
  // meeting writes, and an event read meeting a flush
  task automatic test_trace();
    logic [31:0] value;
    logic [31:0] entries [$];
    logic [31:0] old [16];
    logic [31:0] status_after;
    cfg_packet reads [$];
    longint stamp;
    for (int l = 0; l < LANES; l++) begin
      cfg_write(16'h1002 + 16'(256 * l), 32'h000F_FFFF);
      cfg_write(16'h1000 + 16'(256 * l), {23'b0, 1'b1, 3'd4, 3'd0, 1'b0, 1'b0});
    end
    wait_cycles(20);
    for (int l = 0; l < LANES; l++) begin
      source[l].oob(40, 300);
    end
    wait_cycles(2100);
    trace_check(0, entries);
    if (entries.size() != 16) begin
      fail($sformatf("%0d trace entries for 16 lanes", entries.size()));
    end else begin
      foreach (entries[k]) begin
        if (int'(entries[k][11:8]) != k || entries[k][31:12] != entries[0][31:12]) begin
          fail($sformatf("trace entry %0d is %h, expected lane %0d at the time of entry 0", k, entries[k], k));
        end
      end
    end

    // the next 16 places, read before, during and after the writes
    for (int k = 0; k < 16; k++) begin
      cfg_read(16'h3010 + 16'(k), old[k]);
    end
    for (int l = 0; l < LANES; l++) begin
      source[l].oob(40, 700);
    end
    wait_cycles(2500);
    for (int k = 0; k < 40; k++) begin
      cfg_packet p;
      p = make_request(4'h1, 16'h3010 + 16'(k % 16), 32'h0);
      reads.push_back(p);
      send_queue.push_back(p);
    end
    cfg_drain();
    cfg_read(16'h0004, value);
    if (!value[8]) begin
      fail("TRACE_STATUS overflow not set after entries were replaced");
    end
    trace_check(1, entries);
    foreach (reads[k]) begin
      int place;
      bit ok;
      place = 16 + k % 16;
      ok = reads[k].data == old[k % 16] || reads[k].data == trace_seen[place];
      if (!ok) begin
        fail($sformatf("TRACE[%0d] read %h, neither the old %h nor the new %h", place, reads[k].data, old[k % 16], trace_seen[place]));
      end
    end
    cfg_write(16'h0004, {23'b0, 1'b1, value[7:0]});
    cfg_read(16'h0004, value);
    if (value[8]) begin
      fail("TRACE_STATUS overflow not cleared by writing 1");
    end
    cfg_write(16'h0004, {23'b0, 1'b0, value[7:0] + 8'd7});
    trace_next = int'(value[7:0] + 8'd7);
    cfg_read(16'h0004, status_after);
    if (status_after[8:0] != {1'b0, value[7:0] + 8'd7}) begin
      fail($sformatf("TRACE_STATUS %h after writing index %h", status_after, value[7:0] + 8'd7));
    end

    // counter reads and a write while the lane counts every cycle
    select(3, 3);
    lane_stop(3);
    start_lanes(16'h0008, 3'd3, 1'b0);
    events_baseline(16'h0008, 16'h0200);
    watch_lane = 3;
    run_lane(3, 0, 1, 1, 1, 1, 0);
    wait_cycles(900);
    for (int k = 0; k < 12; k++) begin
      cfg_read(16'h2039, value);
      wait_cycles(37 * k);
    end
    event_write(3, EV_TX_DWORD, 32'h0001_0000);
    wait_cycles(700);
    for (int k = 0; k < 4; k++) begin
      cfg_read(16'h2039, value);
    end
    stop_all();
    events_check(16'h0008, 16'h0200);
  endtask

  // Configuration stream: registers, framing faults, backpressure, cfg reset
  task automatic test_cfg();
    logic [31:0] value;
    cfg_packet p;

    // reset values of every lane's registers and every select
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < 6; r++) begin
        send_queue.push_back(make_request(4'h1, 16'h1000 + 16'(256 * l + r), 32'h0));
      end
      send_queue.push_back(make_request(4'h1, 16'h0010 + 16'(l), 32'h0));
    end
    cfg_drain();
    cfg_read(16'h0000, value);
    cfg_read(16'h0003, value);
    cfg_write(16'h0001, 32'hA5C3_0F12);
    cfg_read(16'h0001, value);
    cfg_write(16'h0013, 32'hFFFF_FFEA);
    cfg_read(16'h0013, value);
    cfg_write(16'h1300, 32'hFFFF_FE5D);
    cfg_read(16'h1300, value);
    cfg_write(16'h1300, 32'h0000_0080);
    cfg_write(16'h1702, 32'hFFFF_FFFF);
    cfg_read(16'h1702, value);
    cfg_write(16'h1F03, 32'h1234_5678);
    cfg_write(16'h1F04, 32'h8765_4321);
    cfg_read(16'h1F03, value);
    cfg_read(16'h1F04, value);
    cfg_write(16'h1A05, 32'h0);
    cfg_read(16'h1A05, value);
    cfg_read(16'h1A01, value);
    cfg_read(16'h0004, value);
    foreach (unmapped[i]) begin
      cfg_read(unmapped[i], value);
    end
    cfg_write(16'h0000, 32'h1);
    cfg_write(16'h0003, 32'h1);
    cfg_write(16'h1A01, 32'hFFFF_FFFF);
    cfg_write(16'h3005, 32'h1);
    cfg_read(16'h0000, value);
    cfg_read(16'h0003, value);
    for (int k = 0; k < 2; k++) begin
      for (int l = 0; l < LANES; l++) begin
        logic [31:0] pattern;
        pattern = 32'h9C3A_65B1 ^ (32'h1357_9BDF * 32'(l + 1));
        if (k == 1) pattern = ~pattern;
        send_queue.push_back(make_request(4'h2, 16'h1000 + 16'(256 * l), {23'b0, 1'b0, pattern[7:0]}));
        send_queue.push_back(make_request(4'h1, 16'h1000 + 16'(256 * l), 32'h0));
        send_queue.push_back(make_request(4'h2, 16'h1002 + 16'(256 * l), ~pattern));
        send_queue.push_back(make_request(4'h1, 16'h1002 + 16'(256 * l), 32'h0));
        send_queue.push_back(make_request(4'h2, 16'h1003 + 16'(256 * l), pattern));
        send_queue.push_back(make_request(4'h1, 16'h1003 + 16'(256 * l), 32'h0));
        send_queue.push_back(make_request(4'h2, 16'h1004 + 16'(256 * l), {pattern[15:0], pattern[31:16]}));
        send_queue.push_back(make_request(4'h2, 16'h1005 + 16'(256 * l), pattern));
        for (int r = 0; r < 6; r++) begin
          send_queue.push_back(make_request(4'h1, 16'h1000 + 16'(256 * l + r), 32'h0));
        end
      end
      cfg_drain();
    end
    cfg_write(16'h0002, 32'h1);
    cfg_write(16'h10FF, 32'h1);
    cfg_write(16'h4000, 32'h1);
    cfg_read(16'h1000, value);

    // framing faults, each answered in order
    send_raw('{32'h0000_0001}, '{1}, '{1}, 1);
    send_raw('{32'h3000_0001}, '{1}, '{1}, 1);
    send_raw('{32'h1300_0001}, '{1}, '{1}, 1);
    send_raw('{32'h1000_0001, 32'h0}, '{1, 0}, '{0, 1}, 1);
    send_raw('{32'h2000_0001}, '{1}, '{1}, 1);
    send_raw('{32'h2000_0001, 32'h5, 32'h6}, '{1, 0, 0}, '{0, 0, 1}, 1);
    send_raw('{32'h2000_0001}, '{1}, '{0}, 1);
    send_raw('{32'h1000_0000}, '{1}, '{1}, 0);
    send_raw('{32'hDEAD_BEEF, 32'h1000_0000}, '{0, 0}, '{0, 1}, -1);
    send_raw('{32'h1000_0003}, '{1}, '{1}, 0);
    send_raw('{32'h2001_0001, 32'h77}, '{1, 0}, '{0, 0}, 1);
    send_raw('{32'h1002_0000}, '{1}, '{1}, 0);
    send_raw('{32'h2000_0001}, '{1}, '{0}, 1);
    cfg_write(16'h0001, 32'h3C3C_5A5A);
    cfg_drain();
    cfg_read(16'h0001, value);

    // answers under backpressure
    out_ready_per_thousand = 300;
    for (int k = 0; k < 24; k++) begin
      p = make_request(4'h1, (k % 3 == 0) ? 16'h0001 : ((k % 3 == 1) ? 16'h0000 : 16'h0013), 32'h0);
      send_queue.push_back(p);
    end
    p = make_request(4'h2, 16'h0001, 32'h0BAD_F00D);
    send_queue.push_back(p);
    p = make_request(4'h1, 16'h0001, 32'h0);
    send_queue.push_back(p);
    cfg_drain();
    out_ready_per_thousand = 1000;

    // cfg reset in mid-packet: the leftover word is discarded, the next access works
    p = make_request(4'h2, 16'h0001, 32'h1111_2222);
    p.answer_expected = 0;
    hold_after_header = 1;
    send_queue.push_back(p);
    while (!header_held) @(negedge cfg_clk);
    cfg_reset(3);
    hold_after_header = 0;
    header_held = 0;
    send_raw('{32'h1111_2222}, '{0}, '{1}, -1);
    cfg_read(16'h0001, value);
    if (value != 32'h0BAD_F00D) begin
      fail($sformatf("SCRATCH %h after a cut write, expected %h", value, 32'h0BAD_F00D));
    end

    // a read waiting for its answer when the reset comes is never answered
    p = make_request(4'h1, 16'h0000, 32'h0);
    send_queue.push_back(p);
    while (p.accept_cycle == 0) @(negedge cfg_clk);
    cfg_reset(2);
    p = make_request(4'h1, 16'h0000, 32'h0);
    send_queue.push_back(p);
    wait_done(p);
    cfg_read(16'h0001, value);

    // a cfg reset at each point of a write's trip to the core domain: the
    // write is done or dropped, it is answered only if the answer went out
    // before the reset, and the next access works
    for (int k = 0; k < 20; k++) begin
      cfg_packet check;
      logic [15:0] addr;
      logic [31:0] previous;
      logic [31:0] wdata;
      addr = (k < 10) ? 16'h0001 : 16'h1F02;
      previous = (k < 10) ? scratch : {12'b0, snw_window[15]};
      wdata = (k < 10) ? 32'h5000_0000 + 32'(k) : 32'h0000_3000 + 32'(k);
      p = make_request(4'h2, addr, wdata);
      send_queue.push_back(p);
      while (sending != null || send_queue.size() > 0) @(negedge cfg_clk);
      repeat (k % 10) @(negedge cfg_clk);
      cfg_reset(2);
      check = make_request(4'h1, addr, 32'h0);
      check.unchecked = 1;
      send_queue.push_back(check);
      wait_done(check);
      if (check.data != previous && check.data != wdata) begin
        fail($sformatf("register %h is %h after a write cut short by cfg_rst_n, expected %h or %h", addr, check.data, previous, wdata));
      end
      if (p.done && check.data != wdata) begin
        fail($sformatf("register %h is %h after an answered write of %h", addr, check.data, wdata));
      end
      if (k < 10) begin
        scratch = check.data;
      end else begin
        snw_window[15] = check.data[19:0];
      end
    end
    cfg_read(16'h0001, value);
  endtask

  // Each reset alone under traffic
  task automatic test_resets();
    logic [31:0] value;
    cfg_packet p;
    cfg_packet stream [$];
    cfg_write(16'h0001, 32'h600D_CAFE);
    for (int l = 0; l < LANES; l++) begin
      select(l, (l % 4 + 2) % 4);
      source[l].skew_every = 200;
    end
    start_lanes(16'hFFFF, 3'd3, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      run_lane(l, 1, 1, 1, 1, 1, 0);
    end
    wait_cycles(300);

    // cfg reset alone: traffic goes on, checked cycle by cycle
    p = make_request(4'h2, 16'h0001, 32'h7777_0000);
    p.answer_expected = 0;
    hold_after_header = 1;
    send_queue.push_back(p);
    while (!header_held) @(negedge cfg_clk);
    cfg_reset(4);
    hold_after_header = 0;
    header_held = 0;
    cfg_read(16'h0001, value);
    wait_cycles(200);

    // core reset alone, with reads streaming across it
    for (int l = 0; l < LANES; l++) begin
      source[l].running = 0;
    end
    wait_cycles(12);
    for (int k = 0; k < 30; k++) begin
      p = make_request(4'h1, (k % 2 == 0) ? 16'h0001 : 16'h0012, 32'h0);
      p.status_mask = 5;
      stream.push_back(p);
      send_queue.push_back(p);
    end
    wait_cycles(150);
    core_reset(10);
    p = make_request(4'h1, 16'h0001, 32'h0);
    p.status_mask = 5;
    send_queue.push_front(p);
    cfg_drain();
    trace_restart();
    cfg_read(16'h0001, value);
    if (value != 32'h0) begin
      fail($sformatf("SCRATCH %h after core reset", value));
    end
    cfg_read(16'h1000, value);

    // an access that arrives in a long core reset gets status 2 once it has
    // waited 15 cfg_clk cycles, one that arrives in a short reset is done
    core_reset_begin();
    wait_cycles(30);
    p = make_request(4'h1, 16'h0000, 32'h0);
    p.status_mask = 1 << 2;
    send_queue.push_back(p);
    wait_cycles(130);
    core_reset_end();
    wait_done(p);
    wait_cycles(40);
    core_reset_begin();
    wait_cycles(20);
    p = make_request(4'h2, 16'h0001, 32'h0D0E_0F10);
    p.strict_status = 1;
    send_queue.push_back(p);
    wait_cycles(20);
    core_reset_end();
    wait_done(p);
    cfg_read(16'h0001, value);

    // back to traffic after the reset
    events_baseline(16'b1000_0100_0010_0001, 16'h0E01);
    for (int l = 0; l < LANES; l++) begin
      select(l, l % 4);
    end
    start_lanes(16'hFFFF, 3'd2, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      run_lane(l, 1, 1, 1, 1, 1, 0);
    end
    wait_cycles(400);
    stop_all();
    events_check(16'b1000_0100_0010_0001, 16'h0E01);
  endtask

  // Crossbar selects changed under traffic, a lane without a source
  task automatic test_xbar();
    logic [31:0] value;
    events_baseline(16'hFFFF, 16'h0E01);
    for (int l = 0; l < LANES; l++) begin
      select(l, l % 4);
      source[l].skew_every = 250;
    end
    cfg_write(16'h0017, 32'h0000_0003);
    start_lanes(16'hFFFF, 3'd3, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      run_lane(l, 1, 1, 1, 1, 1, 0);
    end
    wait_cycles(300);
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < LANES; t++) begin
        send_queue.push_back(make_request(4'h2, 16'h0010 + 16'(t), {27'b0, 1'b1, 4'((s + t) % 8)}));
      end
      cfg_drain();
      wait_cycles(100);
    end
    for (int k = 0; k < 10; k++) begin
      select(k % 16, (k * 7 + 3) % 16);
      wait_cycles(60);
      select((k * 5 + 2) % 16, (k * 11 + 9) % 16);
      cfg_read(16'h0010 + 16'(k % 16), value);
      wait_cycles(90);
    end
    // partition 3 reaches into partition 0
    select(13, 5);
    select(14, 7);
    wait_cycles(150);
    cfg_write(16'h001B, 32'h0000_000F);
    wait_cycles(200);
    select(11, 14);
    wait_cycles(300);
    stop_all();
    events_check(16'hFFFF, 16'h0E01);
  endtask
  // ---------------------------------------------------------------
  // Directed runs at 22.5 Gbaud, each with the stream check

  // A far end's word rate at 22.5 Gbaud, in words per cycle, with an offset
  // in parts per ten thousand
  localparam longint WORDS_STEP = 225;
  localparam longint WORDS_PER = 440;

  task automatic stream_far_end(int l, int offset, int sink_mode);
    run_lane(l, WORDS_STEP * (10000 + offset), WORDS_PER * 10000, sink_mode, WORDS_STEP, WORDS_PER, 500);
  endtask

  // Every lane quiet, the chosen ones disabled, their far ends back to plain packets
  task automatic fresh_lanes(logic [15:0] lanes);
    stop_all();
    wait_cycles(30);
    for (int l = 0; l < LANES; l++) begin
      monitor_on[l] = 0;
      if (lanes[l]) begin
        if (lane_ctrl[l][8]) lane_stop(l);
        source[l].items.delete();
        source[l].inject_left = 0;
        source[l].skew_error_left = 0;
        source[l].burst_per_thousand = 0;
        source[l].odd_per_thousand = 0;
        source[l].idle_cycles.delete();
        source[l].idle_value.delete();
        source[l].triple_every = 0;
        source[l].skew_every = 200;
        source[l].skew_count = 1;
        source[l].skew_second = 0;
        source[l].pair_open = 0;
        source[l].align_only = 0;
        source[l].skew_whole = 1;
        source[l].sampled = 0;
        source[l].use_notify = 1;
        source[l].notify_per_thousand = 300;
        source[l].other_prim_per_thousand = 20;
      end
    end
    wait_cycles(10);
  endtask

  task automatic enable_forced(int l, logic [2:0] rate, bit sata_mode);
    logic [8:0] settings;
    settings = forced(rate, sata_mode);
    cfg_write(16'h1000 + 16'(l * 256), {23'b0, 1'b1, settings[7:0]});
  endtask

  function automatic longint model_count(int l, int e);
    return hyps[l][0].model.count_hi[e];
  endfunction

  function automatic void require_count(logic [15:0] lanes, int e, string what);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l] && model_count(l, e) == 0) begin
        fail($sformatf("lane %0d: no %s", l, what));
      end
    end
  endfunction

  function automatic void require_stream(logic [15:0] lanes);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l] && stream_packets[l] == 0 && !stream_failed[l]) begin
        fail($sformatf("lane %0d: the stream check saw no packet", l));
      end
    end
  endfunction

  // Whole-packet deletions under the densest requests. The far end is 5%
  // fast with a control packet in every four, and no request may find the
  // packer short once the lanes have settled.
  task automatic test_delete24g();
    logic [15:0] lanes;
    logic [31:0] at_start [LANES];
    logic [31:0] at_end;
    lanes = 16'b1010_0101_1010_0101;
    fresh_lanes(lanes);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        select(l, l % 4);
        source[l].skew_every = 16;
      end
    end
    start_lanes(lanes, 3'd4, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) stream_far_end(l, 500, 6);
    end

    // Underruns of the start are flushed into the counters within 768 cycles
    wait_cycles(1500);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) cfg_read(16'h2000 + 16'(16 * l + EV_TX_UNDERRUN), at_start[l]);
    end
    wait_cycles(2500);
    stop_all();
    wait_cycles(900);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        cfg_read(16'h2000 + 16'(16 * l + EV_TX_UNDERRUN), at_end);
        if (at_end != at_start[l]) begin
          fail($sformatf("lane %0d: %0d TX_UNDERRUN in the steady state", l, at_end - at_start[l]));
        end
      end
    end
    require_count(lanes, EV_TX_DELETE, "packet deleted");
    require_stream(lanes);
  endtask

  // Clock skew packets in pairs. The far end runs 10% fast with data alone
  // until the fill reaches 18, then sends two NOTIFY packets and one data
  // packet and stops for a while. The first NOTIFY packet finds HIGH set and
  // is deleted. That deletion clears HIGH, and with the far end stopped no
  // packet commit loads it again, so the second NOTIFY packet is passed.
  // Each round must therefore delete exactly four dwords in every lane.
  localparam int PAIR_ROUNDS = 3;
  localparam int PAIR_FILL = 18;
  localparam int PAIR_STOP = 100;

  // All 16 lanes at 22.5 Gbaud, each taking lane l % 4 of its partition,
  // whose far end sends data alone
  task automatic start_data_lanes();
    fresh_lanes(16'hFFFF);
    for (int l = 0; l < LANES; l++) begin
      select(l, l % 4);
      source[l].skew_every = 0;
      source[l].other_prim_per_thousand = 0;
    end
    start_lanes(16'hFFFF, 3'd4, 1'b0);
  endtask

  // One event's count on every lane, once the events of the run before
  // have reached the counters (within 768 cycles)
  task automatic read_settled_events(input int event_index, output logic [31:0] counts [LANES]);
    wait_cycles(800);
    for (int l = 0; l < LANES; l++) begin
      cfg_read(16'h2000 + 16'(16 * l + event_index), counts[l]);
    end
  endtask

  task automatic test_pairs24g();
    logic [31:0] at_start [LANES];
    logic [31:0] at_end;
    int rounds [LANES];
    longint resume [LANES];
    bit done;
    start_data_lanes();
    read_settled_events(EV_TX_DELETE, at_start);
    for (int l = 0; l < LANES; l++) begin
      stream_far_end(l, 1000, 2);
      rounds[l] = 0;
      resume[l] = -1;
    end

    // Rounds, each lane on its own
    done = 0;
    for (int c = 0; c < 5000 && !done; c++) begin
      wait_cycles(1);
      done = 1;
      for (int l = 0; l < LANES; l++) begin
        if (resume[l] >= 0 && cyc >= resume[l]) begin
          source[l].words_left = -1;
          resume[l] = -1;
          rounds[l]++;
        end
        if (rounds[l] < PAIR_ROUNDS && resume[l] < 0 && hyps[l][0].model.fill >= PAIR_FILL) begin
          source[l].skew_run(2);
          resume[l] = cyc + PAIR_STOP;
        end
        if (rounds[l] < PAIR_ROUNDS) done = 0;
      end
    end
    stop_all();

    // Counts
    wait_cycles(900);
    for (int l = 0; l < LANES; l++) begin
      cfg_read(16'h2000 + 16'(16 * l + EV_TX_DELETE), at_end);
      if (at_end - at_start[l] != 32'(4 * PAIR_ROUNDS)) begin
        fail($sformatf("lane %0d: TX_DELETE counted %0d in %0d of %0d rounds, expected %0d",
                       l, at_end - at_start[l], rounds[l], PAIR_ROUNDS, 4 * PAIR_ROUNDS));
      end
    end
    require_stream(16'hFFFF);
  endtask

  // Deletable packets in a row with the fill well above its band. Each
  // far end runs 10% fast with data alone until the fill reaches 28, then
  // at this transmitter's rate with three deletable packets in every twelve,
  // until the fill is back under 12. Even lanes request as densely as the
  // rule of 22.5 Gbaud allows, odd lanes with random deferrals. After the
  // first packet no request may find the packer short.
  localparam int BURST_FILL = 28;
  localparam int BURST_LOW = 12;
  localparam int BURST_ROUNDS = 4;

  task automatic test_burst24g();
    logic [31:0] at_start [LANES];
    logic [31:0] at_end;
    int rounds [LANES];
    bit raising [LANES];
    bit done;
    start_data_lanes();
    for (int l = 0; l < LANES; l++) begin
      stream_far_end(l, 0, (l % 2 == 0) ? 6 : 5);
    end

    // Underruns before the first packet are left out
    read_settled_events(EV_TX_UNDERRUN, at_start);
    for (int l = 0; l < LANES; l++) begin
      rounds[l] = 0;
      raising[l] = 0;
    end

    // Rounds, each lane on its own
    done = 0;
    for (int c = 0; c < 8000 && !done; c++) begin
      wait_cycles(1);
      done = 1;
      for (int l = 0; l < LANES; l++) begin
        int fill;
        fill = hyps[l][0].model.fill;
        if (!raising[l] && rounds[l] < BURST_ROUNDS && fill < BURST_LOW) begin
          raising[l] = 1;
          source[l].skew_every = 0;
          source[l].set_rate(WORDS_STEP * 11000, WORDS_PER * 10000);
        end
        if (raising[l] && fill >= BURST_FILL) begin
          raising[l] = 0;
          rounds[l]++;
          source[l].skew_every = 36;
          source[l].skew_count = 3;
          source[l].skew_next = 0;
          source[l].set_rate(WORDS_STEP, WORDS_PER);
        end
        if (rounds[l] < BURST_ROUNDS || raising[l] || fill >= BURST_LOW) done = 0;
      end
    end
    stop_all();

    // Counts
    wait_cycles(900);
    for (int l = 0; l < LANES; l++) begin
      source[l].skew_count = 1;
      cfg_read(16'h2000 + 16'(16 * l + EV_TX_UNDERRUN), at_end);
      if (at_end != at_start[l]) begin
        fail($sformatf("lane %0d: %0d TX_UNDERRUN after the first packet, with the PHY keeping the request rule", l, at_end - at_start[l]));
      end
      if (rounds[l] < BURST_ROUNDS) begin
        fail($sformatf("lane %0d: the fill rose to %0d and fell under %0d in %0d of %0d rounds", l, BURST_FILL, BURST_LOW, rounds[l], BURST_ROUNDS));
      end
    end
    require_count(16'hFFFF, EV_TX_DELETE, "packet deleted");
    require_stream(16'hFFFF);
  endtask

  // The densest requests over many deletions and insertions: the far ends
  // swing between 3% fast and 3% slow. With +requests=FILE lanes 1 and 9
  // play that request pattern instead.
  task automatic test_dense24g();
    logic [15:0] lanes;
    string path;
    string problem;
    bit from_file;
    lanes = 16'b0101_1010_0101_1010;
    from_file = $value$plusargs("requests=%s", path);
    fresh_lanes(lanes);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        select(l, l % 4);
        source[l].skew_every = 40;
        if (from_file && l % 4 == 1) begin
          problem = sink[l].load(path);
          if (problem != "") fail(problem);
        end
      end
    end
    start_lanes(lanes, 3'd4, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) stream_far_end(l, 300, (from_file && l % 4 == 1) ? 7 : 6);
    end
    for (int k = 0; k < 6; k++) begin
      wait_cycles(800);
      for (int l = 0; l < LANES; l++) begin
        if (lanes[l]) source[l].set_rate(WORDS_STEP * ((k % 2 == 0) ? 9700 : 10300), WORDS_PER * 10000);
      end
    end
    stop_all();
    require_count(lanes, EV_TX_DELETE, "packet deleted");
    require_count(lanes, EV_TX_INSERT, "packet inserted");
    require_stream(lanes);
  endtask

  // The framing runs below request evenly at 225 in 440 cycles, which the
  // packer of release 1.0 meets, so that each fails on its own case alone.

  // A select changed while both sources stream, so that it falls inside a
  // packet. Lane 2 switches too, so that a select write to a lane whose
  // index has a 2 in its low bits is among those that clear the lock.
  task automatic test_switch24g();
    logic [15:0] lanes;
    logic [15:0] switched;
    lanes = 16'b1100_1100_0011_1111;
    switched = 16'b1000_0100_0010_0101;
    fresh_lanes(lanes);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) select(l, l % 4);
    end
    start_lanes(lanes, 3'd4, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) stream_far_end(l, 1, 2);
    end
    wait_cycles(600);
    for (int k = 0; k < 5; k++) begin
      for (int l = 0; l < LANES; l++) begin
        if (switched[l]) select(l, (k % 2 == 0) ? (l % 4) ^ 1 : l % 4);
      end
      wait_cycles(600);
    end
    stop_all();
    require_stream(lanes);
  endtask

  // A lane enabled at forced rate 4 while the source it selects streams
  task automatic test_enable24g();
    logic [15:0] sources;
    logic [15:0] lanes;
    sources = 16'b0010_0100_1000_0001;
    lanes = 16'b0001_1000_0100_0010;
    fresh_lanes(sources | lanes);
    for (int l = 0; l < LANES; l++) begin
      if (sources[l]) select(l, l % 4);
      if (lanes[l]) select(l, (l % 4) ^ 1);
    end
    start_lanes(sources, 3'd4, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      if (sources[l]) stream_far_end(l, 1, 2);
      if (lanes[l]) sink[l].set(2, WORDS_STEP, WORDS_PER);
    end
    wait_cycles(300);
    for (int k = 0; k < 3; k++) begin
      for (int l = 0; l < LANES; l++) begin
        if (lanes[l]) enable_forced(l, 3'd4, 1'b0);
      end
      wait_cycles(700);
      for (int l = 0; l < LANES; l++) begin
        if (lanes[l]) lane_stop(l);
      end
      wait_cycles(100);
    end
    stop_all();
    require_stream(lanes);
  endtask

  // The source lane disabled while its far end streams, and enabled again.
  // Its far end is quiet while it comes back up, because the receive model
  // cannot tell from an uncertain enable cycle which packet the receiver
  // locks to first.
  task automatic test_source24g();
    logic [15:0] sources;
    logic [15:0] lanes;
    sources = 16'b0001_0010_0100_1000;
    lanes = 16'b0010_0001_1000_0100;
    fresh_lanes(sources | lanes);
    for (int l = 0; l < LANES; l++) begin
      if (sources[l]) select(l, l % 4);
      if (lanes[l]) select(l, (l % 4) ^ 1);
    end
    start_lanes(sources | lanes, 3'd4, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      if (sources[l]) stream_far_end(l, 1, 2);
      if (lanes[l]) sink[l].set(2, WORDS_STEP, WORDS_PER);
    end
    for (int k = 0; k < 3; k++) begin
      wait_cycles(700);
      for (int l = 0; l < LANES; l++) begin
        if (sources[l]) lane_stop(l);
      end
      wait_cycles(100);
      for (int l = 0; l < LANES; l++) begin
        if (sources[l]) begin
          source[l].running = 0;
          enable_forced(l, 3'd4, 1'b0);
        end
      end
      wait_cycles(40);
      for (int l = 0; l < LANES; l++) begin
        if (sources[l]) begin
          source[l].flush();
          source[l].running = 1;
        end
      end
    end
    wait_cycles(700);
    stop_all();
    require_stream(lanes);
  endtask

  // The far end 5% fast with no deletable packet, until the buffer is full
  // and drops a dword. Then it turns 5% slow, so that one drop is all. One
  // lane of each partition overflows, and lane 12 beside lane 14, so that
  // two lanes of one partition drop at once.
  task automatic test_overflow24g();
    logic [15:0] lanes;
    logic [15:0] waiting;
    lanes = 16'b0101_0010_1000_0001;
    fresh_lanes(lanes);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        select(l, l % 4);
        source[l].skew_every = 0;
      end
    end
    start_lanes(lanes, 3'd4, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) stream_far_end(l, 500, 2);
    end
    waiting = lanes;
    for (int c = 0; c < 5000 && waiting != 0; c++) begin
      wait_cycles(1);
      for (int l = 0; l < LANES; l++) begin
        if (waiting[l] && model_count(l, EV_TX_OVERFLOW) > 0) begin
          source[l].set_rate(WORDS_STEP * 9500, WORDS_PER * 10000);
          waiting[l] = 0;
        end
      end
    end
    wait_cycles(1000);
    stop_all();
    require_count(lanes, EV_TX_OVERFLOW, "dword dropped");
    require_stream(lanes);
  endtask

  // Select writes under traffic, one set of lanes in each partition: the
  // transmit lane, the source it starts with and the source it moves to.
  // Every source lies below reach 8, so the runs are the same at reach 16.
  int select_lane [4] = '{0, 5, 10, 15};
  int select_old [4] = '{1, 6, 11, 12};
  int select_new [4] = '{2, 7, 8, 13};

  function automatic int select_offset(int t, int source_lane);
    return (source_lane - 4 * (t / 4) + 16) % 16;
  endfunction

  // The old sources send data packets alone, 5% fast at first, so that
  // the fill stands about 40 entries above the band when the selects are
  // written. A source held for the length of one write (about 60 cycles,
  // some 35 dwords) then leaves the buffer well above BELOW, whose
  // insertion would start since again. HOLD_FILL is the least fill at
  // which a run may hold its source.
  localparam int RAISE_CYCLES = 1600;
  localparam int HOLD_FILL = 40;

  task automatic select_lanes_start(bit with_new);
    logic [15:0] lanes;
    lanes = '0;
    for (int k = 0; k < 4; k++) begin
      lanes[select_lane[k]] = 1;
      lanes[select_old[k]] = 1;
      lanes[select_new[k]] = with_new;
    end
    fresh_lanes(lanes);
    for (int k = 0; k < 4; k++) begin
      select(select_lane[k], select_offset(select_lane[k], select_old[k]));
      source[select_old[k]].skew_every = 0;
      source[select_old[k]].other_prim_per_thousand = 0;
      source[select_new[k]].skew_every = 2036;
      source[select_new[k]].notify_per_thousand = 1000;
      source[select_new[k]].other_prim_per_thousand = 0;
    end
    start_lanes(lanes, 3'd4, 1'b0);
    for (int k = 0; k < 4; k++) begin
      sink[select_lane[k]].set(2, WORDS_STEP, WORDS_PER);
      run_lane(select_old[k], WORDS_STEP * 10500, WORDS_PER * 10000, 0, 1, 1, 0);
      if (with_new) begin
        run_lane(select_new[k], WORDS_STEP, WORDS_PER, 0, 1, 1, 0);
        source[select_new[k]].skew_next = 1 << 20;
      end
    end
    wait_cycles(RAISE_CYCLES);
    for (int k = 0; k < 4; k++) begin
      source[select_old[k]].set_rate(WORDS_STEP, WORDS_PER);
    end
  endtask

  // XBAR_SEL written with the source that it already holds names no new
  // source, so the line must not change: no packet of the source left out
  // and none inserted. Three rounds of such writes come while the source
  // streams. Then each source holds its words inside a data packet for the
  // length of one more write, so that this write finds a packet open
  // whatever its cycle.
  task automatic test_rewrite24g();
    logic [15:0] lanes;
    longint lost [4];
    longint inserted [4];
    lanes = '0;
    select_lanes_start(0);
    wait_cycles(200);
    for (int k = 0; k < 4; k++) begin
      lanes[select_lane[k]] = 1;
      lost[k] = stream_lost[select_lane[k]];
      inserted[k] = stream_inserted[select_lane[k]];
    end
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 4; k++) begin
        select(select_lane[k], select_offset(select_lane[k], select_old[k]));
        wait_cycles(37);
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (hyps[select_lane[k]][0].model.fill < HOLD_FILL) begin
        fail($sformatf("lane %0d: fill %0d before the held write, under %0d, so BELOW could insert during the hold",
                       select_lane[k], hyps[select_lane[k]][0].model.fill, HOLD_FILL));
      end
      source[select_old[k]].hold_in_packet();
      while (source[select_old[k]].words_left != 0) wait_cycles(1);
      wait_cycles(8);
      select(select_lane[k], select_offset(select_lane[k], select_old[k]));
      wait_cycles(4);
      source[select_old[k]].words_left = -1;
    end
    wait_cycles(300);
    stop_all();
    for (int k = 0; k < 4; k++) begin
      int t;
      t = select_lane[k];
      if (stream_lost[t] != lost[k] || stream_inserted[t] != inserted[k]) begin
        fail($sformatf("lane %0d: XBAR_SEL written with the source it holds changed the line: %0d data packets of lane %0d left out, %0d packets inserted",
                       t, stream_lost[t] - lost[k], select_old[k], stream_inserted[t] - inserted[k]));
      end
    end
    require_stream(lanes);
  endtask

  // A select change whose lock-clear word carries no dword. The new source
  // holds its words while the write is in flight, so the crossbar word of
  // cycle w + 2 is empty whatever w is. The change comes REJOIN_SINCE
  // dwords after the last skew dword on the line (the lane's start-up
  // packets, since the old source sends data alone), and the new source's
  // next skew packet comes REJOIN_SKEW dwords after the change, well inside
  // one interval from the join.
  localparam int REJOIN_SINCE = 1500;
  localparam int REJOIN_SKEW = 800;

  // Rejoin runs: start and end
  task automatic rejoin_lanes_start(output logic [15:0] lanes, output int step [4]);
    lanes = '0;
    select_lanes_start(1);
    for (int k = 0; k < 4; k++) begin
      lanes[select_lane[k]] = 1;
      step[k] = 0;
    end
  endtask

  task automatic rejoin_lanes_finish(logic [15:0] lanes, int step [4], int last_step);
    stop_all();
    for (int k = 0; k < 4; k++) begin
      int t;
      t = select_lane[k];
      if (step[k] != last_step) begin
        fail($sformatf("lane %0d: run ended at step %0d before lane %0d's first skew packet reached the line", t, step[k], select_new[k]));
      end else if (join_seen[t] < 2 * JOIN_SETTLE) begin
        fail($sformatf("lane %0d: only %0d packets of lane %0d before its first skew packet", t, join_seen[t], select_new[k]));
      end
      join_lane[t] = -1;
    end
    require_stream(lanes);
  endtask

  task automatic test_rejoin24g();
    logic [15:0] lanes;
    int step [4];
    longint due [4];
    cfg_packet request [4];
    bit done;
    rejoin_lanes_start(lanes, step);
    done = 0;
    for (int c = 0; c < 6000 && !done; c++) begin
      wait_cycles(1);
      done = 1;
      for (int k = 0; k < 4; k++) begin
        int t;
        int b;
        t = select_lane[k];
        b = select_new[k];
        case (step[k])
          0: if (stream_gap[t] >= REJOIN_SINCE) begin
            source[b].words_left = 0;
            due[k] = cyc + 8;
            step[k] = 1;
          end
          1: if (cyc >= due[k]) begin
            request[k] = make_request(4'h2, 16'h0010 + 16'(t), {27'b0, 1'b1, 4'(select_offset(t, b))});
            send_queue.push_back(request[k]);
            join_open(t, b);
            step[k] = 2;
          end
          2: if (request[k].done) begin
            due[k] = cyc + 4;
            step[k] = 3;
          end
          3: if (cyc >= due[k]) begin
            source[b].skew_next = REJOIN_SKEW;
            source[b].words_left = -1;
            step[k] = 4;
          end
          4: if (join_closed[t]) step[k] = 5;
          default: ;
        endcase
        if (step[k] != 5) done = 0;
      end
    end
    rejoin_lanes_finish(lanes, step, 5);
  endtask

  // A select change whose marked packet is cut before its fourth dword by
  // a word with lock 0 and no valid. The new far end stops once the lane
  // has seen the lock-clear word, at a word after which its current packet
  // start is out, so that the lane passes that packet over while the old
  // source's dwords drain. At fill 0 the far end sends two or three dwords
  // of its next packet, which the lane takes with rejoin set, and stops
  // again. The source lane is then disabled, which clears the lock bit
  // with no valid word, and enabled again. Its first packet start after
  // that must wait for fill 0 and carry the mark. The lanes' states come
  // from the model, and a lane whose marked packet was not cut that way
  // fails the run.
  localparam int CUT_PASS_FILL = 16;
  localparam int CUT_LEFT_BITS = 100;
  localparam int CUT_DISABLE_WAIT = 20;

  function automatic bit cut_all(int t, int what);
    bit all;
    all = 1;
    foreach (hyps[t][i]) begin
      tx_lane model;
      model = hyps[t][i].model;
      case (what)
        0: all = all & model.rejoin_wait;
        1: all = all & (model.fill == 0) & (model.packet_words == 0);
        2: all = all & model.rejoin_open & (model.packet_words >= 2);
        default: all = all & model.rejoin_wait & (model.packet_words == 0);
      endcase
    end
    return all;
  endfunction

  function automatic bit cut_seen(int t);
    bit seen;
    seen = 0;
    foreach (hyps[t][i]) begin
      tx_lane model;
      model = hyps[t][i].model;
      if (model.rejoin_open && model.packet_words > 0 && !model.in_valid && !model.in_word.word[36]) seen = 1;
    end
    return seen;
  endfunction

  task automatic test_rejoincut24g();
    logic [15:0] lanes;
    int step [4];
    longint due [4];
    bit cut [4];
    cfg_packet request [4];
    bit done;
    rejoin_lanes_start(lanes, step);
    cut = '{default: 0};
    done = 0;
    for (int c = 0; c < 8000 && !done; c++) begin
      wait_cycles(1);
      done = 1;
      for (int k = 0; k < 4; k++) begin
        int t;
        int b;
        logic [8:0] settings;
        t = select_lane[k];
        b = select_new[k];
        if (cut_seen(t)) cut[k] = 1;
        case (step[k])
          0: begin
            request[k] = make_request(4'h2, 16'h0010 + 16'(t), {27'b0, 1'b1, 4'(select_offset(t, b))});
            send_queue.push_back(request[k]);
            join_open(t, b);
            step[k] = 1;
          end
          1: if (cut_all(t, 0)) begin
            if (hyps[t][0].model.fill < CUT_PASS_FILL) begin
              fail($sformatf("lane %0d: fill %0d at the lock-clear word, under %0d, so lane %0d's words in flight could join",
                             t, hyps[t][0].model.fill, CUT_PASS_FILL, b));
            end
            step[k] = 2;
          end
          2: if (source[b].nbits <= CUT_LEFT_BITS) begin
            source[b].words_left = 0;
            step[k] = 3;
          end
          3: if (cut_all(t, 1)) begin
            source[b].hold_in_packet();
            step[k] = 4;
          end
          4: if (cut_all(t, 2) && source[b].words_left == 0) begin
            due[k] = cyc + CUT_DISABLE_WAIT;
            step[k] = 5;
          end
          5: if (cyc >= due[k]) begin
            if (!cut_all(t, 2)) begin
              fail($sformatf("lane %0d: the marked packet of lane %0d closed before its source was disabled", t, b));
            end
            request[k] = make_request(4'h2, 16'h1000 + 16'(256 * b), {23'b0, 1'b0, lane_ctrl[b][7:0]});
            send_queue.push_back(request[k]);
            step[k] = 6;
          end
          6: if (request[k].done && cut_all(t, 3)) begin
            settings = forced(3'd4, 1'b0);
            source[b].running = 0;
            request[k] = make_request(4'h2, 16'h1000 + 16'(256 * b), {23'b0, 1'b1, settings[7:0]});
            send_queue.push_back(request[k]);
            step[k] = 7;
          end
          7: if (request[k].done) begin
            due[k] = cyc + 40;
            step[k] = 8;
          end
          8: if (cyc >= due[k]) begin
            source[b].flush();
            source[b].skew_next = REJOIN_SKEW;
            source[b].running = 1;
            step[k] = 9;
          end
          9: if (join_closed[t]) step[k] = 10;
          default: ;
        endcase
        if (step[k] != 10) done = 0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (!cut[k]) begin
        fail($sformatf("lane %0d: no word with lock 0 and no valid met the open marked packet of lane %0d", select_lane[k], select_new[k]));
      end
    end
    rejoin_lanes_finish(lanes, step, 10);
  endtask

  // A select change between two far ends at this transmitter's rate, with
  // the old one's packets joining at E of 9, the top of the band. In each
  // partition lanes 0 and 2 take their old far end from receive lane 0 and
  // the new one from receive lane 2, lanes 1 and 3 from receive lanes 1 and
  // 3. The new far end's packets come join_lag quarter words after the old
  // one's, from one to two and three quarter words apart over the eight
  // pairs. Each write comes t % 8 cycles after a commit of the old
  // source with E of 9, so the writes of a pair's two lanes lie half a
  // packet time apart and the 16 cover one packet time. From JOIN_PAIR
  // dwords after its second lane's change the new far end sends its skew
  // packets in pairs, the second 100 dwords after the first and the next
  // pair 2,044 dwords after that, so that every 2,048 dwords hold one.
  // After the change no commit after start-up may find E above 9, nothing
  // may be deleted, no packet may be inserted for the interval, and no
  // dword with E of 8 or less may take more than 36 cycles. The run ends
  // once the next pair's first packet is sent, so it covers the second
  // packet of the first pair and the end of the interval that its deletion
  // would leave. The run opens its entry, because the point of the join
  // that each lane meets follows from the cycles of the writes, which a run
  // ahead of it would move.
  localparam int JOIN_TOP = 9;
  localparam int JOIN_PAIR = 60;
  localparam int JOIN_SECOND = 100;
  localparam int JOIN_PERIOD = 2044;
  localparam int JOIN_WINDOW = 150;
  localparam int JOIN_SETTLE_LIMIT = 5000;
  int join_lag [8] = '{4, 5, 6, 7, 8, 9, 10, 11};
  int join_order [16] = '{0, 2, 1, 3, 4, 6, 5, 7, 8, 10, 9, 11, 12, 14, 13, 15};

  function automatic void join_range_clear(int l);
    foreach (hyps[l][i]) begin
      hyps[l][i].model.settled_low = 255;
      hyps[l][i].model.settled_high = -1;
    end
  endfunction

  function automatic int skew_packets_after(int l, int first);
    int count;
    count = 0;
    for (int k = first; k < source[l].packet_log.size(); k++) begin
      if (skew_packet(source[l].packet_log[k])) count++;
    end
    return count;
  endfunction

  function automatic int join_old(int t);
    return 4 * (t / 4) + t % 2;
  endfunction

  // Both far ends of a pair move together, so their packets keep their distance
  function automatic void join_shift(int k, longint amount);
    source[join_old(k * 2 - k % 2)].accumulator += amount;
    source[join_old(k * 2 - k % 2) + 2].accumulator += amount;
  endfunction

  task automatic test_joinfill24g();
    int state [8];
    int steady [8];
    longint window_end [8];
    int old_high [LANES];
    longint deleted [LANES];
    int logged [LANES];
    bit ready;
    bit sent;

    fresh_lanes(16'hFFFF);
    for (int t = 0; t < LANES; t++) begin
      select(t, t % 2);
    end
    start_lanes(16'hFFFF, 3'd4, 1'b0);
    for (int t = 0; t < LANES; t++) begin
      sink[t].set(2, WORDS_STEP, WORDS_PER);
    end
    latency_watch(16'hFFFF, LATENCY_RETURN);

    // Far ends 2% fast with data alone until E reaches the top. The old
    // ones send a skew packet that is not wholly deletable in every 1,000
    // dwords, to keep the interval.
    for (int l = 0; l < LANES; l++) begin
      source[l].skew_every = (l % 4 < 2) ? 996 : 0;
      source[l].skew_whole = 0;
      source[l].other_prim_per_thousand = 0;
      source[l].use_notify = 0;
      source[l].flush();
      source[l].set_rate(WORDS_STEP * 10200, WORDS_PER * 10000);
      source[l].running = 1;
    end
    for (int k = 0; k < 8; k++) begin
      state[k] = 0;
    end

    // Then at this transmitter's rate, moved an eighth of a word at a time
    // until the highest E over a window is 9, and then as far up as E stays
    // at 9, so that most commits find 9
    ready = 0;
    for (int c = 0; c < JOIN_SETTLE_LIMIT && !ready; c++) begin
      wait_cycles(1);
      ready = 1;
      for (int k = 0; k < 8; k++) begin
        int t;
        int high;
        t = 4 * (k / 2) + k % 2;
        high = hyps[t][0].model.settled_high;
        if (state[k] == 0 && high >= JOIN_TOP) begin
          source[join_old(t)].set_rate(WORDS_STEP, WORDS_PER);
          source[join_old(t) + 2].set_rate(WORDS_STEP, WORDS_PER);
          join_range_clear(t);
          window_end[k] = cyc + JOIN_WINDOW;
          steady[k] = 0;
          state[k] = 1;
        end else if ((state[k] == 1 || state[k] == 2) && cyc >= window_end[k]) begin
          if (high > JOIN_TOP) begin
            join_shift(k, -WORDS_PER / 8);
            steady[k] = 0;
            if (state[k] == 2) state[k] = 3;
          end else if (high < JOIN_TOP) begin
            join_shift(k, WORDS_PER / 8);
            steady[k] = 0;
          end else begin
            steady[k]++;
            if (steady[k] >= 2) begin
              join_shift(k, WORDS_PER / 8);
              state[k] = 2;
            end
          end
          join_range_clear(t);
          window_end[k] = cyc + JOIN_WINDOW;
        end else if (state[k] == 3 && cyc >= window_end[k]) begin
          if (high == JOIN_TOP) state[k] = 4;
          if (high > JOIN_TOP) join_shift(k, -WORDS_PER / 8);
          join_range_clear(t);
          window_end[k] = cyc + JOIN_WINDOW;
        end
        if (state[k] != 4) ready = 0;
      end
    end
    for (int k = 0; k < 8; k++) begin
      int t;
      t = 4 * (k / 2) + k % 2;
      if (state[k] != 4) begin
        fail($sformatf("lane %0d: the old far end could not be brought to E of %0d (step %0d, E up to %0d)",
                       t, JOIN_TOP, state[k], hyps[t][0].model.settled_high));
      end
      source[join_old(t) + 2].accumulator -= join_lag[k] * WORDS_PER / 4;
    end

    // Select changes, each a few cycles after a commit of the old source with E of 9
    for (int i = 0; i < LANES; i++) begin
      int t;
      int b;
      t = join_order[i];
      b = join_old(t) + 2;
      join_range_clear(t);
      for (int c = 0; c < 400 && hyps[t][0].model.settled_high != JOIN_TOP; c++) wait_cycles(1);
      wait_cycles(t % 8);
      old_high[t] = hyps[t][0].model.settled_high;
      latency_watch(16'(1) << t, LATENCY_RETURN);
      deleted[t] = model_count(t, EV_TX_DELETE);
      select(t, 2 + t % 2);
      if (i % 2 == 1) begin
        source[b].skew_every = JOIN_PERIOD - 4;
        source[b].skew_second = JOIN_SECOND;
        source[b].skew_whole = 1;
        source[b].pair_open = 0;
        source[b].skew_next = JOIN_PAIR;
        logged[t] = source[b].packet_log.size();
        logged[join_order[i - 1]] = logged[t];
      end
    end

    // Until every new far end has sent its first pair and the next pair's first packet
    sent = 0;
    for (int c = 0; c < 6000 && !sent; c++) begin
      wait_cycles(1);
      sent = 1;
      for (int t = 0; t < LANES; t++) begin
        if (skew_packets_after(join_old(t) + 2, logged[t]) < 3) sent = 0;
      end
    end
    wait_cycles(100);
    stop_all();

    // Checks
    for (int t = 0; t < LANES; t++) begin
      tx_lane lane_model;
      lane_model = hyps[t][0].model;
      if (debug >= 1) begin
        latency_report(t);
        $display("lane %0d: E up to %0d before the change, from %0d to %0d after start-up since", t, old_high[t], lane_model.settled_low, lane_model.settled_high);
      end
      if (old_high[t] != JOIN_TOP) begin
        fail($sformatf("lane %0d: old far end at E up to %0d before the change, not %0d", t, old_high[t], JOIN_TOP));
      end
      if (skew_packets_after(join_old(t) + 2, logged[t]) < 3) begin
        fail($sformatf("lane %0d: run ended before lane %0d sent its first pair and the next skew packet", t, join_old(t) + 2));
      end
      if (lane_model.settled_high < 0) begin
        fail($sformatf("lane %0d: start-up never ended after the select change", t));
      end else if (lane_model.settled_high > JOIN_TOP) begin
        fail($sformatf("lane %0d: E up to %0d at commits after start-up, above %0d, after a select change %0d cycles after a commit at E of %0d",
                       t, lane_model.settled_high, JOIN_TOP, t % 8, JOIN_TOP));
      end
      if (model_count(t, EV_TX_DELETE) != deleted[t]) begin
        fail($sformatf("lane %0d: %0d dwords deleted (TX_DELETE) after the select change, with both far ends at this transmitter's rate",
                       t, model_count(t, EV_TX_DELETE) - deleted[t]));
      end
      if (lane_model.forced_most > 0) begin
        fail($sformatf("lane %0d: %0d packets inserted for the interval (DUE or EXPIRE) after the select change, with the new far end keeping the SAS interval",
                       t, lane_model.forced_most));
      end
      if (lane_worst_counted[t] > SET_POINT_LIMIT) begin
        fail($sformatf("lane %0d: a dword written after start-up with E of %0d or less took %0d cycles, more than %0d",
                       t, SET_POINT_ENTRIES, lane_worst_counted[t], SET_POINT_LIMIT));
      end
    end
    require_stream(16'hFFFF);
    latency_watch(16'hFFFF, LATENCY_OFF);

    // Every lane disabled and the counters flushed, as at the start of an entry
    fresh_lanes(16'hFFFF);
    wait_cycles(1100);
  endtask

  // At 8b/10b in SAS mode each old source stops, the select is written to
  // no source and, DRAIN_WAIT cycles later, to a new source. Source and
  // PHY run at one word a cycle.
  localparam int DRAIN_WAIT = 600;

  task automatic test_drain();
    logic [15:0] lanes;
    int rates [4];
    rates = '{3, 2, 1, 0};
    lanes = '0;
    for (int k = 0; k < 4; k++) begin
      lanes[select_lane[k]] = 1;
      lanes[select_old[k]] = 1;
      lanes[select_new[k]] = 1;
    end
    fresh_lanes(lanes);
    for (int k = 0; k < 4; k++) begin
      select(select_lane[k], select_offset(select_lane[k], select_old[k]));
      foreach (lanes[l]) begin
        if (lanes[l] && l / 4 == k) begin
          source_mode(l, 3'(rates[k]), 1'b0);
          lane_start(l, forced(3'(rates[k]), 1'b0));
        end
      end
    end
    wait_cycles(40);
    for (int k = 0; k < 4; k++) begin
      monitor_start(select_lane[k]);
      sink[select_lane[k]].set(1);
      run_lane(select_old[k], 1, 1, 0, 1, 1, 0);
      run_lane(select_new[k], 1, 1, 0, 1, 1, 0);
    end
    wait_cycles(300);
    for (int k = 0; k < 4; k++) begin
      drain_open(select_lane[k], select_old[k]);
    end
    wait_cycles(200);

    // The old far ends stop, and every dword they sent is on the crossbar
    // before the writes
    for (int k = 0; k < 4; k++) begin
      source[select_old[k]].running = 0;
    end
    wait_cycles(20);
    for (int k = 0; k < 4; k++) begin
      drain_logging[select_lane[k]] = 0;
      cfg_write(16'h0010 + 16'(select_lane[k]), 32'h0);
    end
    for (int k = 0; k < 4; k++) begin
      source[select_old[k]].running = 1;
    end
    wait_cycles(DRAIN_WAIT);
    for (int k = 0; k < 4; k++) begin
      drain_closed[select_lane[k]] = 1;
      select(select_lane[k], select_offset(select_lane[k], select_new[k]));
    end
    wait_cycles(200);
    stop_all();
    for (int k = 0; k < 4; k++) begin
      drain_source[select_lane[k]] = -1;
    end
  endtask

  // A SATA lane forced to rate 4: SATA's interval and deletable class with
  // the packet rules of 22.5 Gbaud
  task automatic test_sata24g();
    logic [15:0] lanes;
    lanes = 16'b0100_0010_0001_1000;
    fresh_lanes(lanes);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        select(l, l % 4);
        source[l].skew_every = 100;
      end
    end
    start_lanes(lanes, 3'd4, 1'b1);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) stream_far_end(l, 100, 2);
    end
    wait_cycles(3000);
    stop_all();
    require_count(lanes, EV_TX_DELETE, "packet deleted");
    require_stream(lanes);
  endtask
endmodule
