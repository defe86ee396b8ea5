--- a/tb/cluster_tb.sv
+++ b/tb/cluster_tb.sv
@@ -115,6 +115,7 @@
       "egress_stall": begin watchdog = 200000; env.run_egress_stall(); end
       "counter_wrap": begin watchdog = 200000; env.run_counter_wrap(); end
       "fa_progress": begin watchdog = 300000; env.run_fa_progress(); end
+      "reset_overlap": begin watchdog = 300000; env.run_reset_overlap(); end
       default: fail($sformatf("unknown run %s", test));
     endcase
     env.wait_clk(10);
--- a/tb/engine_tb.sv
+++ b/tb/engine_tb.sv
@@ -99,6 +99,7 @@
       "ring_reset_config": begin watchdog = 100000; env.run_ring_reset_config(); end
       "counter_wrap": begin watchdog = 14000000; env.run_counter_wrap(); end
       "fa_progress": begin watchdog = 500000; env.run_fa_progress(); end
+      "reset_overlap": begin watchdog = 400000; env.run_reset_overlap(); end
       default: fail($sformatf("unknown run %s", test));
     endcase
     env.report_fa_stage();
--- a/tb/ldpc_cluster_env.sv
+++ b/tb/ldpc_cluster_env.sv
@@ -11,6 +11,18 @@
   // the specification's bound on a finite-alphabet iteration under any traffic
   localparam int FA_ITERATION_BOUND = 7168;
 
+  // both resets at their minimum lengths, the ring's falling after the core's
+  localparam int OVERLAP_TRIALS = 20;
+  localparam real OVERLAP_LAST_NS = 15.0;
+  // ring edges from one trial's ring release to the next one's ring reset, enough for the codewords and
+  // the writes between them
+  localparam int OVERLAP_AIM = 450;
+  // the ingress skid buffer's beats, which may move before an engine has its credit
+  localparam int SKID_BEATS = 2;
+  // trials whose ring reset is held long enough for a codeword taken early to start on old settings
+  localparam int OVERLAP_LONG_TRIALS = 8;
+  localparam int OVERLAP_LONG_RING_CYCLES = 50;
+
   class ldpc_cluster_env extends ldpc_env;
     real ring_period_ns = 10.03;
     int probe_every = 8;
@@ -703,6 +715,121 @@
       check_counters("fa progress counters");
     endtask
 
