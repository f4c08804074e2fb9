diff --git a/tb/README.rst b/tb/README.rst
index 340896e..7231fe5 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1,8 +1,9 @@
 Top-level testbench
 ===================
 
-``asm_tb`` drives ``asm_top`` (instance ``dut``) through its ports only and checks every result
-record against the reference model. ``tests/gen_cases.py`` runs the model over each run's jobs and
+``asm_tb`` drives ``asm_top`` (instance ``dut``) through its ports, apart from the tile outputs that
+it forces during a rail loss (Rail losses, below), and checks every result record against the
+reference model. ``tests/gen_cases.py`` runs the model over each run's jobs and
 writes two files per run into ``tests/cases/``: the beats to send (``NAME.feed.hex``) and the
 result beats expected, per context and in order (``NAME.expect.hex``). The bench reads them with
 ``$readmemh`` and writes nothing. The cases are made for the window width that the RTL is built
@@ -40,9 +41,12 @@ Check                       Rule
 records                     every beat equals the front of its context's expected queue; records
                             of different contexts may interleave, the beats of one may not
 result link                 ``edit_valid``, ``edit_data`` and ``edit_last`` hold while not taken
-credits                     a credit is only returned for a beat taken and not yet credited, a
-                            header credit only once every beat of its job has been sent, and at
-                            the end every context holds 1, 3 and 3 again
+credits                     ``fetch_credit_valid`` is never unknown, nor are the context and kind
+                            of a credit, and the valid is low from the fourth cycle of a core
+                            reset until the checks start again. A credit is only returned for a
+                            beat taken and not yet credited, a header credit only once every beat
+                            of its job has been sent, and at the end every context holds 1, 3 and
+                            3 again
 aborted jobs                only a job open at a rail loss may end with ABORTED, after a prefix
                             of its window records, with its own tag and zero counts
 read link                   no beat is taken during a reset, and ``fetch_ready`` is low from the
@@ -103,6 +107,9 @@ rail_loss       ``rail_ack`` falls unasked while a window record is half taken a
                 buffer, which drops the record uncounted. The run fails unless some loss dropped
                 the record and a later one let it through. JOBS, WINDOWS and BASES must equal
                 the records taken from the link before the first of these jobs and after each.
+                The losses that follow are listed below. Under ``make rail-loss-hostile`` every
+                loss of the run has hostile tile outputs. After each one every context's
+                credits must be home and JOBS, WINDOWS and BASES must match the link.
 axi_burst       Back-to-back writes and reads of every register with random ``bready`` and
                 ``rready``, unmapped addresses, writes to read-only registers, ``wstrb``, a write
                 and a read of one register together, and the beats that DROPPED counts (no job,
@@ -121,6 +128,55 @@ STATUS[6] stays high while a record waits in a slice, so whenever the lanes run
 JOBS and WINDOWS read just after must already count every record of the jobs sent. The bench does
 not assume a size for the output buffer.
 
+Rail losses
+-----------
+
+From one clock period before ``rail_ack`` falls unasked until ``rail_req`` and ``rail_ack`` are
+both high again, the bench marks the tiles lost. The lead of one period stands for the worst case of
+the acknowledge synchroniser, a fall just ahead of an edge that the first stage misses, so that the
+slices capture the tiles' outputs of those cycles at edges T-2, T-1 and T before the clamps close (T
+is the first edge with the synchronised acknowledge low). The bench itself reaches nothing inside the
+design, so in the sign-off runs the RTL tiles keep driving sane values through a loss, and the losses
+test the sequencer, the job table and the credit bookkeeping.
+
+``tb/hostile/asm_hostile_tb.sv`` wraps the bench for the own check ``make rail-loss-hostile``. While
+the tiles are lost it forces the outputs of every tile instance to hostile values, drawn again at
+each falling edge of ``clk``: both credits valid with a random pair and kind, random band and window
+outputs, and both lanes busy. The design's assertions are off meanwhile, because they expect tiles
+that keep to their protocol. ``+tile_x`` forces unknown values instead. It also hands the bench the
+tiles' credits, with which the part that times a loss against a lane freeing a beat runs; without
+them that part prints that it did not run. The four-state power bench makes the tile outputs unknown
+in its shell from the fall of ``rail_ack`` at the pin, or with the same lead under ``+lead``.
+
+The bench knows the cycles around each loss from the rail model, which drops ``rail_ack`` 0.313 ns
+after the edge at which ``drop`` rises, so the fall is seen at edge T two edges later. Register
+writes act a fixed number of cycles after the master is given them, which the run measures on a
+write of ARRAY_ON from OFF (``rail_req`` rises at the next edge) before it times losses against a
+write. After the parts above, ``rail_loss`` runs these losses, one line each in the log:
+
+* Power-up, with beats offered throughout: the loss acts at 9 points from the sixth cycle after
+  ``rail_ack`` rises, in TILE_RST with the clamps closed, through the clamps opening, to one cycle
+  after the link opens, so the last two can take beats before the link closes again.
+* A STATUS_CLEAR write acting a cycle after the loss, which clears RAIL_ERROR, and one acting in the
+  cycle of the loss, which leaves it set. Then ``rail_ack`` rises for 60 cycles and falls again
+  with ``rail_req`` low, once with RAIL_ERROR set and once after it was cleared. ``rail_req``,
+  STATUS (apart from the synchronised acknowledge), the credits and the records must not change, and
+  a write of 1 to ARRAY_ON in between is ignored.
+* DRAIN and DOWN, timed from the edge W at which a write of ARRAY_ON = 0 acts, with the array idle:
+  the loss seen at edge W+1 (first cycle of DRAIN), W+3 (last cycle of DRAIN), W+4 (falling in DRAIN
+  and seen in DOWN) and W+9 (the cycle before DOWN lowers ``rail_req``). Each must set RAIL_ERROR.
+  Then a loss seen at W+3 with jobs running, where the read link must already be closed.
+* A loss at the start of a phase, while the feeder sends back to back. A beat must be taken at the
+  last edge at which the link is open.
+* A lane freeing a beat at edge T-4 and, in a second loss, at edge T-3, found from the credit
+  outputs of the tiles. Each credit reaches the job table through the three status stages at edge
+  T or T+1, just before the job table returns the beats still held at edge T+2, and each beat must
+  be credited once.
+* A first loss in mid-traffic, once 120 read and reference beats are out, with the feeder stopped.
+  It returns every beat held in the lanes at once. A second loss follows at once after the next
+  power-up (RAIL_HOLDOFF 8, POWER_CYCLES 4), while at least 64 of those credits, of at least 8
+  contexts, still wait in the queue. Credits must leave at each of the 6 edges after the fall.
+
 Sign-off builds the bench and runs every entry of the bench list in ``design.json``
 (``signoff run signoff/asm_top.toml --only design,bench``). ``designs/asm_tile.json`` runs the
 workload with the tile tested where it stands, as ``dut.u_tile0``.
