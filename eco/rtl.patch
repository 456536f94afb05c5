--- a/rtl/quad/tx_elastic.sv
+++ b/rtl/quad/tx_elastic.sv
@@ -47,7 +47,9 @@
   localparam int C_PARITY = 48;
   localparam int C_REJOIN = 52;
 
+  // The triple bit leads, so the other fields keep their bit numbers.
   typedef struct packed {
+    logic triple;
     logic pstart;
     logic rejoin;
     logic skew;
@@ -264,8 +266,23 @@
   assign arriving.skew = sram_read_data[C_SKEW];
   assign arriving.del = sram_read_data[C_DEL];
   assign arriving.align = sram_read_data[C_ALIGN];
+  assign arriving.triple = sram_read_data[C_TPOS + 1];
   assign arriving.rejoin = sram_read_data[C_REJOIN];
 
+  // Last word into the window
+  // Set when that word is the first or second dword of a triple. Once the
+  // window is empty, it was also the last word to leave, and h0's triple
+  // bit takes this flag (below).
+  logic triple_open;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      triple_open <= 1'b0;
+    end else if (pending) begin
+      triple_open <= sram_read_data[C_TPOS] ^ sram_read_data[C_TPOS + 1];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       fetch_count <= 7'd0;
@@ -318,16 +335,32 @@
   logic        next_plain;
   logic        refilling;
   logic        skew_last;
+  logic        near_empty;
+  logic        expire_sas;
+  logic        triple_hold;
+  (* keep *) logic below_loop;
+  (* keep *) logic due_sas_loop;
 
   assign window_empty = window_count[0];
   assign window_pair = |window_count[5:2];
   assign window_four = window_count[5] | window_count[4];
   assign window_full = window_count[5] | (window_count[4] & pending);
-  assign due = cfg_sata ? due_sata : due_sas;
+  assign due = cfg_sata ? due_sata : due_sas_loop;
   assign del_ok = cfg_sata ? del_ok_sata : del_ok_sas;
   assign sata_rules = cfg_sata & ~packet;
   assign sas_rules = ~cfg_sata & ~packet;
 
+  // Rev B: an insertion in SAS mode waits while the head is the second or
+  // third dword of a triple primitive sequence, unless the buffer is near
+  // empty or the interval expires. With the window empty h0's triple bit
+  // holds triple_open, so an insertion after the first or second dword of a
+  // triple waits for the word behind it, which the fill says is on its way.
+  // The two flags are masked where the loop reads them, and the masked nets
+  // are kept, so that the change stays at these points of the layout.
+  assign triple_hold = window[0].triple & ~near_empty & ~expire_sas;
+  assign below_loop = below & ~(triple_hold & ~cfg_sata);
+  assign due_sas_loop = due_sas & ~triple_hold;
+
   // Decision
   // BELOW never holds with ABOVE or HIGH, nor DUE with DEL_OK, so each
   // mode's insert and delete terms are disjoint without a priority chain.
@@ -350,10 +383,10 @@
   logic pop_one;
   logic packet_start;
 
-  assign sas_insert = window_empty | below | (due & ~window[0].skew);
+  assign sas_insert = window_empty | below_loop | (due & ~window[0].skew);
   assign sas_delete = ~window_empty & above & window[0].del & del_ok;
 
-  assign sata_insert = pair | window_empty | below | (due & ~window[0].align);
+  assign sata_insert = pair | window_empty | below_loop | (due & ~window[0].align);
   assign sata_delete = ~pair & above & window_pair & window[0].align & window[1].align & del_ok;
 
   // At 22.5 Gbaud an interval insertion waits while the far end's skew
@@ -361,7 +394,7 @@
   // is known to be plain, at EXPIRE whenever h0 is plain. An empty window
   // waits for the SRAM, since its next word may be that skew packet.
   assign packet_insert = (owed != 2'd0)
-                         | ((phase == 2'd0) & (below | (~window_empty & window[0].rejoin & ~skew_last)
+                         | ((phase == 2'd0) & (below_loop | (~window_empty & window[0].rejoin & ~skew_last)
                                                | (due & ~window_empty & ~window[0].skew & (expire | next_plain))));
   assign packet_delete = (owed == 2'd0) & (phase == 2'd0) & high & window_four & window[0].pstart
                          & window[0].del & window[1].del & window[2].del & window[3].del & del_ok
@@ -453,7 +486,25 @@
       localparam int SHIFT = (p == 3) ? 4 : p;
 
       if (k + SHIFT < 5) begin : g_behind
-        assign after[p] = (pending && window_count[k + SHIFT]) ? arriving : window[k + SHIFT];
+        class_t behind;
+
+        assign behind = (pending && window_count[k + SHIFT]) ? arriving : window[k + SHIFT];
+
+        // Rev B: a window left empty keeps triple_open in h0's triple bit,
+        // so that the loop reads one flop for the hold whether the window
+        // is empty or not.
+        if (k == 0) begin : g_head
+          class_t head;
+
+          always_comb begin
+            head = behind;
+            head.triple = (~pending & window_count[SHIFT]) ? triple_open : behind.triple;
+          end
+
+          assign after[p] = head;
+        end else begin : g_rest
+          assign after[p] = behind;
+        end
       end else begin : g_tail
         assign after[p] = arriving;
       end
@@ -595,6 +646,7 @@
       high <= 1'b0;
       refilling <= 1'b0;
       below <= 1'b1;
+      near_empty <= 1'b1;
       max_fill <= 7'd0;
     end else begin
       if (take_delete_one) begin
@@ -627,6 +679,7 @@
         refilling <= 1'b0;
       end
       below <= below_next;
+      near_empty <= fill <= 7'd2;
       if (max_fill_clear) begin
         max_fill <= 7'd0;
       end else if (fill > max_fill) begin
@@ -677,6 +730,7 @@
       due_sas <= 1'b0;
       due_sata <= 1'b0;
       expire <= 1'b0;
+      expire_sas <= 1'b0;
       del_ok_sas <= 1'b1;
       del_ok_sata <= 1'b1;
     end else if (skew_delivered) begin
@@ -684,6 +738,7 @@
       due_sas <= 1'b0;
       due_sata <= 1'b0;
       expire <= 1'b0;
+      expire_sas <= 1'b0;
       del_ok_sas <= far_ok;
       del_ok_sata <= far_ok;
     end else if (plain_delivered) begin
@@ -691,6 +746,8 @@
       due_sas <= since >= sas_due_from;
       due_sata <= since >= sata_due_from;
       expire <= since >= (cfg_sata ? 12'(SATA_INTERVAL - 5) : 12'(SAS_INTERVAL - 5));
+      // At 22.5 Gbaud the rev B rule takes EXPIRE of the packet rules.
+      expire_sas <= since >= (packet ? 12'(SAS_INTERVAL - 5) : 12'(SAS_INTERVAL - 2));
       del_ok_sas <= (since < 12'(SAS_INTERVAL / 2 - 17)) & far_ok;
       del_ok_sata <= (since < 12'(SATA_INTERVAL / 2 - 17)) & far_ok;
     end