+    // one register of every engine, the frames back to back
+    task write_engines(logic [7:0] address, logic [7:0] data);
+      logic [7:0] echo;
+      ring.lock();
+      for (int node = 1; node <= ENGINES; node++) ring.send(1'b1, 4'(node), address, data);
+      for (int node = 1; node <= ENGINES; node++) ring.settle(echo);
+      ring.unlock();
+    endtask
+
+    // ring_rst_n falls at a point of the ring cycle after the given ring edge past the last ring
+    // release, and rst_n the given time before it. Trials with consecutive edges meet every phase of
+    // the engines' configuration handshakes. Two codewords are offered from the core's release on. No
+    // more than the skid buffer's beats may move before ring_rst_n rises, and both codewords must
+    // decode with the reset values, since a configuration launched before the ring reset may never
+    // reach an engine's core.
+    task overlap_trial(int trial, real offset, int aim, int ring_cycles, ref real low, ref real high);
+      real ring_fall;
+      real core_fall;
+      real core_rise;
+      real ring_rise;
+      real phase;
+      int moved;
+      string what;
+      write_engines(REG_FLIP_PASSES, 8'd1);
+      settle_config();
+
+      // the fall's place in the ring cycle, spread over the trials; rst_n kept clear of clk edges
+      phase = 0.618034 * real'(trial) + 0.3;
+      phase = phase - $floor(phase);
+      ring_fall = ring_edge_after(ring_released_at, aim) + ring_period_ns * (0.05 + 0.9 * phase);
+      if (ring_fall - offset - 2.0 * period_ns < $realtime) begin
+        fail($sformatf("reset overlap, trial %0d: the trial before left no time to aim at ring edge %0d", trial, aim));
+        ring_fall = ring_edge_after($realtime + offset + 2.0 * period_ns, 1) + ring_period_ns * (0.05 + 0.9 * phase);
+      end
+      core_fall = ring_fall - offset;
+      if (core_fall - clk_edge_near(core_fall) < 0.05 * period_ns && core_fall - clk_edge_near(core_fall) > -0.05 * period_ns)
+        core_fall -= 0.1 * period_ns;
+      if (ring_fall - core_fall < low) low = ring_fall - core_fall;
+      if (ring_fall - core_fall > high) high = ring_fall - core_fall;
+      core_rise = core_fall + CORE_RESET_MIN * period_ns;
+      ring_rise = ring_fall + ring_cycles * ring_period_ns;
+      what = $sformatf("reset overlap, trial %0d, ring_rst_n falling %0.2f ns after rst_n for %0d ring cycles", trial,
+                       ring_fall - core_fall, ring_cycles);
+
+      moved = 0;
+      fork
+        begin
+          #(core_fall - $realtime);
+          board.watching = 1'b0;
+          abort = 1'b1;
+          vif.rst_n = 1'b0;
+          kick();
+          #(core_rise - $realtime);
+          vif.rst_n = 1'b1;
+          kick();
+          board.forget();
+          accepted = 0;
+          abort = 1'b0;
+          board.watching = 1'b1;
+          idle_inputs();
+          send(SET_WORKLOAD, 2 * trial);
+          send(SET_WORKLOAD, 2 * trial + 1);
+        end
+        begin
+          #(ring_fall - $realtime);
+          ring.watching = 1'b0;
+          vif.ring_rst_n = 1'b0;
+          kick();
+          ring.forget();
+          vif.ring_in <= 8'h00;
+          #(ring_rise - $realtime);
+          vif.ring_rst_n = 1'b1;
+          kick();
+          repeat (4) @(posedge vif.ring_clk);
+          ring.watching = 1'b1;
+        end
+        begin
+          #(core_rise - $realtime);
+          while ($realtime < ring_rise) begin
+            @(posedge vif.clk);
+            if ($realtime < ring_rise && vif.pin_cw_tvalid === 1'b1 && vif.cw_tready === 1'b1) moved++;
+          end
+        end
+      join
+      if (moved > SKID_BEATS)
+        fail($sformatf("%s: %0d beats moved at the pins before ring_rst_n rose", what, moved));
+      // long enough for ten finite-alphabet iterations, so that a codeword decoded with one flip pass
+      // shows its status
+      board.drain(40000, what);
+    endtask
+
+    task run_reset_overlap();
+      real offset;
+      real low;
+      real high;
+      fork
+        watch_ring_release();
+      join_none
+      start();
+      low = OVERLAP_LAST_NS;
+      high = 0.0;
+      for (int trial = 0; trial < OVERLAP_TRIALS; trial++) begin
+        offset = OVERLAP_LAST_NS * real'(trial) / real'(OVERLAP_TRIALS - 1);
+        overlap_trial(trial, offset, OVERLAP_AIM + trial, RING_RESET_MIN, low, high);
+      end
+      // the core reset at its minimum and the ring's held longer
+      for (int trial = 0; trial < OVERLAP_LONG_TRIALS; trial++) begin
+        offset = OVERLAP_LAST_NS * real'(trial) / real'(OVERLAP_LONG_TRIALS - 1);
+        overlap_trial(OVERLAP_TRIALS + trial, offset, OVERLAP_AIM + trial, OVERLAP_LONG_RING_CYCLES, low, high);
+      end
+      note($sformatf("reset overlap: %0d trials, ring_rst_n falling %0.2f to %0.2f ns after rst_n, %0d to %0d ring edges after a ring release",
+                     OVERLAP_TRIALS, low, high, OVERLAP_AIM, OVERLAP_AIM + OVERLAP_TRIALS - 1));
+      check_counters("counters after the overlapping resets");
+    endtask
+
     // every engine sends while res_tready toggles
     task run_egress_stall();
       int periods [3] = '{2, 3, 0};
--- a/tb/ldpc_engine_env.sv
+++ b/tb/ldpc_engine_env.sv
@@ -30,6 +30,20 @@
 
   localparam int SET_RING_RESET = SETS;
 
+  // both resets at their minimum lengths, the ring's falling after the core's
+  localparam int OVERLAP_TRIALS = 36;
+  localparam real OVERLAP_FIRST_NS = 5.0;
+  localparam real OVERLAP_LAST_NS = 10.0;
+  // ring edges from one trial's ring release to the next one's ring reset, enough for the codeword and
+  // the write between them
+  localparam int OVERLAP_AIM = 400;
+  // the specification's bound on the first credit after a core reset, in ring cycles
+  localparam int FIRST_CREDIT_RING_CYCLES = 16;
+  localparam int FIRST_CREDIT_RELEASES = 24;
+  // trials whose ring reset is held long enough for a codeword taken early to start on old settings
+  localparam int OVERLAP_LONG_TRIALS = 4;
+  localparam int OVERLAP_LONG_RING_CYCLES = 50;
+
   // the engine's own case set, numbered after the shared ones
   class ldpc_engine_cases extends ldpc_cases;
     string own_name = "engine_ring_reset";
@@ -1083,6 +1097,111 @@
       board.drain(40000, "ring reset in an iteration");
       check_counters("counters after a ring reset in an iteration");
     endtask
+
+    // Core reset alone, each release 37 ring edges after the one before and at another point of its
+    // ring cycle, so that the releases meet every phase of the configuration handshake. The first
+    // transfer and with it the credit come within the specification's bound.
+    task first_credit_sweep();
+      real phase;
+      real release_edge;
+      int first;
+      longint unsigned released;
+      longint unsigned worst;
+      longint unsigned limit;
+      worst = 0;
+      limit = longint'(2.0 * real'(FIRST_CREDIT_RING_CYCLES) * vif.ring_period_ns / period_ns);
+      first = int'(($realtime - ring_released_at) / vif.ring_period_ns) + 4;
+      for (int index = 0; index < FIRST_CREDIT_RELEASES; index++) begin
+        phase = 0.618034 * real'(index);
+        phase = phase - $floor(phase);
+        release_edge = clk_edge_near(ring_edge_after(ring_released_at, first + 37 * index) + vif.ring_period_ns * phase);
+        #(release_edge - (real'(CORE_RESET_MIN) + 1.5) * period_ns - $realtime);
+        core_reset(CORE_RESET_MIN);
+        @(posedge vif.clk);
+        released = cycle;
+        while (vif.cw_tready !== 1'b1 && cycle < released + limit) @(posedge vif.clk);
+        if (cycle - released > worst) worst = cycle - released;
+        if (real'(cycle - released) * period_ns > real'(FIRST_CREDIT_RING_CYCLES) * vif.ring_period_ns)
+          fail($sformatf("first credit %0d cycles after the release of a core reset alone, over %0d ring cycles",
+                         cycle - released, FIRST_CREDIT_RING_CYCLES));
+      end
+      note($sformatf("first credit after a core reset alone: at most %0d cycles (%0.1f ring cycles) over %0d releases",
+                     worst, real'(worst) * period_ns / vif.ring_period_ns, FIRST_CREDIT_RELEASES));
+    endtask
+
+    // The engine takes rst_n low at edge E and ring_rst_n falls just after a ring edge the given
+    // time later. That ring edge is the given one after the last ring release, so that trials with
+    // consecutive edges meet every phase of the configuration handshake. A codeword is offered from
+    // the core's release on. It must not move before ring_rst_n rises and must decode with the reset
+    // values, since a configuration launched before the ring reset may never reach the core.
+    task overlap_trial(int trial, real offset, int aim, int ring_cycles, ref real low, ref real high);
+      real ring_edge;
+      real core_edge;
+      string what;
+      ring.write(0, REG_FLIP_PASSES, 8'd1);
+      settle_config();
+
+      ring_edge = ring_edge_after(ring_released_at, aim);
+      if (ring_edge - offset - 3.0 * period_ns < $realtime) begin
+        fail($sformatf("reset overlap, trial %0d: the trial before left no time to aim at ring edge %0d", trial, aim));
+        ring_edge = ring_edge_after($realtime + offset + 3.0 * period_ns, 1);
+      end
+      core_edge = clk_edge_near(ring_edge - offset);
+      if (ring_edge - core_edge < OVERLAP_FIRST_NS) core_edge -= period_ns;
+      if (ring_edge - core_edge > OVERLAP_LAST_NS) core_edge += period_ns;
+      if (ring_edge - core_edge < low) low = ring_edge - core_edge;
+      if (ring_edge - core_edge > high) high = ring_edge - core_edge;
+      what = $sformatf("reset overlap, trial %0d, ring_rst_n falling after the ring edge %0.2f ns after E for %0d ring cycles",
+                       trial, ring_edge - core_edge, ring_cycles);
+
+      hold_polls();
+      fork
+        begin
+          #(core_edge - 1.5 * period_ns - $realtime);
+          core_reset(CORE_RESET_MIN);
+          send(SET_WORKLOAD, trial, 0, 1'b0, 1'b1);
+        end
+        begin
+          #(ring_edge - 0.5 * vif.ring_period_ns - $realtime);
+          ring_reset(ring_cycles);
+        end
+      join
+      resume_polls();
+      if (accept_times.size() != 1)
+        fail($sformatf("%s: %0d codewords taken, not one", what, accept_times.size()));
+      else if (accept_times[0] <= ring_released_cycle)
+        fail($sformatf("%s: the codeword's first beat moved %0d cycles before ring_rst_n rose", what,
+                       ring_released_cycle - accept_times[0]));
+      // long enough for ten finite-alphabet iterations, so that a codeword decoded with one flip pass
+      // shows its status
+      board.drain(40000, what);
+    endtask
+
+    task run_reset_overlap();
+      real offset;
+      real low;
+      real high;
+      fork
+        watch_ring_release();
+      join_none
+      start();
+      low = OVERLAP_LAST_NS;
+      high = OVERLAP_FIRST_NS;
+      for (int trial = 0; trial < OVERLAP_TRIALS; trial++) begin
+        offset = OVERLAP_FIRST_NS + (OVERLAP_LAST_NS - OVERLAP_FIRST_NS) * real'(trial) / real'(OVERLAP_TRIALS - 1);
+        overlap_trial(trial, offset, OVERLAP_AIM + trial, RING_RESET_MIN, low, high);
+      end
+      note($sformatf("reset overlap: %0d trials, ring_rst_n falling %0.2f to %0.2f ns after E, %0d to %0d ring edges after a ring release",
+                     OVERLAP_TRIALS, low, high, OVERLAP_AIM, OVERLAP_AIM + OVERLAP_TRIALS - 1));
+      // the core reset at its minimum and the ring's held longer
+      for (int trial = 0; trial < OVERLAP_LONG_TRIALS; trial++) begin
+        offset = 6.5 + 3.0 * real'(trial) / real'(OVERLAP_LONG_TRIALS - 1);
+        overlap_trial(OVERLAP_TRIALS + trial, offset, OVERLAP_AIM + trial, OVERLAP_LONG_RING_CYCLES, low, high);
+      end
+      check_counters("counters after the overlapping resets");
+      first_credit_sweep();
+      check_counters("counters after the core resets alone");
+    endtask
   endclass
 
 endpackage
--- a/tb/ldpc_tb_pkg.sv
+++ b/tb/ldpc_tb_pkg.sv
@@ -626,6 +626,31 @@
       repeat (count) @(posedge vif.clk);
     endtask
 
+    // last rise of ring_rst_n at the design's pins
+    real ring_released_at = 0.0;
+    longint unsigned ring_released_cycle = 0;
+
+    task watch_ring_release();
+      forever begin
+        wait (vif.pin_ring_rst_n === 1'b0);
+        wait (vif.pin_ring_rst_n === 1'b1);
+        ring_released_at = $realtime;
+        ring_released_cycle = cycle;
+      end
+    endtask
+
+    // time of a ring_clk edge after a given time, the first edge after it being 1
+    function real ring_edge_after(real from_ns, int number);
+      real first;
+      first = vif.ring_phase_ns + vif.ring_period_ns / 2.0;
+      return first + vif.ring_period_ns * ($floor((from_ns - first) / vif.ring_period_ns) + real'(number));
+    endfunction
+
+    // time of the clk edge nearest a given time
+    function real clk_edge_near(real at_ns);
+      return period_ns / 2.0 + period_ns * $floor((at_ns - period_ns / 2.0) / period_ns + 0.5);
+    endfunction
+
     function real mean_interval(int from);
       int last;
       last = first_beats.size() - 1;
