--- a/scripts/fa_progress.sh
+++ b/scripts/fa_progress.sh
@@ -1,7 +1,7 @@
 #!/bin/sh
 # Time of the finite-alphabet stage while zero-pass codewords arrive back to back
-# at its engine, against the bound of 7,168 cycles an iteration. The release does
-# not meet it, so this runs outside make ci.
+# at its engine, against the bound of 7,168 cycles an iteration. Release 1.1
+# meets it, and the same script on the sources of release 1.0 fails.
 set -e
 cd "$(dirname "$0")/.."
 threads=${THREADS:-4}
--- a/tb/cluster_tb.sv
+++ b/tb/cluster_tb.sv
@@ -114,6 +114,7 @@
       "one_engine": begin watchdog = 200000; env.run_one_engine(); end
       "egress_stall": begin watchdog = 200000; env.run_egress_stall(); end
       "counter_wrap": begin watchdog = 200000; env.run_counter_wrap(); end
+      "fa_progress": begin watchdog = 300000; env.run_fa_progress(); end
       default: fail($sformatf("unknown run %s", test));
     endcase
     env.wait_clk(10);
--- a/tb/engine_tb.sv
+++ b/tb/engine_tb.sv
@@ -98,8 +98,10 @@
       "resets": begin watchdog = 1500000; env.run_resets(); end
       "ring_reset_config": begin watchdog = 100000; env.run_ring_reset_config(); end
       "counter_wrap": begin watchdog = 14000000; env.run_counter_wrap(); end
+      "fa_progress": begin watchdog = 500000; env.run_fa_progress(); end
       default: fail($sformatf("unknown run %s", test));
     endcase
+    env.report_fa_stage();
     env.wait_clk(10);
     if (errors == 0) begin
       $display("BENCH PASS");
--- a/tb/ldpc_cluster_env.sv
+++ b/tb/ldpc_cluster_env.sv
@@ -8,6 +8,8 @@
   localparam int CORE_RESET_MIN = 16;
   localparam int RING_RESET_MIN = 8;
   localparam int WARM_UP = 24;
+  // the specification's bound on a finite-alphabet iteration under any traffic
+  localparam int FA_ITERATION_BOUND = 7168;
 
   class ldpc_cluster_env extends ldpc_env;
     real ring_period_ns = 10.03;
@@ -16,6 +18,12 @@
     int sweep_step = 5;
     int ring_sweep_offsets = 4;
 
+    // finite-alphabet stage windows of one engine
+    bit polls_on = 1'b0;
+    bit polls_done = 1'b0;
+    bit fa_open = 1'b0;
+    longint unsigned fa_windows [$];
+
     function new(virtual ldpc_tb_pins vif, real period_ns, real ring_period_ns);
       super.new(vif, NODES, period_ns);
       this.ring_period_ns = ring_period_ns;
@@ -535,6 +543,166 @@
       check_counters("one free engine counters");
     endtask
 