diff --git a/tb/asm_tb.sv b/tb/asm_tb.sv
index c29b84c..e1684fb 100644
--- a/tb/asm_tb.sv
+++ b/tb/asm_tb.sv
@@ -131,7 +131,9 @@ module asm_tb;
   localparam int FEEDER = 0;
   localparam int RECEIVER = 1;
   localparam int MASTER = 2;
-  longint unsigned random_state [3] = '{64'h9E37_79B9_7F4A_7C15, 64'hBF58_476D_1CE4_E5B9, 64'h94D0_49BB_1331_11EB};
+  localparam int HOSTILE = 3;
+  longint unsigned random_state [4] = '{64'h9E37_79B9_7F4A_7C15, 64'hBF58_476D_1CE4_E5B9, 64'h94D0_49BB_1331_11EB,
+                                        64'hD6E8_FEB8_6659_FD93};
 
   function automatic int unsigned draw(input int stream, input int unsigned bound);
     longint unsigned x;
@@ -146,7 +148,7 @@ module asm_tb;
   initial begin
     int seed;
     if ($value$plusargs("seed=%d", seed)) begin
-      for (int i = 0; i < 3; i++) begin
+      for (int i = 0; i < 4; i++) begin
         random_state[i] ^= longint'(seed) * 64'h2545_F491_4F6C_DD1D;
       end
     end
@@ -310,6 +312,36 @@ module asm_tb;
     end
   end
 
+  // TILE OUTPUTS IN A RAIL LOSS
+  // tiles_lost marks the tile outputs as not to be trusted, from a clock period before an unasked fall of
+  // rail_ack at the pin until the rail is good again. The lead stands for a synchroniser whose first stage
+  // misses the fall, the worst case, which lets the slices capture three such cycles before the clamps
+  // close. The bench reaches nothing inside the design: tb/hostile/asm_hostile_tb.sv drives the tiles'
+  // outputs hostile over that window and gives lane_credits, the credits that the tiles hand to the
+  // slices, and the four-state power bench makes the outputs unknown in its tile shell.
+  bit tiles_lost = 1'b0;
+  bit lane_probe = 1'b0;          // lane_credits is driven
+  logic [15:0] lane_credits = '0;
+
+  always begin
+    wait (tiles_lost);
+    wait (!rail_ack);
+    wait (rail_req && rail_ack);
+    tiles_lost = 1'b0;
+  end
+
+  // PORT HISTORY
+  // The last 64 clock edges, indexed by cycle, for reporting what the ports did around a loss.
+  bit beat_log [64];
+  bit credit_log [64];
+  bit ready_log [64];
+
+  always @(posedge clk) begin
+    beat_log[cycle % 64] <= fetch_valid && fetch_ready && rst_n;
+    credit_log[cycle % 64] <= fetch_credit_valid === 1'b1;
+    ready_log[cycle % 64] <= fetch_ready === 1'b1;
+  end
+
   // FEEDER
   int  feed_q [CONTEXTS][$];
   int  current_job [CONTEXTS];
@@ -319,6 +351,7 @@ module asm_tb;
   int  credits [CONTEXTS][3];
   int  outstanding [CONTEXTS][3];
   bit  job_open [CONTEXTS];
+  bit  abort_ok [CONTEXTS];       // the open job may end with ABORTED
   longint header_at [CONTEXTS];  // cycle in which the open job's header was taken
   bit  feed_enable = 1'b0;
   int  feed_rate = 100;           // percent of cycles in which a beat may be offered
@@ -414,6 +447,9 @@ module asm_tb;
         header_sent[c] = 1'b1;
         job_open[c] = 1'b1;
         header_at[c] = cycle;
+        if (tiles_lost) begin
+          abort_ok[c] = 1'b1;
+        end
       end else if (offer_kind == 1) begin
         reads_sent[c]++;
       end else begin
@@ -463,28 +499,46 @@ module asm_tb;
   end
 
   // CREDIT RETURN
+  // An unknown value tests false in an if, so an unknown valid, or an unknown context or kind with
+  // valid high, fails here before the credit is looked at.
+  bit credit_quiet = 1'b0;        // from the fourth cycle of a core reset until the checks start
+
   always @(posedge clk) begin
