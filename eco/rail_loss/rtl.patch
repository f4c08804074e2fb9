diff --git a/rtl/top/asm_power_seq.sv b/rtl/top/asm_power_seq.sv
index bacce17..faaf531 100644
--- a/rtl/top/asm_power_seq.sv
+++ b/rtl/top/asm_power_seq.sv
@@ -57,6 +57,7 @@ module asm_power_seq (
   logic        ack_expected;    // rail_req high and the acknowledge seen
   logic        rail_lost_q;
   logic [1:0]  array_rst_q;
+  logic        array_rst_late;
   logic        error_q;
   logic [15:0] holdoff_count;
   logic        ack_sync;
@@ -152,11 +153,10 @@ module asm_power_seq (
         TILE_RST: begin
           step <= step + 9'd1;
           if (!array_on) begin
-            state        <= DOWN;
-            step         <= '0;
-            clamp_q      <= 1'b1;
-            force_q      <= 1'b1;
-            ack_expected <= 1'b0;
+            state   <= DOWN;
+            step    <= '0;
+            clamp_q <= 1'b1;
+            force_q <= 1'b1;
           end else if (step == reset_cycles) begin
             clamp_q <= 1'b0;
             force_q <= 1'b0;
@@ -188,16 +188,16 @@ module asm_power_seq (
               state <= ON;
               retry <= !array_on;
             end else begin
-              state        <= DOWN;
-              step         <= '0;
-              clamp_q      <= 1'b1;
-              force_q      <= 1'b1;
-              ack_expected <= 1'b0;
+              state   <= DOWN;
+              step    <= '0;
+              clamp_q <= 1'b1;
+              force_q <= 1'b1;
             end
           end
         end
 
-        // clamps first, then tile reset with the clock running, clock off, request down
+        // Clamps first, then tile reset with the clock running, clock off, request down. Until the request
+        // falls, a falling acknowledge is still a rail loss.
         DOWN: begin
           if (step != STEP_DROP + 9'd1) begin
             step <= step + 9'd1;
@@ -207,7 +207,8 @@ module asm_power_seq (
           end else if (step == STEP_STOP) begin
             clk_en_q <= 1'b0;
           end else if (step == STEP_DROP) begin
-            rail_req_q <= 1'b0;
+            rail_req_q   <= 1'b0;
+            ack_expected <= 1'b0;
           end else if ((step > STEP_DROP) && !ack_sync) begin
             state <= OFF;
           end
@@ -215,7 +216,7 @@ module asm_power_seq (
 
         // the aborted jobs are marked in the receiver while the array reset is held
         ERROR: begin
-          if (array_rst_q[1]) begin
+          if (array_rst_n) begin
             state <= OFF;
           end
         end
@@ -228,8 +229,8 @@ module asm_power_seq (
   end
 
   // ARRAY RESET
-  // Held low for two cycles after a rail loss, so that the credit and end registers that captured
-  // tile outputs before the clamps closed are cleared too.
+  // Held low for three cycles after a rail loss, so that the registers that captured tile outputs
+  // before the clamps closed are cleared too.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       array_rst_q <= 2'b00;
@@ -240,15 +241,23 @@ module asm_power_seq (
     end
   end
 
+  // A copy a cycle late holds the reset for a third cycle, a cycle of margin behind the last one in which
+  // the slices' status stages can still carry a value caught as the clamps closed.
+  always_ff @(posedge clk) begin
+    array_rst_late <= array_rst_q[1];
+  end
+
   // OUTPUTS
-  // In test mode the rail stays up and the tile boundary stays open for the scan chains.
+  // In test mode the rail stays up and the tile boundary stays open for the scan chains. The clamps also
+  // close straight from the pin when an expected acknowledge falls, so that they shut as the tile outputs
+  // are lost rather than after the synchroniser.
   assign rail_req    = rail_req_q || scan_mode;
-  assign clamp_en    = (clamp_q || ack_lost) && !scan_mode;
+  assign clamp_en    = (clamp_q || ack_lost || (ack_expected && !rail_ack)) && !scan_mode;
   assign force_en    = (force_q || ack_lost) && !scan_mode;
   assign tile_rst_n  = tile_rst_q;
   assign tile_clk_en = clk_en_q;
   assign link_open   = link_q && !ack_lost;
-  assign array_rst_n = array_rst_q[1];
+  assign array_rst_n = array_rst_q[1] && array_rst_late;
   assign rail_lost   = rail_lost_q;
   assign state_code  = state;
   assign ack_synced  = ack_sync;
diff --git a/rtl/top/asm_slice.sv b/rtl/top/asm_slice.sv
index 58df13f..7eac874 100644
--- a/rtl/top/asm_slice.sv
+++ b/rtl/top/asm_slice.sv
@@ -128,6 +128,22 @@ module asm_slice #(
     .out  ({credit_valid_c, credit_pair_c, credit_kind_c, lane_busy_c, scan_out})
   );
 
+  // STATUS STAGES
+  // A tile's credits and busy flags pass three plain stages before the slice's registers, so that a value
+  // caught in transit as a rail loss closes the clamps reaches the job table only in the cycles in which it
+  // ignores lane credits (doc/interface.rst, Tile outputs across a rail loss).
+  logic [2:0][1:0]      credit_valid_stage;
+  logic [2:0][1:0]      credit_pair_stage;
+  logic [2:0][1:0][1:0] credit_kind_stage;
+  logic [2:0][1:0]      lane_busy_stage;
+
+  always_ff @(posedge clk) begin
+    credit_valid_stage <= {credit_valid_stage[1:0], credit_valid_c};
+    credit_pair_stage  <= {credit_pair_stage[1:0], credit_pair_c};
+    credit_kind_stage  <= {credit_kind_stage[1:0], credit_kind_c};
+    lane_busy_stage    <= {lane_busy_stage[1:0], lane_busy_c};
+  end
+
   // Bit 15 of the window information is reserved and always 0.
   logic [1:0] reserved_info_unused;
 
@@ -648,15 +664,15 @@ module asm_slice #(
       busy          <= 1'b0;
     end else begin
       for (int j = 0; j < 2; j++) begin
-        credit_valid[j]  <= credit_valid_c[j];
-        credit_pair_q[j] <= credit_pair_c[j];
-        credit_kind[j]   <= credit_kind_c[j];
+        credit_valid[j]  <= credit_valid_stage[2][j];
+        credit_pair_q[j] <= credit_pair_stage[2][j];
+        credit_kind[j]   <= credit_kind_stage[2][j];
         end_valid[j]     <= sent && queue_summary && (queue_lane == 1'(j));
         end_pair_q[j]    <= queue_pair;
       end
       win_inc <= sent && rec_last && !queue_summary;
       bases_q <= (sent && rec_last && !queue_summary) ? queue_bases[5:0] : 6'd0;
-      busy    <= beat_here || (lane_busy_c != 2'b00) || (lane_idle != 2'b11);
+      busy    <= beat_here || (lane_busy_stage[2] != 2'b00) || (lane_idle != 2'b11);
     end
   end
 
diff --git a/rtl/top/asm_traceback.sv b/rtl/top/asm_traceback.sv
index 2ae5cdc..3285f1f 100644
--- a/rtl/top/asm_traceback.sv
+++ b/rtl/top/asm_traceback.sv
@@ -271,9 +271,11 @@ module asm_traceback (
 
   // WORD P
   // Word p is the previous cycle's word p + 1 whenever p moved on, and word 0 after the first read.
-  // It has no reset because the insertion select is all zeros until the first read has loaded it.
+  // The reset clears a word that a rail loss left half loaded.
   always_ff @(posedge clk) begin
-    if ((state == FIRST) || (step && advance_p)) begin
+    if (!rst_n) begin
+      word_p <= '0;
+    end else if ((state == FIRST) || (step && advance_p)) begin
       word_p <= word_next;
     end
   end