+    // Reads one engine's STATUS back to back. A window of its finite-alphabet stage opens 16 ring cycles
+    // before the start of the last read that showed the stage idle, since that value may be that old, and
+    // closes when the first read that shows it idle again comes back.
+    task watch_fa_stage(int node);
+      logic [7:0] value;
+      longint unsigned sent;
+      longint unsigned last_idle;
+      longint unsigned opened;
+      longint unsigned age;
+      age = longint'($ceil(16.0 * ring_period_ns / period_ns));
+      last_idle = cycle;
+      opened = 0;
+      while (polls_on) begin
+        sent = cycle;
+        ring.read(node, REG_STATUS, value);
+        if (ring.lost) continue;
+        if (value[1] === 1'b0) begin
+          if (fa_open) fa_windows.push_back(cycle - opened);
+          fa_open = 1'b0;
+          last_idle = sent;
+        end else if (value[1] === 1'b1 && !fa_open) begin
+          fa_open = 1'b1;
+          opened = (last_idle > age) ? last_idle - age : 0;
+        end
+      end
+      polls_done = 1'b1;
+    endtask
+
+    // Seven engines take an fa_fail codeword each and then an fa_converge one, which waits for their stage,
+    // and the engine between them a zero-pass codeword. The dispatcher grants idle engines in turn from
+    // wherever its search stands, so only that engine stays available.
+    task fill_all_but_one(output int engine);
+      logic [7:0] value;
+      int ones;
+      for (int e = 0; e < ENGINES - 1; e++) send(SET_FA_FAIL, e);
+      send(SET_CLEAN, 0);
+      for (int e = 0; e < ENGINES - 1; e++) send(SET_FA_CONVERGE, 8 + e);
+      wait_clk(600);
+      ring.read(0, REG_AVAILABLE, value);
+      ones = 0;
+      engine = -1;
+      for (int e = 0; e < ENGINES; e++) begin
+        if (value[e]) begin
+          ones++;
+          engine = e;
+        end
+      end
+      if (ones != 1) engine = -1;
+    endtask
+
+    // One decode of a single iteration on the only available engine, with zero-pass codewords back to back
+    // behind it until its result has left. One flip pass brings it to the stage sooner, well within the ten
+    // iterations of fa_fail that hold the other engines full.
+    task time_free_engine(int engine, int decode, ref longint unsigned longest);
+      int node;
+      int zero_pass;
+      int tag;
+      int waited;
+      logic [7:0] accepted_before;
+      logic [7:0] value;
+      node = engine + 1;
+      ring.write(node, REG_FLIP_PASSES, 8'd1);
+      ring.write(node, REG_FA_ITERATIONS, 8'd1);
+      settle_config();
+      ring.read(node, REG_COUNT_ACCEPTED, accepted_before);
+      fa_windows.delete();
+      fa_open = 1'b0;
+      polls_done = 1'b0;
+      polls_on = 1'b1;
+      fork
+        watch_fa_stage(node);
+      join_none
+
+      send(SET_FA_CONVERGE, decode);
+      tag = int'(next_tag) - 1;
+      board.early_stop_from[tag] = 1;
+      zero_pass = 0;
+      while (board.pending[tag]) begin
+        send(SET_CLEAN, zero_pass % cases.count(SET_CLEAN));
+        zero_pass++;
+      end
+
+      // the window closes at the first idle read after the stage's done
+      waited = 0;
+      while (fa_open && waited < 200) begin
+        ring.wait_cycles(1);
+        waited++;
+      end
+      polls_on = 1'b0;
+      wait (polls_done);
+      ring.read(node, REG_COUNT_ACCEPTED, value);
+      if (value != 8'(accepted_before + zero_pass + 1))
+        fail($sformatf("engine %0d took %0d codewords, not the %0d timed and zero-pass ones", engine,
+                       8'(value - accepted_before), zero_pass + 1));
+
+      foreach (fa_windows[i]) begin
+        note($sformatf("fa progress: engine %0d, one-iteration window of %0d cycles, %0d zero-pass codewords",
+                       engine, fa_windows[i], zero_pass));
+        if (fa_windows[i] > longest) longest = fa_windows[i];
+      end
+      if (fa_windows.size() != 1 || fa_open)
+        fail($sformatf("STATUS of engine %0d gave %0d finite-alphabet windows for one decode%s", engine,
+                       fa_windows.size(), fa_open ? ", one still open" : ""));
+
+      // Back to the reset values, because the settings outlast a core reset and the engine must hold its
+      // codewords of the next fills as long as the others do.
+      ring.write(node, REG_FLIP_PASSES, 8'd5);
+      ring.write(node, REG_FA_ITERATIONS, 8'd10);
+    endtask
+
+    // The dispatcher's search stops at whichever engine it has reached when the credits return after a
+    // reset. Zero-pass codewords are sent one at a time until the engine has taken one, so the search
+    // stands at the next engine and the fill leaves this one free.
+    task lead_to(int engine);
+      logic [7:0] start_count;
+      logic [7:0] value;
+      ring.read(engine + 1, REG_COUNT_ACCEPTED, start_count);
+      value = start_count;
+      for (int i = 0; i < ENGINES && value == start_count; i++) begin
+        send(SET_CLEAN, i);
+        board.drain(4000, "fa progress, leading codewords");
+        ring.read(engine + 1, REG_COUNT_ACCEPTED, value);
+      end
+      if (value == start_count)
+        fail($sformatf("fa progress: engine %0d took none of %0d zero-pass codewords", engine, ENGINES));
+    endtask
+
+    // Every engine in turn is left as the only available one and timed, with a core reset in between to
+    // clear the fill.
+    task run_fa_progress();
+      int engine;
+      logic [7:0] value;
+      longint unsigned longest;
+      start();
+      longest = 0;
+
+      for (int e = 0; e < ENGINES; e++) begin
+        if (e > 0) begin
+          core_reset(CORE_RESET_MIN);
+          wait_engines(2000, "fa progress, engines after a core reset");
+        end
+        lead_to(e);
+        fill_all_but_one(engine);
+        if (engine != e) begin
+          ring.read(0, REG_AVAILABLE, value);
+          fail($sformatf("fa progress: the fill left AVAILABLE %02h, not engine %0d alone", value, e));
+          return;
+        end
+        time_free_engine(e, e, longest);
+      end
+
+      $display("FIGURE fa_iteration_cycles %0d", longest);
+      if (longest > FA_ITERATION_BOUND)
+        fail($sformatf("a finite-alphabet iteration took up to %0d cycles, over %0d", longest, FA_ITERATION_BOUND));
+
+      core_reset(CORE_RESET_MIN);
+      wait_engines(2000, "fa progress, engines after the last core reset");
+      check_counters("fa progress counters");
+    endtask
+
     // every engine sends while res_tready toggles
     task run_egress_stall();
       int periods [3] = '{2, 3, 0};
--- a/tb/ldpc_engine_env.sv
+++ b/tb/ldpc_engine_env.sv
@@ -12,6 +12,13 @@
   // the specification's bound from the stage's done to the start of its result's copy, and the copy
   localparam int FA_RESULT_WAIT = 1040;
   localparam int COPY_TO_BEAT = 140;
+  // the specification's bound on a finite-alphabet iteration under any traffic
+  localparam int FA_ITERATION_BOUND = 7168;
+  // STATUS reads are taken again this many ring cycles after a reset, once a transfer has landed
+  localparam int POLL_RESUME = 20;
+  // One iteration behind back-to-back zero-pass codewords took at most 5,377 cycles as a window in the
+  // fa_progress run of release 1.1, and 6,129 or more with either half of its channel port rule taken out.
+  localparam int FA_STREAM_WINDOW_MAX = 5700;
 
   // registers that the engine_ring_reset set was decoded with before each ring reset
   localparam logic [7:0] PROGRAMMED_PASSES = 8'd2;
@@ -78,6 +85,19 @@
     bit stream_stop = 1'b0;
     int stream_count = 0;
 
+    // finite-alphabet stage windows from STATUS
+    bit polls_on = 1'b0;
+    int poll_hold = 0;
+    longint unsigned status_from = 0;
+    longint unsigned last_idle = 0;
+    bit fa_open = 1'b0;
+    longint unsigned fa_open_from = 0;
+    longint unsigned fa_windows [$];
+    int fa_decodes = 0;
+    longint unsigned fa_worst = 0;
+    longint unsigned fa_worst_window = 0;
+    int fa_worst_iterations = 0;
+
     function new(virtual ldpc_tb_pins vif, real period_ns);
       ldpc_engine_cases engine_cases;
       super.new(vif, 1, period_ns);
@@ -192,8 +212,11 @@
       reset_low = 1'b1;
       abort = 1'b1;
       idle_inputs();
+      poll_hold++;
+      drop_fa_windows();
       repeat (cycles) @(posedge vif.clk);
       vif.rst_n <= 1'b1;
+      resume_polls();
       board.forget();
       accepted = 0;
       accept_times.delete();
@@ -210,6 +233,8 @@
 
     // a header is handled from the second edge after the first one that samples the release
     task ring_reset(int cycles);
+      poll_hold++;
+      ring.lock();
       @(posedge vif.ring_clk);
       ring.watching = 1'b0;
       vif.ring_rst_n <= 1'b0;
@@ -219,13 +244,122 @@
       vif.ring_rst_n <= 1'b1;
       repeat (2) @(posedge vif.ring_clk);
       ring.watching = 1'b1;
+      ring.unlock();
+      resume_polls();
+    endtask
+
+    // STATUS polls
+
+    // Holds the bench's own polls and waits for the one in flight, for ring traffic that must land on a
+    // given ring cycle.
+    task hold_polls();
+      poll_hold++;
+      ring.lock();
+      ring.unlock();
+    endtask
+
+    // A STATUS read that starts within POLL_RESUME ring cycles of a reset may return the value from
+    // before it, or 0 after a ring reset, so none of those is used.
+    task resume_polls();
+      fork
+        begin
+          ring.wait_cycles(POLL_RESUME);
+          status_from = cycle;
+          poll_hold--;
+        end
+      join_none
+    endtask
+
+    // A core reset cancels the decode in the stage and every result not yet out.
+    function void drop_fa_windows();
+      pair_fa_windows();
+      fa_open = 1'b0;
+      fa_windows.delete();
+      board.fa_iterations.delete();
+    endfunction
+
+    // Reads STATUS back to back while a finite-alphabet codeword is in flight and the ring is free, and
+    // turns every STATUS read of the run, its own included, into windows of the finite-alphabet stage. A
+    // window opens 16 ring cycles before the start of the last read that showed the stage idle, since
+    // that value may be that old, and closes when the first read that shows it idle again comes back.
+    task watch_fa_stage();
+      logic [7:0] value;
+      forever begin
+        if (polls_on && poll_hold == 0 && (board.fa_pending > 0 || fa_open) && !ring.taken && ring.waiting == 0)
+          ring.read(0, REG_STATUS, value);
+        else
+          @(posedge vif.ring_clk);
+        while (ring.status_sent.size() > 0)
+          take_status(ring.status_sent.pop_front(), ring.status_back.pop_front(), ring.status_value.pop_front());
+        pair_fa_windows();
+      end
+    endtask
+
+    function void take_status(longint unsigned sent, longint unsigned back, logic [7:0] value);
+      longint unsigned age;
+      if (poll_hold > 0 || sent < status_from) return;
+      age = longint'($ceil(16.0 * vif.ring_period_ns / period_ns));
+      if (value[1] === 1'b0) begin
+        if (fa_open) fa_windows.push_back(back - fa_open_from);
+        fa_open = 1'b0;
+        last_idle = sent;
+      end else if (value[1] === 1'b1 && !fa_open) begin
+        fa_open = 1'b1;
+        fa_open_from = (last_idle > age) ? last_idle - age : 0;
+      end
+    endfunction
+
+    // Windows and finite-alphabet results both come in decode order. A window's iterations are those
+    // of its result.
+    function void pair_fa_windows();
+      longint unsigned window;
+      longint unsigned iteration;
+      int iterations;
+      while (fa_windows.size() > 0 && board.fa_iterations.size() > 0) begin
+        window = fa_windows.pop_front();
+        iterations = int'(board.fa_iterations.pop_front());
+        if (iterations == 0) iterations = 1;
+        iteration = (window + longint'(iterations) - 1) / longint'(iterations);
+        fa_decodes++;
+        if (iteration > fa_worst) begin
+          fa_worst = iteration;
+          fa_worst_window = window;
+          fa_worst_iterations = iterations;
+        end
+      end
+    endfunction
+
+    // the last window closes at the first idle read after the stage's done
+    task close_fa_windows();
+      int waited = 0;
+      while (fa_open && waited < 200) begin
+        ring.wait_cycles(1);
+        waited++;
+      end
+      pair_fa_windows();
+    endtask
+
+    // The longest iteration of the run, a mean over each decode where FA_ITERATIONS is above 1
+    task report_fa_stage();
+      close_fa_windows();
+      if (fa_open || fa_windows.size() > 0 || board.fa_iterations.size() > 0)
+        fail($sformatf("STATUS gave %0d finite-alphabet windows for %0d results%s", fa_decodes + fa_windows.size(),
+                       fa_decodes + board.fa_iterations.size(), fa_open ? ", one still open" : ""));
+      if (fa_decodes == 0) return;
+      note($sformatf("finite-alphabet stage: %0d decodes, longest %0d cycles for %0d iterations", fa_decodes,
+                     fa_worst_window, fa_worst_iterations));
+      $display("FIGURE fa_iteration_cycles %0d", fa_worst);
+      if (fa_worst > FA_ITERATION_BOUND)
+        fail($sformatf("a finite-alphabet iteration took up to %0d cycles, over %0d", fa_worst, FA_ITERATION_BOUND));
     endtask
 
     task both_resets(int core_cycles, int ring_cycles);
+      hold_polls();
       fork
         core_reset(core_cycles);
         ring_reset(ring_cycles);
       join
+      resume_polls();
     endtask
 
     task wait_credit(int limit, string what);
@@ -243,8 +377,10 @@
       vif.ring_rst_n = 1'b0;
       idle_inputs();
       start_agents();
+      ring.log_status = 1'b1;
       fork
         watch_credit();
+        watch_fa_stage();
       join_none
       ring.wait_cycles(2 * RING_RESET_MIN);
       vif.ring_rst_n <= 1'b1;
@@ -256,6 +392,9 @@
       monitors = 1'b1;
       board.watching = 1'b1;
       wait_credit(400, "first credit after reset");
+      status_from = cycle;
+      last_idle = cycle;
+      polls_on = 1'b1;
     endtask
 
     task check_counters(string what);
@@ -345,6 +484,46 @@
                        ahead, stream_count));
     endtask
 
+    // a finite-alphabet codeword, then zero-pass codewords back to back until its result has left
+    task send_behind_stream(int index, bit one_iteration, inout int zero_pass);
+      int tag;
+      send(SET_FA_CONVERGE, index);
+      tag = int'(next_tag) - 1;
+      if (one_iteration) board.early_stop_from[tag] = 1;
+      while (board.pending[tag]) begin
+        send(SET_CLEAN, zero_pass % cases.count(SET_CLEAN));
+        zero_pass++;
+      end
+    endtask
+
+    // Zero-pass codewords offered back to back starved the finite-alphabet stage at the channel SRAMs in
+    // release 1.0. With FA_ITERATIONS at 1 every window of the stage is exactly one iteration, and the
+    // codewords that follow run to convergence, so that their results are compared.
+    task run_fa_progress();
+      int zero_pass = 0;
+      start();
+      ring.write(0, REG_FA_ITERATIONS, 8'd1);
+      settle_config();
+      for (int i = 0; i < 8; i++) send_behind_stream(i, 1'b1, zero_pass);
+      board.drain(20000, "one iteration behind zero-pass codewords");
+      close_fa_windows();
+      note($sformatf("fa progress: %0d one-iteration decodes, longest window %0d cycles, %0d zero-pass codewords",
+                     fa_decodes, fa_worst, zero_pass));
+      check_counters("fa progress counters, one iteration");
+      // a stage this slow would not finish the second part within the watchdog
+      if (fa_decodes != 8 || fa_worst > FA_STREAM_WINDOW_MAX) begin
+        fail($sformatf("fa progress: %0d one-iteration windows, longest %0d cycles, expected 8 of at most %0d",
+                       fa_decodes, fa_worst, FA_STREAM_WINDOW_MAX));
+        return;
+      end
+
+      ring.write(0, REG_FA_ITERATIONS, 8'd10);
+      settle_config();
+      for (int i = 8; i < 11; i++) send_behind_stream(i, 1'b0, zero_pass);
+      board.drain(20000, "decodes to convergence behind zero-pass codewords");
+      check_counters("fa progress counters");
+    endtask
+
     task run_retry();
       int from;
       start();
@@ -596,10 +775,12 @@
       ring.expect_read(0, REG_FLIP_THRESHOLD, 8'd3, "after a write to node 15");
 
       // a read straight behind a write, no idle byte between
+      ring.lock();
       ring.send(1'b1, 4'd0, REG_FA_ITERATIONS, 8'd7, 1'b0);
       ring.send(1'b0, 4'd0, REG_FA_ITERATIONS, 8'h00);
       ring.settle(value);
       ring.settle(value);
+      ring.unlock();
       if (value !== 8'd7) fail($sformatf("a read straight behind a write returned %02h", value));
 
       // traffic on the reset values, then on other settings, then back
@@ -729,12 +910,14 @@
       // ring reset alone in mid-traffic: decoding goes on, then the reset values arrive
       send_background(SET_CLEAN, 0, 6);
       wait_clk(300);
+      hold_polls();
       fork
         ring.send(1'b0, 4'd0, REG_COUNT_ACCEPTED, 8'h00);
       join_none
       // the frame is still in the ring when the reset falls, and is lost
       ring.wait_cycles(2);
       ring_reset(RING_RESET_MIN);
+      poll_hold--;
       ring.read(0, REG_ID, value);
       if (value !== ENGINE_ID) fail($sformatf("ID read at the first edge after a ring reset returned %02h", value));
       ring.expect_read(0, REG_FLIP_PASSES, 8'd5, "FLIP_PASSES after a ring reset");
@@ -755,6 +938,7 @@
       check_counters("both resets at their minimum");
 
       // a core reset while the ring is in reset: no credit until the ring is back
+      hold_polls();
       fork
         core_reset(CORE_RESET_MIN);
         begin
@@ -769,6 +953,7 @@
           ring.watching = 1'b1;
         end
       join
+      resume_polls();
       probe("core reset under a ring reset");
 
       // from a random state of traffic
@@ -781,6 +966,10 @@
         probe($sformatf("both resets from traffic, trial %0d", trial));
       end
 
+      // The sweeps aim resets at given cycles, so the bench's own polls stop, and they carry no
+      // finite-alphabet codeword.
+      hold_polls();
+
       // a reset in every cycle of an ingress transfer
       for (int cut = 0; cut <= BEATS; cut++) begin
         fork
@@ -814,6 +1003,7 @@
         send(SET_WORKLOAD, 10 + offset);
         board.drain(6000, $sformatf("ring reset %0d ring cycles into a transfer", offset));
       end
+      resume_polls();
       configure(0, CONFIG_PASSES, CONFIG_THRESHOLD, CONFIG_ITERATIONS);
       settle_config();
       send(SET_CONFIG, 2);
--- a/tb/ldpc_tb_pkg.sv
+++ b/tb/ldpc_tb_pkg.sv
@@ -180,6 +180,7 @@
     int want_index [0:255];
     int early_stop_from [0:255];
     int pending_count = 0;
+    int fa_pending = 0;
 
     logic [7:0] tag = 8'h00;
     logic [15:0] user = 16'h0000;
@@ -192,6 +193,7 @@
     int results_flip = 0;
     int results_fa = 0;
     int results_failed = 0;
+    logic [7:0] fa_iterations [$];
     longint unsigned first_beat_cycle = 0;
     longint unsigned first_beat_of [0:255];
     logic [7:0] order [$];
@@ -296,8 +298,9 @@
       end
       want = cases.user(want_set[tag], want_index[tag]);
 
-      // FA_ITERATIONS was lowered while this codeword decoded, and the new value may apply to it. An
-      // unconverged stop after the iteration in progress and before the old limit has no reference data.
+      // FA_ITERATIONS was lowered while this codeword decoded, or set below the limit of its case, and the
+      // new value may apply to it. An unconverged stop from the given iteration on and before the case's
+      // own count has no reference data.
       if (early_stop_from[tag] > 0 && user !== want) begin
         if (user[USER_STAGE] !== 1'b1 || user[USER_CONVERGED] !== 1'b0 || user[USER_FORMAT] !== want[USER_FORMAT]
             || user[15:11] !== 5'd0 || int'(user[7:0]) < early_stop_from[tag] || user[7:0] > want[7:0])
@@ -315,12 +318,14 @@
         fail($sformatf("result of tag %02h (set %s case %0d) has status %04h (%s), expected %04h (%s)", tag,
                        cases.name(want_set[tag]), want_index[tag], user, status_text(user), want,
                        status_text(want)));
+      if (cases.user(want_set[tag], want_index[tag])[USER_STAGE]) fa_pending--;
       pending[tag] = 1'b0;
       pending_count--;
       results++;
       if (!user[USER_CONVERGED]) results_failed++;
       else if (user[USER_STAGE]) results_fa++;
       else results_flip++;
+      if (user[USER_STAGE]) fa_iterations.push_back(user[7:0]);
       order.push_back(tag);
     endfunction
 
@@ -334,12 +339,14 @@
       want_set[result_tag] = set;
       want_index[result_tag] = index;
       pending_count++;
+      if (cases.user(set, index)[USER_STAGE]) fa_pending++;
     endfunction
 
     // a core reset cancels every outstanding result and the totals
     function void forget();
       for (int t = 0; t < 256; t++) pending[t] = 1'b0;
       pending_count = 0;
+      fa_pending = 0;
       beat_count = 0;
       stalled = 1'b0;
       results = 0;
@@ -347,6 +354,7 @@
       results_flip = 0;
       results_fa = 0;
       results_failed = 0;
+      fa_iterations.delete();
     endfunction
 
     task drain(int limit, string what);
@@ -383,6 +391,17 @@
     int position = 0;
     logic [7:0] received [0:3];
 
+    // one frame at a time; waiting users go ahead of the engine bench's own STATUS polls
+    bit taken = 1'b0;
+    int waiting = 0;
+    bit lost = 1'b0;
+
+    // STATUS reads of node 0, with the cycles at which each frame started and came back
+    bit log_status = 1'b0;
+    longint unsigned status_sent [$];
+    longint unsigned status_back [$];
+    logic [7:0] status_value [$];
+
     function new(virtual ldpc_tb_pins vif, int nodes);
       this.vif = vif;
       this.nodes = nodes;
@@ -470,27 +489,51 @@
     task settle(output logic [7:0] value);
       int waited = 0;
       value = 8'h00;
+      lost = 1'b0;
       while (answers.size() == 0 && waited < 2 * nodes + 16) begin
         @(posedge vif.ring_clk);
         waited++;
       end
       if (answers.size() == 0) begin
         fail("a ring frame did not come back");
+        lost = 1'b1;
         forget();
         return;
       end
       value = answers.pop_front();
     endtask
 
+    task lock();
+      waiting++;
+      while (taken) wait (!taken);
+      waiting--;
+      taken = 1'b1;
+    endtask
+
+    function void unlock();
+      taken = 1'b0;
+    endfunction
+
     task write(int node, logic [7:0] address, logic [7:0] data);
       logic [7:0] echo;
+      lock();
       send(1'b1, 4'(node), address, data);
       settle(echo);
+      unlock();
     endtask
 
     task read(int node, logic [7:0] address, output logic [7:0] value);
+      longint unsigned sent;
+      lock();
+      sent = cycle;
       send(1'b0, 4'(node), address, 8'h5A);
       settle(value);
+      unlock();
+      if (log_status && node == 0 && address == REG_STATUS && !lost) begin
+        status_sent.push_back(sent);
+        status_back.push_back(cycle);
+        status_value.push_back(value);
+      end
     endtask
 
     task expect_read(int node, logic [7:0] address, logic [7:0] want, string what);