-    if (trace && core_checks && rst_n && fetch_credit_valid) begin
-      $display("%0d: credit ctx %0d kind %0d", cycle, fetch_credit_ctx, fetch_credit_kind);
-    end
-    if (core_checks && rst_n && fetch_credit_valid) begin
-      if (fetch_credit_kind == 2'd3) begin
-        fail($sformatf("credit of kind 3 returned for context %0d", fetch_credit_ctx));
-      end else if (outstanding[fetch_credit_ctx][fetch_credit_kind] == 0) begin
-        fail($sformatf("credit returned twice or unasked: context %0d kind %0d", fetch_credit_ctx, fetch_credit_kind));
-      end else if (fetch_credit_kind == 2'd0 && current_job[fetch_credit_ctx] >= 0 && header_sent[fetch_credit_ctx]) begin
-        fail($sformatf("header credit of context %0d returned before every beat of its job arrived", fetch_credit_ctx));
-      end else begin
-        outstanding[fetch_credit_ctx][fetch_credit_kind]--;
-        credits[fetch_credit_ctx][fetch_credit_kind]++;
-        credits_back++;
+    if (!rst_n && core_reset > 3) begin
+      credit_quiet <= 1'b1;
+    end else if (core_checks) begin
+      credit_quiet <= 1'b0;
+    end
+    if (credit_quiet && fetch_credit_valid !== 1'b0) begin
+      fail($sformatf("fetch_credit_valid is %b during or just after a core reset", fetch_credit_valid));
+    end
+
+    if (core_checks && rst_n) begin
+      if ($isunknown(fetch_credit_valid)) begin
+        fail($sformatf("fetch_credit_valid is %b", fetch_credit_valid));
+      end else if (fetch_credit_valid) begin
+        if (trace) begin
+          $display("%0d: credit ctx %0d kind %0d", cycle, fetch_credit_ctx, fetch_credit_kind);
+        end
+        if ($isunknown({fetch_credit_ctx, fetch_credit_kind})) begin
+          fail($sformatf("credit with context %b kind %b", fetch_credit_ctx, fetch_credit_kind));
+        end else if (fetch_credit_kind == 2'd3) begin
+          fail($sformatf("credit of kind 3 returned for context %0d", fetch_credit_ctx));
+        end else if (outstanding[fetch_credit_ctx][fetch_credit_kind] == 0) begin
+          fail($sformatf("credit returned twice or unasked: context %0d kind %0d", fetch_credit_ctx, fetch_credit_kind));
+        end else if (fetch_credit_kind == 2'd0 && current_job[fetch_credit_ctx] >= 0 && header_sent[fetch_credit_ctx]) begin
+          fail($sformatf("header credit of context %0d returned before every beat of its job arrived", fetch_credit_ctx));
+        end else begin
+          outstanding[fetch_credit_ctx][fetch_credit_kind]--;
+          credits[fetch_credit_ctx][fetch_credit_kind]++;
+          credits_back++;
+        end
       end
     end
   end
 
   // RESULT RECEIVER
   int  expect_q [CONTEXTS][$];
-  bit  abort_ok [CONTEXTS];
   int  ready_mode = 0;            // 0 always, 1 random with long low stretches
   bit  hold_after_first = 1'b0;   // drop edit_ready after the first beat of a window record
   bit  held = 1'b0;
@@ -638,6 +692,7 @@ module asm_tb;
     end else begin
       jobs_seen++;
       job_open[c] = 1'b0;
+      abort_ok[c] = 1'b0;
     end
   endtask
 
@@ -1512,6 +1567,27 @@ module asm_tb;
     axi_expect(ADDR_STATUS, 32'h0, 32'h10);
   endtask
 
+  // RAIL LOSS HELPERS
+  longint drop_cycle = 0;         // edge just before rail_ack falls, T - 2
+  int rail_losses = 0;
+  int write_latency = 0;          // cycles from a posted register write until rail_req is seen to answer it
+
+  // Drops the rail at the next clock edge. The tile outputs turn hostile a clock period before the
+  // fall, which the rail model puts 0.313 ns after that edge. Called just after a clock edge.
+  task automatic lose_rail();
+    #0.313;
+    for (int c = 0; c < CONTEXTS; c++) begin
+      if (job_open[c]) begin
+        abort_ok[c] = 1'b1;
+      end
+    end
+    tiles_lost = 1'b1;
+    @(posedge clk);
+    rail_drop = 1'b1;
+    drop_cycle = cycle;
+    rail_losses++;
+  endtask
+
   task automatic run_rail_loss();
     int record_delay;
     int sent;
@@ -1528,11 +1604,8 @@ module asm_tb;
     while (!held) begin
       @(posedge clk);
     end
-    cycles(2);
-    for (int c = 0; c < CONTEXTS; c++) begin
-      abort_ok[c] = job_open[c];
-    end
-    rail_drop = 1'b1;
+    cycles(1);
+    lose_rail();
     cycles(40);
     held = 1'b0;
     wait_power_off();
@@ -1557,10 +1630,12 @@ module asm_tb;
     axi_write(ADDR_CTRL, 32'h71);
     wait_power_on();
     wait_done("jobs across the rail loss");
+    check_credits_home();
     if (aborted_seen == 0) begin
       fail("no job was aborted by the rail loss");
     end
     $display("aborted jobs: %0d", aborted_seen);
+    $display("rail loss in ON with traffic, a window record half taken and edit_ready low: ARRAY_ON held off until RAIL_ERROR was cleared");
     run_phase(1);
     check_counts();
 
@@ -1568,7 +1643,7 @@ module asm_tb;
     axi_write(ADDR_RAIL_HOLDOFF, 32'd40);
     load_phase(2);
     feed_enable = 1'b0;
-    rail_drop = 1'b1;
+    lose_rail();
     rail_recover();
 
     // Losses at each cycle around the capture of a window record into the output buffer. One of
@@ -1586,16 +1661,62 @@ module asm_tb;
       fail("the losses did not span the capture of the window record");
     end
     check_credits_home();
+    $display("rail losses at 11 cycles around the capture of a lone window record: done");
+
+    loss_power_up();
+    loss_status_clear();
+    loss_drain_down();
+    loss_beats();
+    loss_lane_credit();
+    loss_queue();
+    $display("rail losses: %0d", rail_losses);
   endtask
 
   task automatic rail_recover();
     wait_power_off();
     rail_drop = 1'b0;
+    axi_expect(ADDR_STATUS, 32'h10, 32'h10);
     axi_write(ADDR_STATUS_CLEAR, 32'h10);
     axi_write(ADDR_CTRL, 32'h71);
     wait_power_on();
   endtask
 
+  // Returns just after the rising edge that cycle names as target, or at once if that edge has passed.
+  task automatic wait_cycle(input longint target);
+    if (!clk) begin
+      @(posedge clk);
+    end
+    while (cycle < target) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // The falling edge of clk before a rising edge of clk_axi, so that a write posted here leaves the
+  // master on that edge. cycle then names the next rising edge of clk.
+  task automatic align_axi();
+    @(negedge clk);
+    while (clk_axi !== 1'b0) begin
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic settle(input string what);
+    wait_done(what);
+    check_credits_home();
+    check_counts();
+  endtask
+
+  function automatic string edges_text(input bit log [64], input int first, input int last);
+    string text;
+    text = "";
+    for (int k = first; k <= last; k++) begin
+      if (log[(drop_cycle + k) % 64]) begin
+        text = {text, $sformatf(" %0d", k)};
+      end
+    end
+    return text == "" ? " none" : text;
+  endfunction
+
   // JOBS, WINDOWS and BASES must agree with the result link once it is idle.
   task automatic check_counts();
     axi_expect(ADDR_JOBS, 32'(jobs_seen));
@@ -1617,11 +1738,10 @@ module asm_tb;
     end
     feed_enable = 1'b0;
     if (drop_at >= 0) begin
-      while (cycle < header_at[0] + drop_at) begin
+      while (cycle < header_at[0] + drop_at - 1) begin
         @(posedge clk);
       end
-      abort_ok[0] = job_open[0];
-      rail_drop = 1'b1;
+      lose_rail();
       rail_recover();
     end
     start = cycle;
@@ -1637,6 +1757,321 @@ module asm_tb;
     check_counts();
   endtask
 
+  // Power-up from TILE_RST with the clamps closed, through the clamps opening, to the link just open,
+  // with beats offered throughout. Each loss acts a given number of cycles ahead of the edge at which the link
+  // opened in an undisturbed power-up, counted from rail_ack's rise.
+  task automatic loss_power_up();
+    longint rise;
+    int open_after;
+    int taken;
+    int ahead;
+    power_down(7);
+    axi_write(ADDR_CTRL, 32'h71);
+    while (!(rail_req && rail_ack)) begin
+      @(posedge clk);
+    end
+    rise = cycle;
+    wait_power_on();
+    open_after = int'(cycle - rise);
+    load_phase(0);
+    feed_enable = 1'b0;
+    lose_rail();
+    wait_power_off();
+    for (int trial = 0; trial < 9; trial++) begin
+      ahead = trial == 0 ? open_after - 6 : 7 - trial;
+      rail_drop = 1'b0;
+      axi_expect(ADDR_STATUS, 32'h10, 32'h10);
+      axi_write(ADDR_STATUS_CLEAR, 32'h10);
+      axi_write(ADDR_CTRL, 32'h71);
+      feed_enable = 1'b1;
+      while (!(rail_req && rail_ack)) begin
+        @(posedge clk);
+      end
+      rise = cycle;
+      taken = accepted;
+      wait_cycle(rise + open_after - ahead - 4);
+      lose_rail();
+      wait_power_off();
+      feed_enable = 1'b0;
+      $display("rail loss in power-up, acting %0d cycles after rail_ack rose, %0d before the link opens: %0d beats taken",
+               open_after - ahead, ahead, accepted - taken);
+    end
+    rail_recover();
+    feed_enable = 1'b1;
+    settle("jobs after the losses in power-up");
+    $display("rail losses in power-up: link open %0d cycles after rail_ack rose, losses acting from %0d to %0d cycles after it",
+             open_after, 6, open_after + 1);
+  endtask
+
+  // A write of STATUS_CLEAR whose pulse meets a new loss in one cycle leaves RAIL_ERROR set, and a clear
+  // one cycle after the loss clears it. The write latency is measured first on ARRAY_ON, from OFF,
+  // where rail_req rises at the edge after the write has acted. Then rail_ack rises and falls with
+  // rail_req low, which must change nothing.
+  task automatic loss_status_clear();
+    int id;
+    longint posted;
+    longint acted;
+    logic [1:0] resp;
+    logic [31:0] status;
+    int credits_before;
+    int beats_before;
+
+    lose_rail();
+    wait_power_off();
+    rail_drop = 1'b0;
+    axi_write(ADDR_STATUS_CLEAR, 32'h10);
+    cycles(60);
+    align_axi();
+    posted = cycle;
+    axi_post_write(ADDR_CTRL, 32'h71, 4'hF, id);
+    while (!rail_req) begin
+      @(posedge clk);
+    end
+    write_latency = int'(cycle - posted);
+    axi_wait_write(id, resp);
+    wait_power_on();
+    if (write_latency < 6) begin
+      fail($sformatf("register write answered in %0d cycles, too fast to place a loss against it", write_latency));
+    end
+
+    for (int same = 0; same < 2; same++) begin
+      cycles(20);
+      align_axi();
+      posted = cycle;
+      acted = posted + write_latency - 2;
+      axi_post_write(ADDR_STATUS_CLEAR, 32'h10, 4'hF, id);
+      wait_cycle(acted - 4 + same);
+      lose_rail();
+      axi_wait_write(id, resp);
+      wait_power_off();
+      rail_drop = 1'b0;
+      axi_read(ADDR_STATUS, status);
+      if (status[4] !== 1'(same)) begin
+        fail($sformatf("STATUS_CLEAR acting %0s the loss left RAIL_ERROR at %b", same ? "in the cycle of" : "a cycle after",
+                       status[4]));
+      end
+      $display("rail loss with a STATUS_CLEAR write acting %0s: RAIL_ERROR %0d (writes act %0d cycles after they are posted)",
+               same ? "in the same cycle" : "a cycle later", status[4], write_latency - 2);
+      if (!same) begin
+        axi_write(ADDR_CTRL, 32'h71);
+        wait_power_on();
+      end
+    end
+
+    // rail_ack rises and falls again with rail_req low
+    credits_before = credits_back;
+    beats_before = beats_seen;
+    force rail_ack = 1'b1;
+    repeat (60) begin
+      @(posedge clk);
+      if (rail_req || fetch_ready) begin
+        fail("rail_req or fetch_ready rose on an acknowledge with rail_req low");
+      end
+    end
+    axi_expect(ADDR_STATUS, 32'h18, 32'h3F);
+    axi_write(ADDR_CTRL, 32'h71);
+    axi_expect(ADDR_CTRL, 32'h70);
+    force rail_ack = 1'b0;
+    release rail_ack;
+    repeat (60) begin
+      @(posedge clk);
+      if (rail_req || fetch_ready) begin
+        fail("rail_req or fetch_ready rose after an acknowledge with rail_req low");
+      end
+    end
+    axi_expect(ADDR_STATUS, 32'h10, 32'h3F);
+    if (credits_back != credits_before || beats_seen != beats_before) begin
+      fail("credits or records moved on an acknowledge with rail_req low");
+    end
+
+    // and again with RAIL_ERROR cleared, before ARRAY_ON is written
+    rail_drop = 1'b0;
+    axi_write(ADDR_STATUS_CLEAR, 32'h10);
+    force rail_ack = 1'b1;
+    cycles(60);
+    axi_expect(ADDR_STATUS, 32'h08, 32'h3F);
+    force rail_ack = 1'b0;
+    release rail_ack;
+    cycles(60);
+    axi_expect(ADDR_STATUS, 32'h00, 32'h3F);
+    if (rail_req || fetch_ready || credits_back != credits_before || beats_seen != beats_before) begin
+      fail("the rail, credits or records moved on an acknowledge with rail_req low");
+    end
+    $display("rail_ack rose and fell again with rail_req low, with RAIL_ERROR set and then cleared: nothing changed");
+    axi_write(ADDR_CTRL, 32'h71);
+    wait_power_on();
+    load_phase(1);
+    settle("jobs after the STATUS_CLEAR losses");
+  endtask
+
+  // Losses in DRAIN and DOWN, counted from the edge W at which a write of ARRAY_ON = 0 acts. DRAIN takes
+  // the cycles after edges W+1 to W+3, and with the array idle DOWN follows at edge W+4 and lowers
+  // rail_req at edge W+10. A loss seen at edge T acts at T+1. The last one is seen at W+3 with jobs
+  // running, where DRAIN would return to ON.
+  task automatic loss_drain_down();
+    int id;
+    longint posted;
+    longint acted;
+    logic [1:0] resp;
+    int beats_before;
+    int aborted_before;
+    int seen_at [4] = '{1, 3, 4, 9};
+    string where [4] = '{"in the first cycle of DRAIN", "in the last cycle of DRAIN",
+                         "falling in DRAIN and seen in the first cycle of DOWN", "in DOWN in the cycle before rail_req falls"};
+
+    for (int trial = 0; trial < 4; trial++) begin
+      align_axi();
+      posted = cycle;
+      acted = posted + write_latency - 2;
+      axi_post_write(ADDR_CTRL, 32'h70, 4'hF, id);
+      wait_cycle(acted + seen_at[trial] - 3);
+      lose_rail();
+      axi_wait_write(id, resp);
+      rail_recover();
+      $display("rail loss %0s, array idle: RAIL_ERROR set", where[trial]);
+    end
+
+    load_phase(0);
+    beats_before = beats_seen;
+    aborted_before = aborted_seen;
+    while (beats_seen < beats_before + 60) begin
+      @(posedge clk);
+    end
+    align_axi();
+    posted = cycle;
+    acted = posted + write_latency - 2;
+    axi_post_write(ADDR_CTRL, 32'h70, 4'hF, id);
+    wait_cycle(acted);
+    lose_rail();
+    wait_cycle(drop_cycle + 4);
+    if (ready_log[(drop_cycle + 2) % 64]) begin
+      fail("the read link was still open when the loss in DRAIN acted");
+    end
+    axi_wait_write(id, resp);
+    rail_recover();
+    settle("jobs after the loss in DRAIN");
+    $display("rail loss in the third cycle of DRAIN with jobs running and the link closed by the write: %0d jobs aborted",
+             aborted_seen - aborted_before);
+  endtask
+
+  // A loss while the feeder sends back to back at the start of a phase, so that beats are taken in
+  // every cycle up to the link closing.
+  task automatic loss_beats();
+    int last_open;
+    bit steady;
+    load_phase(1);
+    steady = 1'b0;
+    while (!steady) begin
+      @(posedge clk);
+      steady = 1'b1;
+      for (int k = 1; k <= 8; k++) begin
+        steady &= beat_log[(cycle - k) % 64];
+      end
+    end
+    lose_rail();
+    wait_cycle(drop_cycle + 12);
+    last_open = -99;
+    for (int k = 0; k <= 8; k++) begin
+      if (ready_log[(drop_cycle + k) % 64]) begin
+        last_open = k;
+      end
+    end
+    if (last_open < 1 || !beat_log[(drop_cycle + last_open) % 64]) begin
+      fail("no beat was taken at the last edge before the read link closed");
+    end
+    $display("rail loss with beats taken at edges%s of the fall (the link open to edge %0d)",
+             edges_text(beat_log, -2, 8), last_open);
+    rail_recover();
+    settle("jobs after the loss with beats taken");
+  endtask
+
+  // A lane frees a beat at edge T-4 and, in a second loss, at edge T-3, the last edges whose credits reach
+  // the job table before it returns the beats still held, at edges T and T+1. Each beat must be credited
+  // once.
+  task automatic loss_lane_credit();
+    int beats_before;
+    int lane;
+    if (!lane_probe) begin
+      $display("rail loss with a lane freeing a beat: not run, it needs the tile probe of asm_hostile_tb");
+      return;
+    end
+    for (int early = 1; early >= 0; early--) begin
+      load_phase(early);
+      beats_before = beats_seen;
+      while (beats_seen < beats_before + 60) begin
+        @(posedge clk);
+      end
+      do begin
+        @(posedge clk);
+      end while ($isunknown(lane_credits) || lane_credits == '0);
+      lane = 0;
+      while (!lane_credits[lane]) begin
+        lane++;
+      end
+      if (early) begin
+        @(posedge clk);
+      end
+      lose_rail();
+      rail_recover();
+      settle("jobs after the loss with a lane freeing a beat");
+      $display("rail loss with lane %0d freeing a beat at edge T-%0d: credited once", lane, 3 + early);
+    end
+  endtask
+
+  // A loss with many credits queued. A first loss in mid-traffic returns every beat held in the lanes
+  // at once, and a second one acts at once after the next power-up, while those credits still leave
+  // one a cycle. The feeder stays quiet in between, so every credit due is waiting in the queue.
+  task automatic loss_queue();
+    int id;
+    int waiting;
+    int contexts;
+    int due;
+    axi_write(ADDR_RAIL_HOLDOFF, 32'd8);
+    axi_write(ADDR_POWER_CYCLES, 32'd4);
+    power_cycles = 4;
+    load_phase(1);
+    due = 0;
+    while (due < 120) begin
+      @(posedge clk);
+      due = 0;
+      for (int c = 0; c < CONTEXTS; c++) begin
+        due += outstanding[c][1] + outstanding[c][2];
+      end
+    end
+    feed_enable = 1'b0;
+    lose_rail();
+    wait_power_off();
+    rail_drop = 1'b0;
+    axi_post_write(ADDR_STATUS_CLEAR, 32'h10, 4'hF, id);
+    axi_post_write(ADDR_CTRL, 32'h71, 4'hF, id);
+    wait_power_on();
+
+    waiting = 0;
+    contexts = 0;
+    for (int c = 0; c < CONTEXTS; c++) begin
+      waiting += outstanding[c][0] + outstanding[c][1] + outstanding[c][2];
+      contexts += (outstanding[c][0] + outstanding[c][1] + outstanding[c][2]) != 0;
+    end
+    if (waiting < 64 || contexts < 8) begin
+      fail($sformatf("only %0d credits of %0d contexts queued at the power-up", waiting, contexts));
+    end
+    lose_rail();
+    wait_cycle(drop_cycle + 12);
+    for (int k = 1; k <= 6; k++) begin
+      if (!credit_log[(drop_cycle + k) % 64]) begin
+        fail($sformatf("no credit left at edge %0d of the fall with the queue full", k));
+      end
+    end
+    $display("rail loss at the power-up with %0d credits of %0d contexts queued: credits left at edges%s of the fall",
+             waiting, contexts, edges_text(credit_log, -2, 8));
+    rail_recover();
+    feed_enable = 1'b1;
+    settle("jobs after the loss with the credit queue full");
+    axi_write(ADDR_RAIL_HOLDOFF, 32'd40);
+    axi_write(ADDR_POWER_CYCLES, 32'd16);
+    power_cycles = 16;
+  endtask
+
   // STATUS[6] stays high while a record waits in a slice, so once it reads low every record has
   // entered the output buffer and JOBS and WINDOWS, read after it, hold their final counts.
   task automatic check_status_idle(output bit idle);
diff --git a/tb/hostile/asm_hostile_tb.sv b/tb/hostile/asm_hostile_tb.sv
new file mode 100644
index 0000000..4218450
--- /dev/null
+++ b/tb/hostile/asm_hostile_tb.sv
@@ -0,0 +1,119 @@
+// Main testbench with hostile tile outputs through every rail loss, and the tiles' credits for its timing.
+module asm_hostile_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  asm_tb bench ();
+
+  // HOSTILE VALUES
+  // While the bench marks the tiles lost, every tile drives both credits valid with random pair and kind,
+  // random band and window outputs, and busy. The values are drawn again at every falling clock edge.
+  // +tile_x drives unknown values instead.
+  bit unknown_values = 1'b0;
+  logic [7:0][1:0]   band_valid;
+  logic [7:0][13:0]  band_addr;
+  logic [7:0][255:0] band_data;
+  logic [7:0][1:0]   win_valid;
+  logic [7:0][31:0]  win_info;
+  logic [7:0][1:0]   credit_valid;
+  logic [7:0][1:0]   credit_pair;
+  logic [7:0][3:0]   credit_kind;
+  logic [7:0][1:0]   lane_busy;
+
+  initial begin
+    unknown_values = $test$plusargs("tile_x");
+    bench.lane_probe = 1'b1;
+  end
+
+  task automatic draw_values();
+    for (int t = 0; t < 8; t++) begin
+      band_valid[t] = 2'($urandom);
+      band_addr[t] = 14'($urandom);
+      for (int w = 0; w < 8; w++) begin
+        band_data[t][32 * w +: 32] = $urandom;
+      end
+      win_valid[t] = 2'($urandom);
+      win_info[t] = $urandom;
+      credit_valid[t] = 2'b11;
+      credit_pair[t] = 2'($urandom);
+      credit_kind[t] = 4'($urandom);
+      lane_busy[t] = 2'b11;
+    end
+    if (unknown_values) begin
+      band_valid = 'x;
+      band_addr = 'x;
+      band_data = 'x;
+      win_valid = 'x;
+      win_info = 'x;
+      credit_valid = 'x;
+      credit_pair = 'x;
+      credit_kind = 'x;
+      lane_busy = 'x;
+    end
+  endtask
+
+`define ASM_HOSTILE_FORCE(t) \
+    force bench.dut.u_tile``t``.band_valid = band_valid[t]; \
+    force bench.dut.u_tile``t``.band_addr = band_addr[t]; \
+    force bench.dut.u_tile``t``.band_data = band_data[t]; \
+    force bench.dut.u_tile``t``.win_valid = win_valid[t]; \
+    force bench.dut.u_tile``t``.win_info = win_info[t]; \
+    force bench.dut.u_tile``t``.credit_valid = credit_valid[t]; \
+    force bench.dut.u_tile``t``.credit_pair = credit_pair[t]; \
+    force bench.dut.u_tile``t``.credit_kind = credit_kind[t]; \
+    force bench.dut.u_tile``t``.lane_busy = lane_busy[t];
+
+`define ASM_HOSTILE_RELEASE(t) \
+    release bench.dut.u_tile``t``.band_valid; \
+    release bench.dut.u_tile``t``.band_addr; \
+    release bench.dut.u_tile``t``.band_data; \
+    release bench.dut.u_tile``t``.win_valid; \
+    release bench.dut.u_tile``t``.win_info; \
+    release bench.dut.u_tile``t``.credit_valid; \
+    release bench.dut.u_tile``t``.credit_pair; \
+    release bench.dut.u_tile``t``.credit_kind; \
+    release bench.dut.u_tile``t``.lane_busy;
+
+  always @(negedge bench.clk) begin
+    if (bench.tiles_lost) begin
+      draw_values();
+    end
+  end
+
+  // The design's assertions expect tiles that keep to their protocol, so they are off meanwhile.
+  always begin
+    wait (bench.tiles_lost);
+    draw_values();
+    `ASM_HOSTILE_FORCE(0)
+    `ASM_HOSTILE_FORCE(1)
+    `ASM_HOSTILE_FORCE(2)
+    `ASM_HOSTILE_FORCE(3)
+    `ASM_HOSTILE_FORCE(4)
+    `ASM_HOSTILE_FORCE(5)
+    `ASM_HOSTILE_FORCE(6)
+    `ASM_HOSTILE_FORCE(7)
+    $assertoff;
+    wait (!bench.tiles_lost);
+    `ASM_HOSTILE_RELEASE(0)
+    `ASM_HOSTILE_RELEASE(1)
+    `ASM_HOSTILE_RELEASE(2)
+    `ASM_HOSTILE_RELEASE(3)
+    `ASM_HOSTILE_RELEASE(4)
+    `ASM_HOSTILE_RELEASE(5)
+    `ASM_HOSTILE_RELEASE(6)
+    `ASM_HOSTILE_RELEASE(7)
+    $asserton;
+  end
+
+`undef ASM_HOSTILE_FORCE
+`undef ASM_HOSTILE_RELEASE
+
+  // TILE CREDITS
+  always @* begin
+    bench.lane_credits = {bench.dut.u_tile7.credit_valid, bench.dut.u_tile6.credit_valid,
+                          bench.dut.u_tile5.credit_valid, bench.dut.u_tile4.credit_valid,
+                          bench.dut.u_tile3.credit_valid, bench.dut.u_tile2.credit_valid,
+                          bench.dut.u_tile1.credit_valid, bench.dut.u_tile0.credit_valid};
+  end
+
+endmodule
diff --git a/tb/power/asm_power_tb.sv b/tb/power/asm_power_tb.sv
index 0e48aca..df7121e 100644
--- a/tb/power/asm_power_tb.sv
+++ b/tb/power/asm_power_tb.sv
@@ -11,6 +11,18 @@ module asm_power_tb;
   logic rail_good;
   assign rail_good = (bench.rail_req === 1'b1) && (bench.rail_ack === 1'b1);
 
+  // RAIL LOSSES
+  // The tile outputs turn unknown at an unasked fall of rail_ack at the pin. +lead starts them a clock
+  // period ahead, where the bench marks its tiles lost, which is the worst case of clamps that close
+  // only from the synchronised acknowledge.
+  bit lead = 1'b0;
+  logic outputs_good;
+  assign outputs_good = rail_good && !(lead && bench.tiles_lost);
+
+  initial begin
+    lead = $test$plusargs("lead");
+  end
+
   // TOP STATE
   // The list of the top netlist's registers is written from the netlist before each run.
   `include "top_state.svh"
@@ -34,6 +46,7 @@ module asm_power_tb;
 
   bit checking = 1'b0;
   longint checked_cycles = 0;
+  longint paused_cycles = 0;
   longint off_cycles = 0;
   longint register_x_cycles = 0;
   longint output_x_cycles = 0;
@@ -53,6 +66,77 @@ module asm_power_tb;
     stop_on_x = $test$plusargs("stop_on_x");
   end
 
+  // REGISTERS ACROSS A RAIL LOSS
+  // Registers may turn unknown from the start of the unknown tile outputs until the array reset has
+  // ended. Edge T, the first with the synchronised acknowledge low, is at most the third edge after
+  // the fall at the pin, and every register is known again from edge T+5, so the check pauses until
+  // the eighth edge after the fall and counts any register still unknown there. The slices' credit
+  // and busy registers behind the stages are held by the array reset while the unknown values pass,
+  // so they are checked throughout.
+  localparam int RESUME_EDGE = 8;
+
+  int rail_losses = 0;
+  bit paused = 1'b0;
+  int resume_in = 0;
+  longint resume_x_edges = 0;
+  bit [$bits(top_state)-1:0] status_mask;
+  int status_count = 0;
+  longint status_x_cycles = 0;
+
+  function automatic bit is_status_register(input string name);
+    string prefix;
+    string rest;
+    for (int t = 0; t < 8; t++) begin
+      prefix = $sformatf("u_slice%0d.", t);
+      if (name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix) begin
+        rest = name.substr(prefix.len(), name.len() - 1);
+        return starts_with(rest, "credit_valid[") || starts_with(rest, "credit_pair_q[") ||
+               starts_with(rest, "credit_kind[") || starts_with(rest, "busy$") || rest == "busy";
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit starts_with(input string text, input string head);
+    return text.len() >= head.len() && text.substr(0, head.len() - 1) == head;
+  endfunction
+
+  initial begin
+    for (int i = 0; i < $bits(top_state); i++) begin
+      status_mask[i] = is_status_register(top_state_name[i]);
+      status_count += status_mask[i];
+    end
+  end
+
+  function automatic string unknown_names(input bit status_only, output int count);
+    string text;
+    text = "";
+    count = 0;
+    for (int i = 0; i < $bits(top_state); i++) begin
+      if ((!status_only || status_mask[i]) && $isunknown(top_state[i])) begin
+        if (count < 5) begin
+          text = {text, " ", top_state_name[i]};
+        end
+        count++;
+      end
+    end
+    return text;
+  endfunction
+
+  always @(negedge outputs_good) begin
+    if (checking && bench.rail_req === 1'b1) begin
+      paused = 1'b1;
+    end
+  end
+
+  always @(negedge bench.rail_ack) begin
+    if (checking && bench.rail_req === 1'b1) begin
+      rail_losses++;
+      paused = 1'b1;
+      resume_in = RESUME_EDGE;
+    end
+  end
+
   always @(posedge clk_sample) begin
     if (!checking && bench.core_run > 4 && bench.axi_run > 4) begin
       checking = 1'b1;
@@ -64,7 +148,33 @@ module asm_power_tb;
       if (!rail_good) begin
         off_cycles++;
       end
-      if ($isunknown(top_state)) begin
+      if (resume_in > 0) begin
+        resume_in--;
+        if (resume_in == 0) begin
+          paused = 1'b0;
+          if ($isunknown(top_state)) begin
+            int count;
+            string names;
+            names = unknown_names(1'b0, count);
+            report($sformatf("%0d registers unknown at edge %0d after rail loss %0d:%s", count, RESUME_EDGE,
+                             rail_losses, names));
+            resume_x_edges++;
+          end
+        end
+      end
+      if (paused) begin
+        paused_cycles++;
+        if ($isunknown(top_state & status_mask)) begin
+          if (status_x_cycles == 0) begin
+            int count;
+            string names;
+            names = unknown_names(1'b1, count);
+            report($sformatf("%0d slice credit or busy registers unknown during rail loss %0d:%s", count, rail_losses,
+                             names));
+          end
+          status_x_cycles++;
+        end
+      end else if ($isunknown(top_state)) begin
         if (register_x_cycles == 0) begin
           for (int i = 0; i < $bits(top_state); i++) begin
             if ($isunknown(top_state[i])) begin
@@ -88,7 +198,7 @@ module asm_power_tb;
         end
         scan_x_cycles++;
       end
-      if (stop_on_x && (register_x_cycles || output_x_cycles || scan_x_cycles)) begin
+      if (stop_on_x && (register_x_cycles || output_x_cycles || scan_x_cycles || status_x_cycles)) begin
         $finish;
       end
     end
@@ -132,6 +242,8 @@ module asm_power_tb;
            off_cycles, power_ups, power_downs);
     $write(" top_registers %0d tile_registers %0d tile_unknown_at_power_up_least %0d", $bits(top_state),
            $bits(bench.dut.u_tile0.tile_state), tile_unknown_least);
+    $write(" rail_losses %0d paused_cycles %0d resume_x_edges %0d status_registers %0d status_x_cycles %0d", rail_losses,
+           paused_cycles, resume_x_edges, status_count, status_x_cycles);
     $display(" register_x_cycles %0d output_x_cycles %0d scan_x_cycles %0d", register_x_cycles, output_x_cycles,
              scan_x_cycles);
   end
diff --git a/tb/power/asm_tile_shell.sv b/tb/power/asm_tile_shell.sv
index c9fba7d..0726ff7 100644
--- a/tb/power/asm_tile_shell.sv
+++ b/tb/power/asm_tile_shell.sv
@@ -29,8 +29,12 @@ module asm_tile (
   timeprecision 1ps;
 
   // RAIL
+  // The outputs turn unknown a clock period ahead of a rail loss, as the bench marks it, and the state
+  // with the rail itself.
   logic powered;
+  logic outputs_good;
   assign powered = asm_power_tb.rail_good;
+  assign outputs_good = asm_power_tb.outputs_good;
 
   // Every register of the tile takes an unknown value on a few clock pulses of the shell's own
   // after the rail drops, so that power-up starts from lost state as on silicon.
@@ -83,16 +87,16 @@ module asm_tile (
   );
 
   // OUTPUTS
-  assign band_valid   = powered ? net_band_valid : 'x;
-  assign band_addr    = powered ? net_band_addr : 'x;
-  assign band_data    = powered ? net_band_data : 'x;
-  assign win_valid    = powered ? net_win_valid : 'x;
-  assign win_info     = powered ? net_win_info : 'x;
-  assign credit_valid = powered ? net_credit_valid : 'x;
-  assign credit_pair  = powered ? net_credit_pair : 'x;
-  assign credit_kind  = powered ? net_credit_kind : 'x;
-  assign lane_busy    = powered ? net_lane_busy : 'x;
-  assign scan_out     = powered ? net_scan_out : 'x;
+  assign band_valid   = outputs_good ? net_band_valid : 'x;
+  assign band_addr    = outputs_good ? net_band_addr : 'x;
+  assign band_data    = outputs_good ? net_band_data : 'x;
+  assign win_valid    = outputs_good ? net_win_valid : 'x;
+  assign win_info     = outputs_good ? net_win_info : 'x;
+  assign credit_valid = outputs_good ? net_credit_valid : 'x;
+  assign credit_pair  = outputs_good ? net_credit_pair : 'x;
+  assign credit_kind  = outputs_good ? net_credit_kind : 'x;
+  assign lane_busy    = outputs_good ? net_lane_busy : 'x;
+  assign scan_out     = outputs_good ? net_scan_out : 'x;
 
   // STATE
   // The list of the netlist's registers is written from the netlist before each run.
