`timescale 1ns/1ps

package ldpc_cluster_env_pkg;
  import ldpc_tb_pkg::*;

  localparam int ENGINES = 8;
  localparam int NODES = ENGINES + 1;
  localparam int CORE_RESET_MIN = 16;
  localparam int RING_RESET_MIN = 8;
  localparam int WARM_UP = 24;

  class ldpc_cluster_env extends ldpc_env;
    real ring_period_ns = 10.03;
    int probe_every = 8;
    int sweep_offsets = 12;
    int sweep_step = 5;
    int ring_sweep_offsets = 4;

    function new(virtual ldpc_tb_pins vif, real period_ns, real ring_period_ns);
      super.new(vif, NODES, period_ns);
      this.ring_period_ns = ring_period_ns;
    endfunction

    // the combiner: a beat moves at an edge where cw_tvalid and cw_tready are both high
    task send(int set, int index, int gap_percent = 0, bit junk_tags = 1'b0);
      int last;
      bit with_tlast;
      logic [7:0] tag;
      index = index % cases.count(set);
      last = cases.last(set, index);
      with_tlast = !cases.tlast_missing(set, index);
      tag = new_tag();
      align_clk();
      for (int b = 0; b <= last; b++) begin
        while (b > 0 && ($urandom % 100) < gap_percent) begin
          vif.cw_tvalid <= 1'b0;
          vif.cw_tdata <= noise();
          vif.cw_tlast <= 1'($urandom);
          @(posedge vif.clk);
          if (abort) begin
            idle_inputs();
            return;
          end
        end
        vif.cw_tvalid <= 1'b1;
        vif.cw_tdata <= cases.beat(set, index, b);
        vif.cw_tlast <= (b == last) && with_tlast;
        vif.cw_tid <= (b == 0 || !junk_tags) ? tag : 8'($urandom);
        do begin
          @(posedge vif.clk);
          if (abort) begin
            idle_inputs();
            return;
          end
        end while (vif.cw_tready !== 1'b1);
        if (b == 0) begin
          accepted++;
          first_beats.push_back(cycle);
          board.expect_case(tag, set, index);
        end
      end
      idle_inputs();
    endtask

    task send_list(int set, int first, int number, int gap_percent = 0);
      for (int i = 0; i < number; i++) begin
        send(set, (first + i) % cases.count(set), gap_percent);
        if (abort) return;
      end
    endtask

    task send_background(int set, int first, int number, int gap_percent = 0);
      senders++;
      fork
        begin
          send_list(set, first, number, gap_percent);
          senders--;
        end
      join_none
    endtask

    // both resets are asynchronous at the pins; each falls and rises at a random point of a cycle
    task core_reset(int cycles);
      real offset;
      @(posedge vif.clk);
      offset = period_ns * (0.05 + 0.9 * real'($urandom % 1000) / 1000.0);
      #(offset);
      board.watching = 1'b0;
      abort = 1'b1;
      vif.rst_n = 1'b0;
      kick();
      repeat (cycles) @(posedge vif.clk);
      offset = period_ns * (0.05 + 0.9 * real'($urandom % 1000) / 1000.0);
      #(offset);
      vif.rst_n = 1'b1;
      kick();
      board.forget();
      accepted = 0;
      abort = 1'b0;
      board.watching = 1'b1;
      idle_inputs();
    endtask

    // headers are sent from the fifth ring edge after the rise
    task ring_reset(int cycles);
      real offset;
      @(posedge vif.ring_clk);
      offset = ring_period_ns * (0.05 + 0.9 * real'($urandom % 1000) / 1000.0);
      #(offset);
      ring.watching = 1'b0;
      vif.ring_rst_n = 1'b0;
      kick();
      ring.forget();
      vif.ring_in <= 8'h00;
      repeat (cycles) @(posedge vif.ring_clk);
      offset = ring_period_ns * (0.05 + 0.9 * real'($urandom % 1000) / 1000.0);
      #(offset);
      vif.ring_rst_n = 1'b1;
      kick();
      repeat (4) @(posedge vif.ring_clk);
      ring.watching = 1'b1;
    endtask

    task both_resets(int core_cycles, int ring_cycles);
      fork
        core_reset(core_cycles);
        ring_reset(ring_cycles);
      join
    endtask

    task start();
      vif.rst_n = 1'b0;
      vif.ring_rst_n = 1'b0;
      idle_inputs();
      start_agents();
      ring.wait_cycles(2 * RING_RESET_MIN);
      #(ring_period_ns * 0.3);
      vif.ring_rst_n = 1'b1;
      kick();
      @(posedge vif.clk);
      #(period_ns * 0.4);
      vif.rst_n = 1'b1;
      kick();
      repeat (4) @(posedge vif.ring_clk);
      ring.watching = 1'b1;
      monitors = 1'b1;
      board.watching = 1'b1;
      wait_engines(2000, "engines available after reset");
    endtask

    // the dispatcher shows every engine available once each has its credit
    task wait_engines(int limit, string what);
      logic [7:0] value;
      longint unsigned deadline;
      deadline = cycle + limit;
      value = 8'h00;
      while (value != 8'hFF && cycle < deadline) begin
        ring.read(0, REG_AVAILABLE, value);
      end
      if (value != 8'hFF)
        fail($sformatf("%s: AVAILABLE reads %02h", what, value));
    endtask

    task check_counters(string what);
      logic [7:0] value;
      int sum_accepted;
      int sum_flip;
      int sum_fa;
      int sum_failed;
      ring.wait_cycles(17);
      ring.expect_read(0, REG_COUNT_ACCEPTED, 8'(accepted), {what, ", cluster"});
      ring.expect_read(0, REG_COUNT_RESULTS, 8'(board.results_moved), {what, ", cluster"});
      ring.expect_read(0, REG_AVAILABLE, 8'hFF, {what, ", idle"});
      sum_accepted = 0;
      sum_flip = 0;
      sum_fa = 0;
      sum_failed = 0;
      for (int node = 1; node <= ENGINES; node++) begin
        ring.read(node, REG_COUNT_ACCEPTED, value);
        sum_accepted += value;
        ring.read(node, REG_COUNT_FLIP, value);
        sum_flip += value;
        ring.read(node, REG_COUNT_FA, value);
        sum_fa += value;
        ring.read(node, REG_COUNT_FAILED, value);
        sum_failed += value;
        ring.expect_read(node, REG_STATUS, 8'h00, {what, ", idle engine"});
      end
      if (8'(sum_accepted) != 8'(accepted))
        fail($sformatf("%s: engines accepted %0d in all, %0d moved at the pins", what, sum_accepted, accepted));
      if (8'(sum_flip) != 8'(board.results_flip) || 8'(sum_fa) != 8'(board.results_fa) ||
          8'(sum_failed) != 8'(board.results_failed))
        fail($sformatf("%s: engine counters %0d flip, %0d fa, %0d failed, results %0d, %0d, %0d", what,
                       sum_flip, sum_fa, sum_failed, board.results_flip, board.results_fa, board.results_failed));
    endtask

    // COUNT_ACCEPTED and COUNT_RESULTS of the cluster taken past 255 with zero-pass codewords, read at
    // 255 and again 5 past the wrap
    task run_counter_wrap();
      start();
      send_list(SET_CLEAN, 0, 255);
      board.drain(20000, "zero-pass codewords");
      check_counters("255 zero-pass codewords");
      send_list(SET_CLEAN, 255, 5);
      board.drain(20000, "zero-pass codewords");
      check_counters("260 zero-pass codewords");
      note($sformatf("counters past the wrap: %0d accepted, %0d results", accepted, board.results_moved));
    endtask

    task configure_all(logic [7:0] passes, logic [7:0] threshold, logic [7:0] iterations);
      for (int node = 1; node <= ENGINES; node++) configure(node, passes, threshold, iterations);
      settle_config();
    endtask

    task run_workload();
      int total = 48;
      start();
      for (int i = 0; i < total; i++) send(SET_WORKLOAD, i);
      board.drain(10000, "workload");
      note($sformatf("workload: %0d three-pass codewords, warm-up %0d, mean over the %0d intervals after it",
                     total, WARM_UP, total - 1 - WARM_UP));
      $display("FIGURE cycles_per_codeword %0.1f", mean_interval(WARM_UP));
      $display("FIGURE workload_start_ns %0.1f", real'(first_beats[WARM_UP]) * period_ns);
      $display("FIGURE workload_end_ns %0.1f", real'(first_beats[total - 1]) * period_ns);
      check_counters("workload counters");
    endtask

    task run_retry();
      start();
      // finite-alphabet work mixed into flip work at the full offered rate
      for (int i = 0; i < 24; i++) begin
        case (i % 4)
          0: send(SET_FA_CONVERGE, i / 4);
          1: send(SET_WORKLOAD, i);
          2: send((i % 8 == 2) ? SET_FA_FAIL : SET_FA_CONVERGE, 8 + i / 4);
          default: send(SET_MIXED, i);
        endcase
      end
      board.drain(100000, "retry");
      $display("FIGURE retry_cycles_per_codeword %0.1f", mean_interval(8));
      check_counters("retry counters");

      // every soft-read case in every engine, one of them unconverged
      for (int i = 0; i < cases.count(SET_FA_SOFT); i++) begin
        send_every_engine(SET_FA_SOFT, i);
        board.drain(100000, $sformatf("soft-read case %0d in every engine", i));
        note($sformatf("soft-read case %0d decoded in every engine", i));
      end
      check_counters("counters after finite-alphabet work in every engine");
    endtask

    // With every engine idle the dispatcher grants them in turn, so eight copies reach eight engines.
    // The engines' COUNT_ACCEPTED show that each took exactly one.
    task send_every_engine(int set, int index);
      logic [7:0] earlier [1:ENGINES];
      logic [7:0] after;
      for (int node = 1; node <= ENGINES; node++) ring.read(node, REG_COUNT_ACCEPTED, earlier[node]);
      repeat (ENGINES) send(set, index);
      ring.wait_cycles(17);
      for (int node = 1; node <= ENGINES; node++) begin
        ring.read(node, REG_COUNT_ACCEPTED, after);
        if (8'(after - earlier[node]) != 8'd1)
          fail($sformatf("engine %0d took %0d copies of set %s case %0d, not one", node - 1,
                         8'(after - earlier[node]), cases.names[set], index));
      end
    endtask

    task run_backpressure();
      longint unsigned stall_start;
      int count_before;
      start();

      // random stalls
      board.ready_percent = 30;
      send_list(SET_MIXED, 0, 16);
      board.drain(60000, "random stalls");
      board.ready_percent = 100;

      // res_tready low for thousands of cycles in the middle of a result
      send_background(SET_WORKLOAD, 0, 4);
      wait (senders == 0);
      send_background(SET_CLEAN, 0, 36);
      wait (board.beat_count > 20);
      board.hold_low = 1'b1;
      stall_start = cycle;
      wait_clk(8000);
      count_before = first_beats.size();
      wait_clk(2000);
      if (first_beats.size() != count_before)
        fail("the cluster still took codewords after 8000 cycles of res_tready low");
      note($sformatf("res_tready held low for %0d cycles, %0d codewords accepted", cycle - stall_start,
                     first_beats.size()));
      board.hold_low = 1'b0;
      wait (senders == 0);
      board.drain(40000, "long stall");
      check_counters("back-pressure counters");

      // in every engine: a result stalled in u_dec_out, a three-pass result waiting in u_dec_flip and the
      // next codeword's pass 1, whose decision writes must wait for the copy of that result
      board.hold_low = 1'b1;
      send_background(SET_WORKLOAD, 20, 3 * ENGINES);
      wait_clk(7000);
      board.hold_low = 1'b0;
      wait (senders == 0);
      board.drain(40000, "three-pass results behind a stalled one in every engine");
      check_counters("counters after the stall in every engine");
    endtask

    task run_framing();
      start();
      send(SET_CLEAN, 0);
      send(SET_WORKLOAD, 0);
      send(SET_CLEAN, 1);
      send(SET_CLEAN, 2, 30, 1'b1);
      send(SET_WORKLOAD, 1);
      send(SET_CLEAN, 3);
      for (int i = 0; i < cases.count(SET_TLAST_MISSING); i++) send(SET_TLAST_MISSING, i, 10, 1'b1);
      for (int i = 0; i < cases.count(SET_TLAST_EARLY); i++) send(SET_TLAST_EARLY, i, 10, 1'b1);
      for (int i = 0; i < cases.count(SET_STOP_RULE); i++) send(SET_STOP_RULE, i);
      board.drain(60000, "framing");
      check_counters("framing counters");
    endtask

    task run_ring();
      logic [7:0] value;
      start();

      // cluster node
      ring.expect_read(0, REG_ID, CLUSTER_ID, "cluster ID");
      ring.expect_read(0, REG_COUNT_ACCEPTED, 8'h00, "cluster COUNT_ACCEPTED after reset");
      ring.expect_read(0, REG_COUNT_RESULTS, 8'h00, "cluster COUNT_RESULTS after reset");
      for (int address = 1; address < 8; address++) begin
        ring.write(0, 8'(address), 8'h3C);
        ring.expect_read(0, 8'(address), 8'h00, "cluster unknown address");
      end
      ring.write(0, REG_ID, 8'h00);
      ring.expect_read(0, REG_ID, CLUSTER_ID, "cluster ID after a write");

      // one engine in full, every engine addressed apart
      register_checks(4);
      for (int node = 1; node <= ENGINES; node++) begin
        ring.expect_read(node, REG_ID, ENGINE_ID, $sformatf("engine %0d ID", node - 1));
        ring.write(node, REG_FA_ITERATIONS, 8'(node + 20));
      end
      for (int node = 1; node <= ENGINES; node++)
        ring.expect_read(node, REG_FA_ITERATIONS, 8'(node + 20), $sformatf("engine %0d FA_ITERATIONS", node - 1));

      // no node for node fields 9 to 15
      for (int node = NODES; node < 16; node++) ring.read(node, REG_ID, value);

      // frames back to back
      ring.send(1'b1, 4'd2, REG_FLIP_PASSES, 8'd7, 1'b0);
      ring.send(1'b0, 4'd2, REG_FLIP_PASSES, 8'h00, 1'b0);
      ring.send(1'b0, 4'd3, REG_FLIP_PASSES, 8'h00);
      ring.settle(value);
      ring.settle(value);
      if (value !== 8'd7) fail($sformatf("a read straight behind a write returned %02h", value));
      ring.settle(value);
      if (value !== 8'd5) fail($sformatf("the next engine's FLIP_PASSES reads %02h", value));

      // traffic on other settings, then on the reset values again
      configure_all(CONFIG_PASSES, CONFIG_THRESHOLD, CONFIG_ITERATIONS);
      send_list(SET_CONFIG, 0, cases.count(SET_CONFIG));
      board.drain(20000, "changed settings");
      check_counters("counters, changed settings");

      configure_all(8'd5, 8'd3, 8'd10);
      send_list(SET_WORKLOAD, 10, 8);
      board.drain(10000, "settings restored");
      ring.expect_read(0, REG_COUNT_ACCEPTED, 8'(accepted), "cluster COUNT_ACCEPTED");
      ring.expect_read(0, REG_COUNT_RESULTS, 8'(board.results_moved), "cluster COUNT_RESULTS");
    endtask

    // the cluster works again: a codeword offered from the first cycle after the release gives its result
    task probe(string what);
      fork
        ready_after_release(what);
      join_none
      send(SET_CLEAN, 5);
      board.drain(4000, what);
    endtask

    // cw_tready is high within 8 cycles of the release
    task ready_after_release(string what);
      int waited;
      waited = 0;
      while (vif.cw_tready !== 1'b1 && waited <= 8) begin
        @(posedge vif.clk);
        waited++;
      end
      if (waited > 8)
        fail($sformatf("%s: cw_tready still low 8 cycles after the release", what));
    endtask

    task wait_first_beat();
      int count_before;
      count_before = first_beats.size();
      while (first_beats.size() == count_before) @(posedge vif.clk);
    endtask

    task run_resets();
      logic [7:0] value;
      start();

      // core reset alone in mid-traffic; ring writes land and are used after it
      send_background(SET_MIXED, 0, 30);
      wait_clk(2500);
      fork
        core_reset(200);
        begin
          ring.wait_cycles(2);
          for (int node = 1; node <= 2; node++) ring.write(node, REG_FLIP_THRESHOLD, CONFIG_THRESHOLD);
        end
      join
      probe("first codeword after a core reset");
      for (int node = 3; node <= ENGINES; node++) ring.write(node, REG_FLIP_THRESHOLD, CONFIG_THRESHOLD);
      for (int node = 1; node <= ENGINES; node++) ring.write(node, REG_FLIP_PASSES, CONFIG_PASSES);
      for (int node = 1; node <= ENGINES; node++) ring.write(node, REG_FA_ITERATIONS, CONFIG_ITERATIONS);
      settle_config();
      send_list(SET_CONFIG, 0, cases.count(SET_CONFIG));
      board.drain(20000, "settings written during a core reset");
      check_counters("counters after a core reset");

      // ring reset alone in mid-traffic: decoding goes on, the reset values follow
      send_background(SET_CLEAN, 0, 12);
      wait_clk(600);
      fork
        ring.send(1'b0, 4'd5, REG_COUNT_ACCEPTED, 8'h00);
      join_none
      // the frame is still in the ring when the reset falls, and is lost
      ring.wait_cycles(4);
      ring_reset(RING_RESET_MIN);
      ring.expect_read(0, REG_ID, CLUSTER_ID, "cluster ID at the first header after a ring reset");
      ring.expect_read(8, REG_FLIP_PASSES, 8'd5, "FLIP_PASSES after a ring reset");
      wait (senders == 0);
      board.drain(20000, "traffic across a ring reset");
      settle_config();
      send_list(SET_WORKLOAD, 0, 8);
      board.drain(8000, "reset values after a ring reset");
      check_counters("counters after a ring reset");

      // each reset at its minimum length, alone and together
      core_reset(CORE_RESET_MIN);
      probe("core reset at its minimum");
      ring_reset(RING_RESET_MIN);
      ring.expect_read(0, REG_ID, CLUSTER_ID, "ring reset at its minimum");
      both_resets(CORE_RESET_MIN, RING_RESET_MIN);
      probe("both resets at their minimum");

      // a core reset while the ring is in reset; the cluster works once the ring is back
      fork
        core_reset(CORE_RESET_MIN);
        begin
          @(posedge vif.ring_clk);
          #(ring_period_ns * 0.3);
          ring.watching = 1'b0;
          vif.ring_rst_n = 1'b0;
          kick();
          ring.forget();
          ring.wait_cycles(40);
          #(ring_period_ns * 0.6);
          vif.ring_rst_n = 1'b1;
          kick();
          repeat (4) @(posedge vif.ring_clk);
          ring.watching = 1'b1;
        end
      join
      probe("core reset under a ring reset");

      // from random states of traffic
      for (int trial = 0; trial < 3; trial++) begin
        send_background(SET_MIXED, 10 * trial, 12, 10);
        board.ready_percent = 50;
        wait_clk(300 + $urandom % 2500);
        board.ready_percent = 100;
        both_resets(CORE_RESET_MIN, RING_RESET_MIN);
        probe($sformatf("both resets from traffic, trial %0d", trial));
      end

      // a core reset in each cycle of an ingress transfer; every cut checks the port rules and the
      // ready after the release, and every eighth a whole codeword after it
      for (int cut = 0; cut <= BEATS + 1; cut++) begin
        fork
          send(SET_WORKLOAD, cut);
        join_none
        wait_first_beat();
        wait_clk(cut);
        core_reset(CORE_RESET_MIN);
        if (cut % probe_every == 0 || cut == BEATS + 1) probe($sformatf("core reset at beat %0d", cut));
        else ready_after_release($sformatf("core reset at beat %0d", cut));
      end

      // core reset at clk offsets from a ring edge, over more than one handshake period;
      // the probe converges in one pass only with the ring's threshold of 4
      configure_all(CONFIG_PASSES, CONFIG_THRESHOLD, CONFIG_ITERATIONS);
      for (int offset = 0; offset < sweep_offsets; offset++) begin
        @(posedge vif.ring_clk);
        wait_clk(offset * sweep_step);
        core_reset(CORE_RESET_MIN);
        send(SET_CONFIG, 2);
        board.drain(4000, $sformatf("core reset %0d cycles after a ring edge", offset * sweep_step));
      end

      // ring reset in ring cycles of a transfer; the reset values must follow
      for (int offset = 0; offset < ring_sweep_offsets; offset++) begin
        for (int node = 1; node <= ENGINES; node++) ring.write(node, REG_FLIP_PASSES, CONFIG_PASSES);
        ring.wait_cycles(offset);
        ring_reset(RING_RESET_MIN);
        settle_config();
        send_list(SET_WORKLOAD, 8 * offset, ENGINES);
        board.drain(8000, $sformatf("ring reset %0d ring cycles into a transfer", offset));
      end
      check_counters("counters after the sweeps");
    endtask

    // one engine free, two codewords back to back for it
    task run_one_engine();
      logic [7:0] value;
      int ones;
      start();
      // two long codewords in each engine leave both slots held; the last engine keeps one free
      for (int i = 0; i < 2 * ENGINES - 1; i++) send(SET_FA_CONVERGE, i);
      wait_clk(600);
      ring.read(0, REG_AVAILABLE, value);
      ones = 0;
      for (int e = 0; e < ENGINES; e++) ones += value[e];
      note($sformatf("AVAILABLE reads %02h before the back-to-back pair", value));
      if (ones != 1)
        fail($sformatf("the setup left %0d engines available, not one (AVAILABLE %02h)", ones, value));
      send(SET_CLEAN, 6);
      send(SET_CLEAN, 7);
      send(SET_WORKLOAD, 3);
      ring.read(0, REG_AVAILABLE, value);
      board.drain(80000, "one free engine");
      check_counters("one free engine counters");
    endtask

    // every engine sends while res_tready toggles
    task run_egress_stall();
      int periods [3] = '{2, 3, 0};
      start();
      foreach (periods[p]) begin
        board.hold_low = 1'b1;
        send_list(SET_CLEAN, 0, ENGINES);
        send_list(SET_WORKLOAD, 8 * p, ENGINES);
        wait_clk(2000);
        board.hold_low = 1'b0;
        board.toggle_period = periods[p];
        board.ready_percent = 50;
        board.drain(40000, $sformatf("results under res_tready toggling every %0d", periods[p]));
      end
      board.toggle_period = 0;
      board.ready_percent = 100;
      check_counters("egress stall counters");
    endtask
  endclass

endpackage
