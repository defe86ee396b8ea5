`timescale 1ns/1ps

package ldpc_engine_env_pkg;
  import ldpc_tb_pkg::*;

  localparam int CORE_RESET_MIN = 8;
  localparam int RING_RESET_MIN = 4;
  localparam int WARM_UP = 4;
  // a finite-alphabet iteration with no flip traffic, 3,446 to 3,600 cycles in the latency bench
  localparam int FA_ITERATION_MIN = 3400;
  localparam int FA_ITERATION_MAX = 3700;
  // the specification's bound from the stage's done to the start of its result's copy, and the copy
  localparam int FA_RESULT_WAIT = 1040;
  localparam int COPY_TO_BEAT = 140;

  // registers that the engine_ring_reset set was decoded with before each ring reset
  localparam logic [7:0] PROGRAMMED_PASSES = 8'd2;
  localparam logic [7:0] PROGRAMMED_THRESHOLD = 8'd2;
  localparam logic [7:0] PROGRAMMED_ITERATIONS = 8'd3;
  // flip pass 1 of a codeword alone in the engine, in cycles after its first beat, as measured
  localparam int PASS_ONE_START = 132;
  localparam int PASS_ONE_END = 1295;

  localparam int SET_RING_RESET = SETS;

  // the engine's own case set, numbered after the shared ones
  class ldpc_engine_cases extends ldpc_cases;
    string own_name = "engine_ring_reset";
    logic [191:0] own_beats [0:ROOM*BEATS-1];
    logic [127:0] own_results [0:ROOM*RESULT_BEATS-1];
    logic [39:0] own_meta [0:ROOM-1];
    int own_count = 0;

    function new();
      super.new();
      for (int i = 0; i < ROOM; i++) own_meta[i] = '1;
      $readmemh({"tests/cases/", own_name, ".meta.hex"}, own_meta);
      $readmemh({"tests/cases/", own_name, ".beats.hex"}, own_beats);
      $readmemh({"tests/cases/", own_name, ".result.hex"}, own_results);
      while (own_count < ROOM && own_meta[own_count] !== 40'hFF_FFFF_FFFF) own_count++;
      if (own_count == 0) fail($sformatf("case set %s is empty or unreadable", own_name));
    endfunction

    virtual function int count(int set);
      return (set < SETS) ? super.count(set) : own_count;
    endfunction

    virtual function logic [191:0] beat(int set, int index, int number);
      return (set < SETS) ? super.beat(set, index, number) : own_beats[index * BEATS + number];
    endfunction

    virtual function logic [127:0] result(int set, int index, int number);
      return (set < SETS) ? super.result(set, index, number) : own_results[index * RESULT_BEATS + number];
    endfunction

    virtual function logic [15:0] user(int set, int index);
      return (set < SETS) ? super.user(set, index) : own_meta[index][31:16];
    endfunction

    virtual function int last(int set, int index);
      return (set < SETS) ? super.last(set, index) : int'(own_meta[index][15:8]);
    endfunction

    virtual function bit tlast_missing(int set, int index);
      return (set < SETS) ? super.tlast_missing(set, index) : own_meta[index][32];
    endfunction

    virtual function string name(int set);
      return (set < SETS) ? super.name(set) : own_name;
    endfunction
  endclass

  class ldpc_engine_env extends ldpc_env;
    bit credit_armed = 1'b1;
    longint unsigned accept_times [$];
    bit reset_low = 1'b0;
    int sweep_offsets = 64;
    bit stream_stop = 1'b0;
    int stream_count = 0;

    function new(virtual ldpc_tb_pins vif, real period_ns);
      ldpc_engine_cases engine_cases;
      super.new(vif, 1, period_ns);
      engine_cases = new();
      cases = engine_cases;
      board.cases = engine_cases;
    endfunction

    task watch_credit();
      forever begin
        @(posedge vif.clk);
        if (vif.cw_tready === 1'b0) credit_armed = 1'b1;
      end
    endtask

    // one codeword under the credit; returns after its last beat or when a reset cuts it
    task send(int set, int index, int gap_percent = 0, bit junk_tags = 1'b0, bit eager = 1'b0);
      int last;
      bit with_tlast;
      logic [7:0] tag;
      longint unsigned moved;
      index = index % cases.count(set);
      last = cases.last(set, index);
      with_tlast = !cases.tlast_missing(set, index);
      tag = new_tag();
      align_clk();

      // an eager codeword holds its first beat valid before the credit
      while (!eager && !(credit_armed && vif.cw_tready === 1'b1)) begin
        if (abort) return;
        @(posedge vif.clk);
      end

      vif.cw_tvalid <= 1'b1;
      vif.cw_tdata <= cases.beat(set, index, 0);
      vif.cw_tlast <= (last == 0) && with_tlast;
      vif.cw_tid <= tag;
      do begin
        @(posedge vif.clk);
        if (abort) begin
          idle_inputs();
          return;
        end
      end while (!(vif.cw_tready === 1'b1 && (credit_armed || !eager)));

      credit_armed = 1'b0;
      accepted++;
      accept_times.push_back(cycle);
      moved = cycle;
      first_beats.push_back(cycle);
      board.expect_case(tag, set, index);

      for (int b = 1; b <= last || cycle < moved + 2; b++) begin
        if (b <= last) begin
          while (($urandom % 100) < gap_percent) begin
            vif.cw_tvalid <= 1'b0;
            vif.cw_tdata <= noise();
            vif.cw_tlast <= 1'($urandom);
            @(posedge vif.clk);
            check_credit_drop(moved);
            if (abort) begin
              idle_inputs();
              return;
            end
          end
          vif.cw_tvalid <= 1'b1;
          vif.cw_tdata <= cases.beat(set, index, b);
          vif.cw_tlast <= (b == last) && with_tlast;
          vif.cw_tid <= junk_tags ? 8'($urandom) : tag;
        end else begin
          idle_inputs();
        end
        @(posedge vif.clk);
        check_credit_drop(moved);
        if (abort) begin
          idle_inputs();
          return;
        end
      end
      idle_inputs();
    endtask

    // the credit may still be high at the edge of the second beat, never later
    function void check_credit_drop(longint unsigned moved);
      if (cycle == moved + 2 && vif.cw_tready !== 1'b0 && !reset_low)
        fail("cw_tready still high two edges after the first beat moved");
    endfunction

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

    // resets, driven as the cluster's registered copies are; each returns at the edge that releases
    // it, so the caller's next access falls in the first cycle after the reset
    task core_reset(int cycles);
      @(posedge vif.clk);
      board.watching = 1'b0;
      vif.rst_n <= 1'b0;
      reset_low = 1'b1;
      abort = 1'b1;
      idle_inputs();
      repeat (cycles) @(posedge vif.clk);
      vif.rst_n <= 1'b1;
      board.forget();
      accepted = 0;
      accept_times.delete();
      credit_armed = 1'b1;
      abort = 1'b0;
      board.watching = 1'b1;
      fork
        begin
          @(posedge vif.clk);
          reset_low = 1'b0;
        end
      join_none
    endtask

    // a header is handled from the second edge after the first one that samples the release
    task ring_reset(int cycles);
      @(posedge vif.ring_clk);
      ring.watching = 1'b0;
      vif.ring_rst_n <= 1'b0;
      ring.forget();
      vif.ring_in <= 8'h00;
      repeat (cycles) @(posedge vif.ring_clk);
      vif.ring_rst_n <= 1'b1;
      repeat (2) @(posedge vif.ring_clk);
      ring.watching = 1'b1;
    endtask

    task both_resets(int core_cycles, int ring_cycles);
      fork
        core_reset(core_cycles);
        ring_reset(ring_cycles);
      join
    endtask

    task wait_credit(int limit, string what);
      int waited = 0;
      while (vif.cw_tready !== 1'b1 && waited < limit) begin
        @(posedge vif.clk);
        waited++;
      end
      if (vif.cw_tready !== 1'b1)
        fail($sformatf("%s: no credit within %0d cycles", what, limit));
    endtask

    task start();
      vif.rst_n = 1'b0;
      vif.ring_rst_n = 1'b0;
      idle_inputs();
      start_agents();
      fork
        watch_credit();
      join_none
      ring.wait_cycles(2 * RING_RESET_MIN);
      vif.ring_rst_n <= 1'b1;
      @(posedge vif.clk);
      vif.rst_n <= 1'b1;
      @(posedge vif.ring_clk);
      ring.watching = 1'b1;
      @(posedge vif.clk);
      monitors = 1'b1;
      board.watching = 1'b1;
      wait_credit(400, "first credit after reset");
    endtask

    task check_counters(string what);
      // a status read is at most 16 ring cycles old
      ring.wait_cycles(17);
      ring.expect_read(0, REG_COUNT_ACCEPTED, 8'(accepted), what);
      ring.expect_read(0, REG_COUNT_FLIP, 8'(board.results_flip), what);
      ring.expect_read(0, REG_COUNT_FA, 8'(board.results_fa), what);
      ring.expect_read(0, REG_COUNT_FAILED, 8'(board.results_failed), what);
      ring.expect_read(0, REG_STATUS, 8'h00, {what, ", idle"});
    endtask

    task run_workload();
      int total = 14;
      start();
      for (int i = 0; i < total; i++) send(SET_WORKLOAD, i);
      board.drain(8000, "workload");
      note($sformatf("workload: %0d three-pass codewords, warm-up %0d, mean over the %0d intervals after it",
                     total, WARM_UP, total - 1 - WARM_UP));
      $display("FIGURE cycles_per_codeword %0.1f", mean_interval(WARM_UP));
      $display("FIGURE workload_start_ns %0.1f", real'(first_beats[WARM_UP]) * period_ns);
      $display("FIGURE workload_end_ns %0.1f", real'(first_beats[total - 1]) * period_ns);
      check_counters("workload counters");
    endtask

    // finite-alphabet work interleaved with flip work, sent as fast as the credit allows
    task retry_stream(string what);
      send(SET_FA_CONVERGE, 0);
      send(SET_WORKLOAD, 20);
      send(SET_FA_FAIL, 0);
      send(SET_WORKLOAD, 21);
      send(SET_FA_CONVERGE, 1);
      send(SET_FA_CONVERGE, 2);
      send(SET_WORKLOAD, 22);
      send(SET_FA_CONVERGE, 3);
      send(SET_MIXED, 0);
      send(SET_FA_CONVERGE, 4);
      board.drain(60000, what);
    endtask

    // A finished finite-alphabet result waits behind at most two copies, the one under way and one
    // queued flip-stage result, however many flip-stage results follow. Zero-pass results wait behind
    // a stalled result while the stage ends, and more keep coming once res_tready is back. The stage's
    // done is taken no earlier than the first STATUS read that shows it idle. A stream of zero-pass
    // codewords also holds the stage's channel reads back, so it runs only while results are stalled.
    task fa_result_wait();
      logic [7:0] value;
      int fa_tag;
      int ahead;
      int released;
      longint unsigned from;
      board.hold_low = 1'b1;
      send(SET_FA_CONVERGE, 10);
      fa_tag = int'(next_tag) - 1;
      stream_stop = 1'b0;
      stream_count = 0;
      senders++;
      fork
        begin
          while (!stream_stop) begin
            send(SET_CLEAN, stream_count % cases.count(SET_CLEAN));
            stream_count++;
          end
          senders--;
        end
      join_none

      from = cycle;
      value = 8'h00;
      while (value[1] !== 1'b1 && cycle < from + 20000) ring.read(0, REG_STATUS, value);
      if (value[1] !== 1'b1) fail("result wait: the finite-alphabet stage never showed busy");
      while (value[1] !== 1'b0 && cycle < from + 80000) ring.read(0, REG_STATUS, value);
      if (value[1] !== 1'b0) fail("result wait: the finite-alphabet stage never showed idle");
      released = board.order.size();
      board.hold_low = 1'b0;
      from = cycle;
      while (board.pending[fa_tag] && cycle < from + 4 * FA_RESULT_WAIT) @(posedge vif.clk);
      stream_stop = 1'b1;
      wait (senders == 0);
      board.drain(20000, "finite-alphabet result behind zero-pass results");
      ahead = 0;
      for (int i = released; i < board.order.size() && int'(board.order[i]) != fa_tag; i++) ahead++;
      if (ahead > 3)
        fail($sformatf("result wait: %0d flip-stage results left after the stage's done and before its result", ahead));
      else
        note($sformatf("result wait: %0d flip-stage results left after the stage's done and before its result, %0d zero-pass codewords sent",
                       ahead, stream_count));
    endtask

    task run_retry();
      int from;
      start();
      fork
        sample_status(0);
      join_none
      retry_stream("retry, weights 0x11");
      sampling = 1'b0;
      $display("FIGURE retry_cycles_per_codeword %0.1f", mean_interval(2));
      if (status_seen[3:0] != 4'hF)
        fail($sformatf("STATUS never showed both stages busy and both slots held in retry traffic (seen %02h)",
                       status_seen));
      check_counters("retry counters");

      // the finite-alphabet cases that the stream leaves out
      for (int i = 5; i < cases.count(SET_FA_CONVERGE); i++) send(SET_FA_CONVERGE, i);
      for (int i = 1; i < cases.count(SET_FA_FAIL); i++) send(SET_FA_FAIL, i);
      board.drain(120000, "remaining finite-alphabet cases");
      check_counters("counters after the finite-alphabet cases");

      // a failing codeword followed at once by a waiting one, which then fails while the stage is busy
      send(SET_FA_CONVERGE, 8);
      send(SET_WORKLOAD, 23);
      send(SET_FA_CONVERGE, 9);
      send(SET_FA_CONVERGE, 11);
      send(SET_WORKLOAD, 24);
      board.drain(60000, "failing codewords back to back");

      fa_result_wait();
      check_counters("counters after the result wait");

      ring.write(0, REG_ARB_WEIGHTS, 8'h41);
      ring.expect_read(0, REG_ARB_WEIGHTS, 8'h41, "arbiter weights");
      settle_config();
      from = first_beats.size();
      retry_stream("retry, weights 0x41");
      $display("FIGURE retry_cycles_per_codeword_weights41 %0.1f", mean_interval(from + 2));
      check_counters("retry counters, weights 0x41");
    endtask

    // Every counter is taken past 255: zero-pass codewords for COUNT_ACCEPTED and COUNT_FLIP, then
    // codewords that converge in the finite-alphabet stage, then codewords that it stops unconverged.
    // The counters are read at 255 and again 5 past the wrap.
    task wrap_set(int set, string what);
      for (int i = 0; i < 255; i++) send(set, i);
      board.drain(200000, what);
      check_counters({what, ", 255 codewords"});
      for (int i = 255; i < 260; i++) send(set, i);
      board.drain(200000, what);
      check_counters({what, ", 260 codewords"});
    endtask

    task run_counter_wrap();
      start();
      wrap_set(SET_CLEAN, "zero-pass codewords");
      note($sformatf("counters past the wrap: %0d accepted, %0d flip-stage results", accepted, board.results_flip));
      wrap_set(SET_FA_CONVERGE, "finite-alphabet codewords");
      wrap_set(SET_FA_FAIL, "unconverged codewords");
      note($sformatf("counters past the wrap: %0d accepted, %0d flip, %0d finite-alphabet, %0d failed", accepted,
                     board.results_flip, board.results_fa, board.results_failed));
    endtask

    task run_backpressure();
      longint unsigned stall_start;
      int count_before;
      int flip_tag;
      int fa_tag;
      int flip_place;
      int fa_place;
      start();

      // random stalls on mixed traffic
      board.ready_percent = 35;
      send_list(SET_MIXED, 0, 12);
      board.drain(80000, "random stalls");
      board.ready_percent = 100;

      // res_tready low for thousands of cycles in the middle of a result
      send_background(SET_MIXED, 12, 8);
      wait (board.beat_count > 20);
      board.hold_low = 1'b1;
      stall_start = cycle;
      wait_clk(6000);
      count_before = first_beats.size();
      wait_clk(2000);
      if (first_beats.size() != count_before)
        fail("the engine still took codewords after 6000 cycles of res_tready low");
      note($sformatf("res_tready held low for %0d cycles with %0d codewords accepted",
                     cycle - stall_start, first_beats.size()));
      board.hold_low = 1'b0;
      wait (senders == 0);
      board.drain(80000, "long stall");

      // a flip result and a finite-alphabet result ready together behind a waiting result
      board.hold_low = 1'b1;
      send(SET_CLEAN, 0);
      send(SET_FA_CONVERGE, 5);
      fa_tag = int'(next_tag) - 1;
      send(SET_WORKLOAD, 30);
      flip_tag = int'(next_tag) - 1;
      wait_clk(20000);
      board.order.delete();
      board.hold_low = 1'b0;
      board.drain(4000, "flip and finite-alphabet results together");
      flip_place = -1;
      fa_place = -1;
      foreach (board.order[i]) begin
        if (int'(board.order[i]) == flip_tag) flip_place = i;
        if (int'(board.order[i]) == fa_tag) fa_place = i;
      end
      if (flip_place < 0 || fa_place < 0 || flip_place > fa_place)
        fail($sformatf("the flip result did not leave before the finite-alphabet result, order %p", board.order));
      check_counters("back-pressure counters");

      // behind a stalled result: a finite-alphabet result waiting in u_dec_fa, then a three-pass result
      // waiting in u_dec_flip and two zero-pass results holding both slots
      board.hold_low = 1'b1;
      send(SET_CLEAN, 5);
      send(SET_FA_CONVERGE, 0);
      wait_stages_idle(20000, "finite-alphabet result behind a stalled one");
      send(SET_WORKLOAD, 31);
      send(SET_CLEAN, 6);
      send(SET_CLEAN, 7);
      wait_clk(400);
      if (vif.cw_tready === 1'b1) fail("credit given while two zero-pass results hold both slots");
      board.order.delete();
      board.hold_low = 1'b0;
      board.drain(6000, "four results queued behind a stalled one");
      if (board.order.size() != 5)
        fail($sformatf("%0d of 5 results left after the stall, order %p", board.order.size(), board.order));
      check_counters("counters after four queued results");

      tie_search();
      check_counters("counters after the completion search");
    endtask

    // both stages idle in STATUS
    task wait_stages_idle(int limit, string what);
      logic [7:0] value;
      longint unsigned from;
      from = cycle;
      value = 8'hFF;
      while (value[1:0] !== 2'b00 && cycle < from + longint'(limit)) ring.read(0, REG_STATUS, value);
      if (value[1:0] !== 2'b00) fail($sformatf("%s: STATUS still shows a stage busy after %0d cycles", what, limit));
    endtask

    // codeword A goes to the finite-alphabet stage, B is a three-pass codeword sent a given number
    // of cycles after A's first beat; returns whether B's result left first
    task tie_trial(int fa_case, int offset, output bit flip_first);
      longint unsigned first;
      int fa_tag;
      int flip_tag;
      send(SET_FA_CONVERGE, fa_case);
      fa_tag = int'(next_tag) - 1;
      first = first_beats[first_beats.size() - 1];
      while (cycle < first + longint'(offset)) @(posedge vif.clk);
      send(SET_WORKLOAD, 33 + offset % 20);
      flip_tag = int'(next_tag) - 1;
      board.order.delete();
      board.drain(40000, $sformatf("completion search, offset %0d", offset));
      flip_first = board.order.size() == 2 && int'(board.order[0]) == flip_tag;
    endtask

    // A flip result and a finite-alphabet result completing together cannot be aimed at from the
    // ports, so the offset of B is searched until the order of the two results swaps; trials on both
    // sides of the swap then run with the two completions at most a few cycles apart.
    task tie_search();
      int fa_case;
      int low;
      int high;
      int middle;
      bit flip_first;
      fa_case = 0;
      for (int i = 0; i < cases.count(SET_FA_CONVERGE); i++)
        if (cases.user(SET_FA_CONVERGE, i)[7:0] == 8'd5) fa_case = i;
      low = 0;
      high = 20000;
      tie_trial(fa_case, low, flip_first);
      if (!flip_first) fail("completion search: the flip result did not come first at the lowest offset");
      tie_trial(fa_case, high, flip_first);
      if (flip_first) fail("completion search: the finite-alphabet result did not come first at the highest offset");
      while (high - low > 1) begin
        middle = (low + high) / 2;
        tie_trial(fa_case, middle, flip_first);
        if (flip_first) low = middle;
        else high = middle;
      end
      for (int offset = low - 2; offset <= high + 2; offset++) tie_trial(fa_case, offset, flip_first);
      note($sformatf("completion search: the result order swaps between offsets %0d and %0d", low, high));
    endtask

    // beats outside a codeword and without the credit are ignored
    task junk_without_credit(int cycles);
      align_clk();
      for (int i = 0; i < cycles; i++) begin
        vif.cw_tvalid <= 1'b1;
        vif.cw_tdata <= noise();
        vif.cw_tlast <= 1'($urandom);
        vif.cw_tid <= 8'($urandom);
        @(posedge vif.clk);
        if (vif.cw_tready === 1'b1) begin
          fail("the credit rose within 40 cycles of a three-pass codeword's last beat");
          break;
        end
      end
      idle_inputs();
    endtask

    task run_framing();
      start();

      // error-free codewords first after reset and in mid-traffic
      send(SET_CLEAN, 0);
      send(SET_WORKLOAD, 0);
      send(SET_CLEAN, 1);
      send(SET_CLEAN, 2);
      send(SET_WORKLOAD, 1);
      junk_without_credit(40);
      send(SET_CLEAN, 3, 30, 1'b1);
      board.drain(20000, "error-free codewords");

      // missing cw_tlast, then a good codeword back to back; a late cw_tlast
      for (int i = 0; i < cases.count(SET_TLAST_MISSING); i++) send(SET_TLAST_MISSING, i, 10, 1'b1);

      // early cw_tlast, the shortest a single beat
      for (int i = 0; i < cases.count(SET_TLAST_EARLY); i++) send(SET_TLAST_EARLY, i, 10, 1'b1);

      // codewords that the layer parities alone would stop an iteration early
      for (int i = 0; i < cases.count(SET_STOP_RULE); i++) send(SET_STOP_RULE, i);
      board.drain(150000, "framing");
      check_counters("framing counters");
    endtask

    task run_ring();
      logic [7:0] value;
      start();
      register_checks(0);
      check_counters("counters after reset");
      for (int address = REG_COUNT_ACCEPTED; address <= REG_STATUS; address++) begin
        ring.write(0, 8'(address), 8'h5A);
        ring.expect_read(0, 8'(address), 8'h00, "read-only register after a write");
      end

      // frames for other nodes pass untouched
      ring.write(1, REG_FLIP_PASSES, 8'd9);
      ring.write(15, REG_FLIP_THRESHOLD, 8'd1);
      ring.read(3, REG_ID, value);
      ring.expect_read(0, REG_FLIP_PASSES, 8'd5, "after a write to node 1");
      ring.expect_read(0, REG_FLIP_THRESHOLD, 8'd3, "after a write to node 15");

      // a read straight behind a write, no idle byte between
      ring.send(1'b1, 4'd0, REG_FA_ITERATIONS, 8'd7, 1'b0);
      ring.send(1'b0, 4'd0, REG_FA_ITERATIONS, 8'h00);
      ring.settle(value);
      ring.settle(value);
      if (value !== 8'd7) fail($sformatf("a read straight behind a write returned %02h", value));

      // traffic on the reset values, then on other settings, then back
      configure(0, 8'd5, 8'd3, 8'd10);
      settle_config();
      fork
        sample_status(0);
      join_none
      send_list(SET_WORKLOAD, 40, 2);
      send(SET_FA_CONVERGE, 6);
      board.drain(30000, "reset values");
      sampling = 1'b0;
      check_counters("counters, reset values");
      if (status_seen[1:0] != 2'b11 || status_seen[3:2] == 2'b00)
        fail($sformatf("STATUS never showed both stages busy and a slot held (seen %02h)", status_seen));

      lowered_limit(1);

      configure(0, CONFIG_PASSES, CONFIG_THRESHOLD, CONFIG_ITERATIONS);
      settle_config();
      send_list(SET_CONFIG, 0, cases.count(SET_CONFIG));
      board.drain(60000, "changed settings");
      check_counters("counters, changed settings");

      configure(0, 8'd5, 8'd3, 8'd10);
      settle_config();
      send_list(SET_WORKLOAD, 42, 2);
      board.drain(10000, "settings restored");
      check_counters("counters, settings restored");
    endtask

    // FA_ITERATIONS drops from 10 to 2 while a codeword that never converges is in its third or fourth
    // iteration. The value may apply to that codeword or a later one, so the codeword stops unconverged
    // after 3 to 10 iterations, and its result must leave within the time of 10.
    task lowered_limit(int index);
      logic [7:0] value;
      longint unsigned started;
      longint unsigned written;
      int tag;
      int waited;
      int results_before;
      send(SET_FA_FAIL, index);
      tag = int'(next_tag) - 1;

      // hand-over seen in STATUS, sampled at most 16 ring cycles earlier
      value = 8'h00;
      waited = 0;
      while (value[1] !== 1'b1 && waited < 20000) begin
        ring.read(0, REG_STATUS, value);
        waited = int'(cycle - first_beats[first_beats.size() - 1]);
      end
      if (value[1] !== 1'b1) begin
        fail("lowered limit: the finite-alphabet stage never showed busy");
        return;
      end
      started = cycle - longint'(16.0 * 10.03 / period_ns);
      while (cycle < started + 2 * FA_ITERATION_MAX + 200) @(posedge vif.clk);
      board.early_stop_from[tag] = 3;
      ring.write(0, REG_FA_ITERATIONS, 8'd2);
      written = cycle;
      if (written > started + 3 * FA_ITERATION_MIN)
        fail("lowered limit: the write came after the third iteration");
      results_before = board.results;
      board.drain(int'(started + 10 * FA_ITERATION_MAX + 600 - cycle), "finite-alphabet limit lowered mid-codeword");
      if (board.results > results_before)
        note($sformatf("lowered limit: result %0d cycles after the hand-over, %0d after the write",
                       board.first_beat_cycle - started, board.first_beat_cycle - written));
      ring.write(0, REG_FA_ITERATIONS, 8'd10);
      settle_config();
      check_counters("counters after the lowered limit");
    endtask

    // the engine works again: credit and one codeword
    task probe(string what, bit eager = 1'b0);
      send(SET_CLEAN, 4, 0, 1'b0, eager);
      board.drain(3000, what);
    endtask

    // a status read is sampled at most 16 ring cycles before its data byte passes the node
    task expect_recent_count(longint unsigned times [$], string what);
      logic [7:0] value;
      longint unsigned sent;
      int oldest;
      int newest;
      sent = cycle;
      ring.read(0, REG_COUNT_ACCEPTED, value);
      oldest = 0;
      newest = 0;
      foreach (times[i]) begin
        if (times[i] + longint'(17.0 * 10.03 / period_ns) < sent) oldest++;
        if (times[i] <= cycle) newest++;
      end
      if (int'(value) < oldest || int'(value) > newest)
        fail($sformatf("%s: %0d, expected %0d to %0d", what, value, oldest, newest));
    endtask

    task wait_first_beat();
      int count_before;
      count_before = first_beats.size();
      while (first_beats.size() == count_before) @(posedge vif.clk);
    endtask

    task run_resets();
      logic [7:0] value;
      start();

      // core reset alone in mid-traffic; the ring goes on and its writes land
      send_background(SET_MIXED, 20, 6);
      wait_clk(3000);
      fork
        core_reset(200);
        begin
          ring.wait_cycles(2);
          expect_recent_count(accept_times, "COUNT_ACCEPTED read during a core reset");
          ring.write(0, REG_FLIP_PASSES, CONFIG_PASSES);
          ring.write(0, REG_FLIP_THRESHOLD, CONFIG_THRESHOLD);
        end
      join
      ring.write(0, REG_FA_ITERATIONS, CONFIG_ITERATIONS);
      settle_config();
      core_reset(CORE_RESET_MIN);
      // a codeword offered from the first cycle after the release waits for the credit
      send(SET_CONFIG, 4, 0, 1'b0, 1'b1);
      board.drain(20000, "first codeword after a core reset");
      check_counters("counters after a core reset");

      // ring reset alone in mid-traffic: decoding goes on, then the reset values arrive
      send_background(SET_CLEAN, 0, 6);
      wait_clk(300);
      fork
        ring.send(1'b0, 4'd0, REG_COUNT_ACCEPTED, 8'h00);
      join_none
      // the frame is still in the ring when the reset falls, and is lost
      ring.wait_cycles(2);
      ring_reset(RING_RESET_MIN);
      ring.read(0, REG_ID, value);
      if (value !== ENGINE_ID) fail($sformatf("ID read at the first edge after a ring reset returned %02h", value));
      ring.expect_read(0, REG_FLIP_PASSES, 8'd5, "FLIP_PASSES after a ring reset");
      wait (senders == 0);
      board.drain(20000, "traffic across a ring reset");
      settle_config();
      send(SET_WORKLOAD, 50);
      board.drain(6000, "reset values after a ring reset");
      check_counters("counters after a ring reset");

      // each reset at its minimum length, alone and together
      core_reset(CORE_RESET_MIN);
      probe("core reset at its minimum", 1'b1);
      ring_reset(RING_RESET_MIN);
      ring.expect_read(0, REG_ID, ENGINE_ID, "ring reset at its minimum");
      both_resets(CORE_RESET_MIN, RING_RESET_MIN);
      probe("both resets at their minimum", 1'b1);
      check_counters("both resets at their minimum");

      // a core reset while the ring is in reset: no credit until the ring is back
      fork
        core_reset(CORE_RESET_MIN);
        begin
          @(posedge vif.ring_clk);
          ring.watching = 1'b0;
          vif.ring_rst_n <= 1'b0;
          ring.forget();
          ring.wait_cycles(30);
          if (vif.cw_tready !== 1'b0) fail("the credit rose after a core reset while the ring was in reset");
          vif.ring_rst_n <= 1'b1;
          @(posedge vif.ring_clk);
          ring.watching = 1'b1;
        end
      join
      probe("core reset under a ring reset");

      // from a random state of traffic
      for (int trial = 0; trial < 4; trial++) begin
        send_background(SET_MIXED, 8 * trial, 4, 20);
        board.ready_percent = 60;
        wait_clk(200 + $urandom % 3000);
        board.ready_percent = 100;
        both_resets(CORE_RESET_MIN, RING_RESET_MIN);
        probe($sformatf("both resets from traffic, trial %0d", trial));
      end

      // a reset in every cycle of an ingress transfer
      for (int cut = 0; cut <= BEATS; cut++) begin
        fork
          send(SET_WORKLOAD, cut % 64);
        join_none
        wait_first_beat();
        wait_clk(cut);
        core_reset(CORE_RESET_MIN);
        probe($sformatf("core reset at beat %0d", cut));
      end

      // core reset at consecutive clk offsets from a ring edge, over more than one handshake period;
      // the probe converges in one pass only with the ring's threshold of 4
      configure(0, CONFIG_PASSES, CONFIG_THRESHOLD, CONFIG_ITERATIONS);
      settle_config();
      for (int offset = 0; offset < sweep_offsets; offset++) begin
        @(posedge vif.ring_clk);
        wait_clk(offset);
        core_reset(CORE_RESET_MIN);
        wait_credit(2000, $sformatf("core reset %0d cycles after a ring edge", offset));
        send(SET_CONFIG, 2);
        board.drain(4000, $sformatf("core reset %0d cycles after a ring edge", offset));
      end

      // ring reset in each ring cycle of a transfer; the reset values must follow
      for (int offset = 0; offset < 12; offset++) begin
        configure(0, CONFIG_PASSES, CONFIG_THRESHOLD, CONFIG_ITERATIONS);
        ring.wait_cycles(offset);
        ring_reset(RING_RESET_MIN);
        settle_config();
        send(SET_WORKLOAD, 10 + offset);
        board.drain(6000, $sformatf("ring reset %0d ring cycles into a transfer", offset));
      end
      configure(0, CONFIG_PASSES, CONFIG_THRESHOLD, CONFIG_ITERATIONS);
      settle_config();
      send(SET_CONFIG, 2);
      board.drain(6000, "settings after the sweeps");
      check_counters("counters after the sweeps");
    endtask

    task expect_reset_values(string what);
      ring.expect_read(0, REG_FLIP_PASSES, 8'd5, what);
      ring.expect_read(0, REG_FLIP_THRESHOLD, 8'd3, what);
      ring.expect_read(0, REG_FA_ITERATIONS, 8'd10, what);
    endtask

    // The reset values reach the core at most 16 ring cycles after ring_reset returns. The codeword
    // in flip pass 1 must still be in that pass then, or the run does not test what it claims.
    function void check_in_pass_one(longint unsigned first, string what);
      longint unsigned landed;
      landed = cycle + longint'(16.0 * 10.03 / period_ns);
      if (landed > first + PASS_ONE_END)
        fail($sformatf("%s: the reset values may reach the core %0d cycles after the first beat, past pass 1",
                       what, landed - first));
    endfunction

    // A ring reset alone falls while codewords decode with programmed registers: first during flip
    // pass 1 of a codeword, then during the first finite-alphabet iteration of another with a third
    // in flip pass 1. Each codeword is checked against the model with the registers it sampled, the
    // programmed ones for every stage that started before the reset and the reset values after it.
    task run_ring_reset_config();
      logic [7:0] value;
      longint unsigned first;
      longint unsigned handed;
      start();

      // reset during flip pass 1; the next codeword starts on the reset values
      configure(0, PROGRAMMED_PASSES, PROGRAMMED_THRESHOLD, PROGRAMMED_ITERATIONS);
      settle_config();
      send(SET_RING_RESET, 0);
      first = first_beats[first_beats.size() - 1];
      send_background(SET_RING_RESET, 1, 1);
      while (cycle < first + PASS_ONE_START + 100) @(posedge vif.clk);
      ring.read(0, REG_STATUS, value);
      if (value[1:0] !== 2'b01)
        fail($sformatf("ring reset in a flip pass: STATUS reads %02h before the reset, not the flip stage alone",
                       value));
      note($sformatf("ring reset %0d cycles after the first beat of a codeword in flip pass 1", cycle - first));
      ring_reset(RING_RESET_MIN);
      check_in_pass_one(first, "ring reset in a flip pass");
      expect_reset_values("registers after a ring reset in a flip pass");
      wait (senders == 0);
      board.drain(20000, "ring reset in a flip pass");
      check_counters("counters after a ring reset in a flip pass");

      // reset during a finite-alphabet iteration and another codeword's flip pass 1
      configure(0, PROGRAMMED_PASSES, PROGRAMMED_THRESHOLD, PROGRAMMED_ITERATIONS);
      settle_config();
      send(SET_RING_RESET, 2);
      value = 8'h00;
      while (value[1] !== 1'b1 && cycle < first_beats[first_beats.size() - 1] + 20000)
        ring.read(0, REG_STATUS, value);
      if (value[1] !== 1'b1) fail("ring reset in an iteration: the finite-alphabet stage never showed busy");
      handed = cycle;
      send(SET_RING_RESET, 3);
      first = first_beats[first_beats.size() - 1];
      send_background(SET_RING_RESET, 4, 1);
      while (cycle < first + PASS_ONE_START + 100) @(posedge vif.clk);
      ring.read(0, REG_STATUS, value);
      if (value[1:0] !== 2'b11)
        fail($sformatf("ring reset in an iteration: STATUS reads %02h before the reset, not both stages busy", value));
      note($sformatf("ring reset %0d cycles after the hand-over was seen, %0d after the first beat in the flip stage",
                     cycle - handed, cycle - first));
      ring_reset(RING_RESET_MIN);
      check_in_pass_one(first, "ring reset in an iteration");
      if (cycle + longint'(16.0 * 10.03 / period_ns) > handed - longint'(16.0 * 10.03 / period_ns) + FA_ITERATION_MIN)
        fail("ring reset in an iteration: the reset values may reach the core after the first iteration");
      expect_reset_values("registers after a ring reset in an iteration");
      wait (senders == 0);
      board.drain(40000, "ring reset in an iteration");
      check_counters("counters after a ring reset in an iteration");
    endtask
  endclass

endpackage
