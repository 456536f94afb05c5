--- a/tb/rtmr_core_tb.sv
+++ b/tb/rtmr_core_tb.sv
@@ -2333,6 +2333,11 @@
       "source24g": test_source24g();
       "overflow24g": test_overflow24g();
       "sata24g": test_sata24g();
+      "eco_defer": test_eco_defer();
+      "eco_near_empty": test_eco_near_empty();
+      "eco_expire": test_eco_expire();
+      "eco_sata": test_eco_sata();
+      "eco_packet": test_eco_packet();
       default: begin
         fail($sformatf("unknown test %s", test));
       end
@@ -4618,4 +4623,7 @@
     require_count(lanes, EV_TX_DELETE, "packet deleted");
     require_stream(lanes);
   endtask
+
+`include "rtmr_eco_runs.svh"
+
 endmodule
--- /dev/null
+++ b/tb/rtmr_eco_runs.svh
@@ -0,0 +1,432 @@
+// Rev B runs of the top-level testbench, included in rtmr_core_tb
+
+  // ---------------------------------------------------------------
+  // Rev B watch
+  // Before each decision the lane model's flags and window say whether the
+  // rev B rule meets an insertion, and the model's insert count after it
+  // says what was done. Only lanes with one open hypothesis are counted.
+
+  typedef enum int {
+    ASK_NONE,
+    ASK_BELOW,
+    ASK_DUE,
+    ASK_NEAR_EMPTY,
+    ASK_EMPTY,
+    ASK_EXPIRE,
+    ASK_SATA
+  } eco_ask_t;
+
+  logic [15:0] eco_watched;
+  eco_ask_t eco_ask [LANES];
+  longint eco_inserts [LANES];
+  int eco_deferred_below [LANES];
+  int eco_deferred_due [LANES];
+  int eco_near_empty_inserts [LANES];
+  int eco_empty_inserts [LANES];
+  int eco_expire_inserts [LANES];
+  int eco_sata_inserts [LANES];
+  int eco_expire_since [LANES];
+
+  initial begin
+    eco_watched = '0;
+  end
+
+  function automatic void eco_watch_start(logic [15:0] lanes);
+    eco_watched = lanes;
+    for (int l = 0; l < LANES; l++) begin
+      eco_ask[l] = ASK_NONE;
+      eco_inserts[l] = 0;
+      eco_deferred_below[l] = 0;
+      eco_deferred_due[l] = 0;
+      eco_near_empty_inserts[l] = 0;
+      eco_empty_inserts[l] = 0;
+      eco_expire_inserts[l] = 0;
+      eco_sata_inserts[l] = 0;
+      eco_expire_since[l] = 0;
+    end
+  endfunction
+
+  function automatic eco_ask_t eco_classify(tx_lane m);
+    int limit;
+    int expire_at;
+    bit due;
+    bit asked;
+    if (!m.enabled || !m.eco || m.rate != m.rate_seen) return ASK_NONE;
+    if (m.queue_count > ((m.rate == 3'd4) ? 1 : 2)) return ASK_NONE;
+
+    // A packet start with nothing in the window and the fill below the band
+    if (m.rate == 3'd4 && !m.sata && m.win_count == 0 && m.ins == 0 && m.phase == 0 && m.below) begin
+      return ASK_EMPTY;
+    end
+    if (m.win_count == 0 || m.win[0].tpos < 2'd2) return ASK_NONE;
+    limit = m.sata ? 256 : 2048;
+    due = m.since >= limit - 16;
+    expire_at = limit - 1;
+    if (m.rate == 3'd4) begin
+      if (m.ins > 0 || m.phase > 0) return ASK_NONE;
+      asked = m.below || (due && !m.win[0].skew);
+
+      // At 22.5 Gbaud since moves by four between packet starts, so EXPIRE
+      // comes four dwords early. The SATA bit turns the rule off there.
+      expire_at = limit - 5;
+      if (m.sata) return asked ? ASK_SATA : ASK_NONE;
+    end else if (m.sata) begin
+      if (m.pair) return ASK_NONE;
+      asked = m.below || (due && !m.win[0].align);
+      return asked ? ASK_SATA : ASK_NONE;
+    end else begin
+      asked = m.below || (due && !m.win[0].skew);
+    end
+    if (!asked) return ASK_NONE;
+    if (m.near_empty) return ASK_NEAR_EMPTY;
+    if (m.since >= expire_at) return ASK_EXPIRE;
+    return m.below ? ASK_BELOW : ASK_DUE;
+  endfunction
+
+  // The outcome must be the one the rule gives: deferred in SAS mode and at
+  // 22.5 Gbaud, inserted under either exception and in SATA mode.
+  function automatic void eco_watch(int l);
+    tx_lane m;
+    bit inserted;
+    if (hyps[l].size() != 1 || hyps[l][0].pending.size() != 0) begin
+      eco_ask[l] = ASK_NONE;
+      return;
+    end
+    m = hyps[l][0].model;
+    inserted = m.count_hi[EV_TX_INSERT] != eco_inserts[l];
+    case (eco_ask[l])
+      ASK_BELOW, ASK_DUE: begin
+        if (inserted) begin
+          fail($sformatf("lane %0d: rev B insertion with h0.tpos 2 or 3 not deferred", l));
+        end else if (eco_ask[l] == ASK_BELOW) begin
+          eco_deferred_below[l]++;
+        end else begin
+          eco_deferred_due[l]++;
+        end
+      end
+      // With whole packets at 22.5 Gbaud and a first triple dword that
+      // passes only with BELOW clear, the fill cannot be 2 or less while h0
+      // is the second or third dword of a triple.
+      ASK_NEAR_EMPTY: begin
+        fail($sformatf("lane %0d: NEAR_EMPTY with h0.tpos 2 or 3", l));
+        eco_near_empty_inserts[l]++;
+      end
+      ASK_EMPTY: begin
+        if (!inserted) fail($sformatf("lane %0d: no insertion at a packet start with an empty window", l));
+        eco_empty_inserts[l]++;
+      end
+      ASK_EXPIRE: begin
+        if (!inserted) fail($sformatf("lane %0d: EXPIRE insertion deferred", l));
+        eco_expire_inserts[l]++;
+      end
+      ASK_SATA: begin
+        if (!inserted) fail($sformatf("lane %0d: SATA insertion deferred", l));
+        eco_sata_inserts[l]++;
+      end
+      default: ;
+    endcase
+    eco_ask[l] = eco_classify(m);
+    if (eco_ask[l] == ASK_EXPIRE) begin
+      eco_expire_since[l] = m.since;
+    end
+    eco_inserts[l] = m.count_hi[EV_TX_INSERT];
+  endfunction
+
+  // The models step on the falling edge, so on the rising edge they hold
+  // what the next decision reads.
+  always @(posedge core_clk) begin
+    for (int l = 0; l < LANES; l++) begin
+      if (eco_watched[l]) begin
+        eco_watch(l);
+      end
+    end
+  end
+
+  function automatic void eco_require(logic [15:0] lanes, int counts [LANES], string what);
+    string line;
+    line = "";
+    for (int l = 0; l < LANES; l++) begin
+      if (lanes[l]) begin
+        line = {line, $sformatf(" %0d", counts[l])};
+        if (counts[l] == 0) begin
+          fail($sformatf("lane %0d: no %s", l, what));
+        end
+      end
+    end
+    $display("%s: %s by lane%s", test, what, line);
+  endfunction
+
+  // ---------------------------------------------------------------
+  // Far ends with packets of our own
+  // At 22.5 Gbaud the source's own triples start on a packet start, so
+  // the runs below put their packets into its queue instead.
+
+  localparam int FEED_NONE = 0;
+  localparam int FEED_TRIPLE_RUN = 1;
+  localparam int FEED_TRIPLE_RANDOM = 2;
+  localparam int FEED_SPLIT = 3;
+
+  int eco_feed [LANES];
+  int eco_run_left [LANES];
+  logic [31:0] eco_triple = 32'h2D1E_3CBC;
+
+  initial begin
+    for (int l = 0; l < LANES; l++) begin
+      eco_feed[l] = FEED_NONE;
+    end
+  end
+
+  function automatic void eco_push(int l, logic [31:0] dword, logic [3:0] ctl);
+    item_t item;
+    item = '0;
+    item.dword = dword;
+    item.ctl = ctl;
+    source[l].items.push_back(item);
+  endfunction
+
+  // FEED_TRIPLE_RUN: the triple primitive alone, so that packet starts see
+  // tpos 1, 2 and 3 in turn. An interval is 508 packets and moves that by
+  // one, so at most two DUE insertions pass before one is deferred.
+  // FEED_TRIPLE_RANDOM: runs of the triple primitive over three packets with
+  // a random number of data packets between them, so that a slow far end
+  // does not lock to a pattern.
+  // FEED_SPLIT: packets of T, P, P, T, in which every packet start after the
+  // first is the second dword of a triple.
+  function automatic void eco_feed_packet(int l);
+    bit triple;
+    case (eco_feed[l])
+      FEED_TRIPLE_RUN: begin
+        triple = 1'b1;
+      end
+      FEED_TRIPLE_RANDOM: begin
+        if (eco_run_left[l] == 0 && source[l].random.chance(400)) begin
+          eco_run_left[l] = 3;
+        end
+        triple = eco_run_left[l] > 0;
+        if (triple) eco_run_left[l]--;
+      end
+      default: begin
+        eco_push(l, eco_triple, CTL_PRIM);
+        eco_push(l, source[l].other_primitive(), CTL_PRIM);
+        eco_push(l, source[l].other_primitive(), CTL_PRIM);
+        eco_push(l, eco_triple, CTL_PRIM);
+        return;
+      end
+    endcase
+    for (int i = 0; i < 4; i++) begin
+      if (triple) eco_push(l, eco_triple, CTL_PRIM);
+      else eco_push(l, source[l].data_dword(), 4'b0000);
+    end
+  endfunction
+
+  always @(posedge core_clk) begin
+    for (int l = 0; l < LANES; l++) begin
+      if (eco_feed[l] != FEED_NONE && source[l].running) begin
+        while (source[l].items.size() < 8) begin
+          eco_feed_packet(l);
+        end
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------
+  // Set-up shared by the runs
+
+  // Every lane down and quiet, then the chosen lanes as their own far ends
+  // with the triple class set
+  task automatic eco_begin(logic [15:0] lanes);
+    stop_all();
+    wait_cycles(30);
+    eco_watch_start('0);
+    for (int l = 0; l < LANES; l++) begin
+      monitor_on[l] = 0;
+      eco_feed[l] = FEED_NONE;
+    end
+    for (int l = 0; l < LANES; l++) begin
+      if (lanes[l]) begin
+        if (lane_ctrl[l][8]) lane_stop(l);
+        select(l, l % 4);
+        cfg_write(16'h1003 + 16'(256 * l), eco_triple);
+        cfg_write(16'h1004 + 16'(256 * l), 32'hFFFF_FFFF);
+        source[l].items.delete();
+        source[l].inject_left = 0;
+        source[l].burst_per_thousand = 0;
+        source[l].odd_per_thousand = 0;
+        source[l].idle_cycles.delete();
+        source[l].idle_value.delete();
+        source[l].triple_dword = eco_triple;
+        source[l].triple_every = 0;
+        source[l].skew_every = 0;
+        source[l].use_notify = 0;
+        source[l].other_prim_per_thousand = 20;
+        eco_run_left[l] = 0;
+      end
+    end
+    events_baseline(lanes, 16'h3E00);
+  endtask
+
+  task automatic eco_end(logic [15:0] lanes);
+    stop_all();
+    for (int l = 0; l < LANES; l++) begin
+      eco_feed[l] = FEED_NONE;
+    end
+    wait_cycles(10);
+    eco_watched = '0;
+    events_check(lanes, 16'h3E00);
+  endtask
+
+  // ---------------------------------------------------------------
+  // Runs
+
+  // SAS at 8b/10b. Four far ends are 1% slow, so BELOW asks, with a triple
+  // in every 7 dwords. Four keep pace with no clock skew primitive, so DUE
+  // asks once an interval, with a triple in every 5 dwords. An interval
+  // moves that pattern by two dwords, so one DUE in three meets a triple.
+  task automatic test_eco_defer();
+    logic [15:0] below_lanes;
+    logic [15:0] due_lanes;
+    below_lanes = 16'b1000_0100_0010_0001;
+    due_lanes = 16'b0100_1000_0001_0010;
+    eco_begin(below_lanes | due_lanes);
+    for (int l = 0; l < LANES; l++) begin
+      if (below_lanes[l]) begin
+        source[l].skew_every = 1008;
+        source[l].triple_every = 4;
+      end
+      if (due_lanes[l]) begin
+        source[l].triple_every = 2;
+        source[l].other_prim_per_thousand = 0;
+      end
+    end
+    start_lanes(below_lanes, 3'd3, 1'b0);
+    start_lanes(due_lanes, 3'd1, 1'b0);
+    eco_watch_start(below_lanes | due_lanes);
+    for (int l = 0; l < LANES; l++) begin
+      if (below_lanes[l]) begin
+        monitor_start(l);
+        run_lane(l, 99, 100, 1, 1, 1, 0);
+      end
+      if (due_lanes[l]) begin
+        monitor_start(l);
+        run_lane(l, 1, 1, 1, 1, 1, 0);
+      end
+    end
+    wait_cycles(6600);
+    eco_require(below_lanes, eco_deferred_below, "BELOW insertions deferred");
+    eco_require(due_lanes, eco_deferred_due, "DUE insertions deferred");
+    eco_end(below_lanes | due_lanes);
+  endtask
+
+  // 22.5 Gbaud, every packet start the second dword of a triple, and a far
+  // end at 60% of the line rate: deferrals pass packet after packet until
+  // the window is empty at a packet start, and the insertion goes through
+  // there. NEAR_EMPTY never holds at such a start, because the window holds
+  // only whole packets, so the watch fails if it does.
+  task automatic test_eco_near_empty();
+    logic [15:0] lanes;
+    lanes = 16'b0010_0001_1000_0100;
+    eco_begin(lanes);
+    start_lanes(lanes, 3'd4, 1'b0);
+    eco_watch_start(lanes);
+    for (int l = 0; l < LANES; l++) begin
+      if (lanes[l]) begin
+        eco_feed[l] = FEED_SPLIT;
+        run_lane(l, 30, 100, 2, 1, 2, 0);
+      end
+    end
+    wait_cycles(5000);
+    eco_require(lanes, eco_deferred_below, "BELOW insertions deferred");
+    eco_require(lanes, eco_empty_inserts, "insertions with an empty window");
+    eco_end(lanes);
+  endtask
+
+  // 22.5 Gbaud, far end at the same rate with no clock skew primitive, every
+  // packet start inside a triple: DUE is deferred packet by packet until
+  // EXPIRE lets the insertion through. The PHY keeps the request rule, so
+  // the stream check measures the interval on the line, and the insertion
+  // must come at since 2,046 at the latest.
+  task automatic test_eco_expire();
+    logic [15:0] lanes;
+    lanes = 16'b0001_0010_0100_1000;
+    eco_begin(lanes);
+    start_lanes(lanes, 3'd4, 1'b0);
+    eco_watch_start(lanes);
+    for (int l = 0; l < LANES; l++) begin
+      if (lanes[l]) begin
+        eco_feed[l] = FEED_SPLIT;
+        run_lane(l, 225, 440, 2, 225, 440, 0);
+      end
+    end
+    wait_cycles(8600);
+    eco_require(lanes, eco_deferred_due, "DUE insertions deferred");
+    eco_require(lanes, eco_expire_inserts, "EXPIRE insertions");
+    for (int l = 0; l < LANES; l++) begin
+      if (lanes[l]) begin
+        $display("%s: lane %0d inserted at since %0d, %0d dwords apart on the line", test, l, eco_expire_since[l], stream_longest_gap[l]);
+        if (eco_expire_since[l] > 2046) begin
+          fail($sformatf("lane %0d: EXPIRE insertion at since %0d", l, eco_expire_since[l]));
+        end
+        if (stream_longest_gap[l] > 2046 || stream_longest_gap[l] < 0) begin
+          fail($sformatf("lane %0d: clock skew dwords %0d apart on the line", l, stream_longest_gap[l]));
+        end
+      end
+    end
+    eco_end(lanes);
+  endtask
+
+  // One kind of far end for SATA lanes and SAS lanes: SATA inserts its
+  // pairs inside triples, SAS defers
+  task automatic test_eco_sata();
+    logic [15:0] sata_lanes;
+    logic [15:0] sas_lanes;
+    sata_lanes = 16'b0010_0001_1000_0100;
+    sas_lanes = 16'b0001_0010_0100_1000;
+    eco_begin(sata_lanes | sas_lanes);
+    for (int l = 0; l < LANES; l++) begin
+      if (sata_lanes[l] || sas_lanes[l]) begin
+        source[l].skew_every = 112;
+        source[l].triple_every = 4;
+      end
+    end
+    start_lanes(sata_lanes, 3'd2, 1'b1);
+    start_lanes(sas_lanes, 3'd2, 1'b0);
+    eco_watch_start(sata_lanes | sas_lanes);
+    for (int l = 0; l < LANES; l++) begin
+      if (sata_lanes[l] || sas_lanes[l]) begin
+        monitor_start(l);
+        run_lane(l, 99, 100, 1, 1, 1, 0);
+      end
+    end
+    wait_cycles(6000);
+    eco_require(sata_lanes, eco_sata_inserts, "SATA insertions at a triple");
+    eco_require(sas_lanes, eco_deferred_below, "BELOW insertions deferred");
+    eco_end(sata_lanes | sas_lanes);
+  endtask
+
+  // 22.5 Gbaud with whole triple sequences over three packets. Four far
+  // ends are 2% slow, so BELOW asks. Four keep pace with no clock skew
+  // primitive, so DUE asks.
+  task automatic test_eco_packet();
+    logic [15:0] below_lanes;
+    logic [15:0] due_lanes;
+    below_lanes = 16'b1000_0100_0010_0001;
+    due_lanes = 16'b0100_1000_0001_0010;
+    eco_begin(below_lanes | due_lanes);
+    start_lanes(below_lanes | due_lanes, 3'd4, 1'b0);
+    eco_watch_start(below_lanes | due_lanes);
+    for (int l = 0; l < LANES; l++) begin
+      if (below_lanes[l]) begin
+        eco_feed[l] = FEED_TRIPLE_RANDOM;
+        run_lane(l, 49, 100, 2, 1, 2, 0);
+      end
+      if (due_lanes[l]) begin
+        eco_feed[l] = FEED_TRIPLE_RUN;
+        run_lane(l, 1, 2, 2, 1, 2, 0);
+      end
+    end
+    wait_cycles(8600);
+    eco_require(below_lanes, eco_deferred_below, "BELOW insertions deferred");
+    eco_require(due_lanes, eco_deferred_due, "DUE insertions deferred");
+    eco_end(below_lanes | due_lanes);
+  endtask
+
