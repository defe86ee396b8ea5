`timescale 1ns/1ps

package ldpc_tb_pkg;

  localparam int BEATS = 128;
  localparam int RESULT_BEATS = 64;

  // res_tuser fields
  localparam int USER_STAGE = 8;
  localparam int USER_CONVERGED = 9;
  localparam int USER_FORMAT = 10;

  // engine registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_FLIP_PASSES = 8'h01;
  localparam logic [7:0] REG_FLIP_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_FA_ITERATIONS = 8'h03;
  localparam logic [7:0] REG_ARB_WEIGHTS = 8'h04;
  localparam logic [7:0] REG_COUNT_ACCEPTED = 8'h08;
  localparam logic [7:0] REG_COUNT_FLIP = 8'h09;
  localparam logic [7:0] REG_COUNT_FA = 8'h0A;
  localparam logic [7:0] REG_COUNT_FAILED = 8'h0B;
  localparam logic [7:0] REG_STATUS = 8'h0C;

  // cluster node registers
  localparam logic [7:0] REG_COUNT_RESULTS = 8'h09;
  localparam logic [7:0] REG_AVAILABLE = 8'h0A;

  localparam logic [7:0] ENGINE_ID = 8'hE1;
  localparam logic [7:0] CLUSTER_ID = 8'hC1;

  // case sets in tests/cases
  localparam int SETS = 10;
  localparam int ROOM = 64;
  localparam int SET_WORKLOAD = 0;
  localparam int SET_CLEAN = 1;
  localparam int SET_FA_CONVERGE = 2;
  localparam int SET_FA_FAIL = 3;
  localparam int SET_STOP_RULE = 4;
  localparam int SET_TLAST_EARLY = 5;
  localparam int SET_TLAST_MISSING = 6;
  localparam int SET_MIXED = 7;
  localparam int SET_CONFIG = 8;
  localparam int SET_FA_SOFT = 9;

  // registers that the config set was decoded with
  localparam logic [7:0] CONFIG_PASSES = 8'd2;
  localparam logic [7:0] CONFIG_THRESHOLD = 8'd4;
  localparam logic [7:0] CONFIG_ITERATIONS = 8'd4;

  localparam int ERROR_STOP = 2000;

  int errors = 0;
  longint unsigned cycle = 0;
  bit monitors = 1'b0;
  int error_kinds [string];

  // a message is printed three times at most; figures in it do not make a new kind
  function automatic string error_kind(string message);
    string kind = "";
    for (int i = 0; i < message.len(); i++)
      if (message[i] < "0" || message[i] > "9") kind = {kind, message.substr(i, i)};
    return kind;
  endfunction

  function automatic void fail(string message);
    string kind;
    kind = error_kind(message);
    errors++;
    if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3)
      $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors == ERROR_STOP) begin
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void error_summary();
    foreach (error_kinds[kind])
      if (error_kinds[kind] > 3)
        $display("%0d errors in all of the kind: %s", error_kinds[kind], kind);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic string status_text(logic [15:0] user);
    string text;
    text = user[USER_STAGE] ? "fa" : "flip";
    text = {text, $sformatf(" count %0d", user[7:0])};
    text = {text, user[USER_CONVERGED] ? " converged" : " failed"};
    if (user[USER_FORMAT]) text = {text, " format-error"};
    return text;
  endfunction

  // value that a register reads back after a write
  function automatic logic [7:0] stored_value(logic [7:0] address, logic [7:0] value);
    logic [3:0] flip_grants;
    logic [3:0] fa_grants;
    case (address)
      REG_FLIP_PASSES: return (value[3:0] == 0) ? 8'd1 : {4'd0, value[3:0]};
      REG_FLIP_THRESHOLD: return (value[2:0] == 0) ? 8'd1 : (value[2:0] > 4) ? 8'd4 : {5'd0, value[2:0]};
      REG_FA_ITERATIONS: return (value[5:0] == 0) ? 8'd1 : {2'd0, value[5:0]};
      REG_ARB_WEIGHTS: begin
        flip_grants = (value[3:0] == 0) ? 4'd1 : value[3:0];
        fa_grants = (value[7:4] == 0) ? 4'd1 : value[7:4];
        return {fa_grants, flip_grants};
      end
      default: return 8'h00;
    endcase
  endfunction

  class ldpc_cases;
    logic [191:0] beats [0:SETS*ROOM*BEATS-1];
    logic [127:0] results [0:SETS*ROOM*RESULT_BEATS-1];
    logic [39:0] meta [0:SETS*ROOM-1];
    int counts [0:SETS-1];
    string names [0:SETS-1];

    function new();
      names = '{"workload", "clean", "fa_converge", "fa_fail", "stop_rule", "tlast_early", "tlast_missing",
                "mixed", "config", "fa_soft"};
      for (int i = 0; i < SETS * ROOM; i++) meta[i] = '1;
      for (int s = 0; s < SETS; s++) begin
        string stem;
        stem = {"tests/cases/", names[s]};
        $readmemh({stem, ".meta.hex"}, meta, s * ROOM);
        $readmemh({stem, ".beats.hex"}, beats, s * ROOM * BEATS);
        $readmemh({stem, ".result.hex"}, results, s * ROOM * RESULT_BEATS);
      end
      for (int s = 0; s < SETS; s++) begin
        counts[s] = 0;
        while (counts[s] < ROOM && meta[s * ROOM + counts[s]] !== 40'hFF_FFFF_FFFF)
          counts[s]++;
        if (counts[s] == 0)
          fail($sformatf("case set %s is empty or unreadable", names[s]));
      end
    endfunction

    virtual function int count(int set);
      return counts[set];
    endfunction

    virtual function logic [191:0] beat(int set, int index, int number);
      return beats[(set * ROOM + index) * BEATS + number];
    endfunction

    virtual function logic [127:0] result(int set, int index, int number);
      return results[(set * ROOM + index) * RESULT_BEATS + number];
    endfunction

    virtual function logic [15:0] user(int set, int index);
      return meta[set * ROOM + index][31:16];
    endfunction

    virtual function int last(int set, int index);
      return int'(meta[set * ROOM + index][15:8]);
    endfunction

    virtual function bit tlast_missing(int set, int index);
      return meta[set * ROOM + index][32];
    endfunction

    virtual function string name(int set);
      return names[set];
    endfunction
  endclass

  // result stream: ready pattern, stream rules and results checked by tag
  class ldpc_scoreboard;
    virtual ldpc_tb_pins vif;
    ldpc_cases cases;

    bit pending [0:255];
    int want_set [0:255];
    int want_index [0:255];
    int early_stop_from [0:255];
    int pending_count = 0;

    logic [7:0] tag = 8'h00;
    logic [15:0] user = 16'h0000;
    int beat_count = 0;
    int wrong = 0;
    int first_wrong = -1;

    int results = 0;
    int results_moved = 0;
    int results_flip = 0;
    int results_fa = 0;
    int results_failed = 0;
    longint unsigned first_beat_cycle = 0;
    longint unsigned first_beat_of [0:255];
    logic [7:0] order [$];

    bit watching = 1'b0;
    bit hold_low = 1'b0;
    int ready_percent = 100;
    int toggle_period = 0;
    int toggle_count = 0;

    bit stalled = 1'b0;
    logic [152:0] stalled_beat = '0;

    function new(virtual ldpc_tb_pins vif, ldpc_cases cases);
      this.vif = vif;
      this.cases = cases;
      for (int t = 0; t < 256; t++) begin
        pending[t] = 1'b0;
        want_set[t] = 0;
        want_index[t] = 0;
        early_stop_from[t] = 0;
      end
    endfunction

    task run();
      vif.res_tready <= 1'b0;
      forever begin
        @(posedge vif.clk);
        sample();
        drive();
      end
    endtask

    task drive();
      logic ready;
      if (hold_low) begin
        ready = 1'b0;
      end else if (toggle_period > 0) begin
        toggle_count = (toggle_count + 1) % toggle_period;
        ready = toggle_count < (toggle_period + 1) / 2;
      end else begin
        ready = ($urandom % 100) < ready_percent;
      end
      vif.res_tready <= ready;
    endtask

    function void sample();
      if (!watching) begin
        stalled = 1'b0;
        return;
      end
      if (stalled) begin
        if (vif.res_tvalid !== 1'b1)
          fail("res_tvalid fell before its beat moved");
        else if ({vif.res_tdata, vif.res_tlast, vif.res_tid, vif.res_tuser} !== stalled_beat)
          fail("a result beat changed while it waited on res_tready");
      end
      stalled = vif.res_tvalid === 1'b1 && vif.res_tready === 1'b0;
      stalled_beat = {vif.res_tdata, vif.res_tlast, vif.res_tid, vif.res_tuser};
      if (vif.res_tvalid === 1'b1 && vif.res_tready === 1'b1)
        take_beat();
      else if (vif.res_tvalid !== 1'b0 && vif.res_tvalid !== 1'b1)
        fail("res_tvalid is unknown");
    endfunction

    function void take_beat();
      if (beat_count == 0) begin
        tag = vif.res_tid;
        user = vif.res_tuser;
        wrong = 0;
        first_wrong = -1;
        first_beat_cycle = cycle;
        first_beat_of[vif.res_tid] = cycle;
      end else begin
        if (vif.res_tid !== tag)
          fail($sformatf("res_tid changed from %02h to %02h on beat %0d", tag, vif.res_tid, beat_count));
        if (vif.res_tuser !== user)
          fail($sformatf("res_tuser changed on beat %0d of tag %02h", beat_count, tag));
      end
      if (vif.res_tlast !== (beat_count == RESULT_BEATS - 1))
        fail($sformatf("res_tlast is %b on beat %0d of tag %02h", vif.res_tlast, beat_count, tag));
      if (pending[tag] && vif.res_tdata !== cases.result(want_set[tag], want_index[tag], beat_count)) begin
        wrong++;
        if (first_wrong < 0) first_wrong = beat_count;
      end
      beat_count++;
      if (beat_count == RESULT_BEATS || vif.res_tlast === 1'b1) begin
        finish_result();
        beat_count = 0;
      end
    endfunction

    function void finish_result();
      logic [15:0] want;
      results_moved++;
      if (beat_count != RESULT_BEATS)
        fail($sformatf("result of tag %02h ended after %0d beats", tag, beat_count));
      if (!pending[tag]) begin
        fail($sformatf("result with tag %02h was not expected (duplicate or unknown), status %s",
                       tag, status_text(user)));
        return;
      end
      want = cases.user(want_set[tag], want_index[tag]);

      // FA_ITERATIONS was lowered while this codeword decoded, and the new value may apply to it. An
      // unconverged stop after the iteration in progress and before the old limit has no reference data.
      if (early_stop_from[tag] > 0 && user !== want) begin
        if (user[USER_STAGE] !== 1'b1 || user[USER_CONVERGED] !== 1'b0 || user[USER_FORMAT] !== want[USER_FORMAT]
            || user[15:11] !== 5'd0 || int'(user[7:0]) < early_stop_from[tag] || user[7:0] > want[7:0])
          fail($sformatf("result of tag %02h (set %s case %0d) has status %04h (%s), expected %04h (%s) or an early stop",
                         tag, cases.name(want_set[tag]), want_index[tag], user, status_text(user), want,
                         status_text(want)));
        wrong = 0;
        want = user;
      end
      early_stop_from[tag] = 0;
      if (wrong > 0)
        fail($sformatf("result of tag %02h (set %s case %0d) has %0d wrong beats, first %0d", tag,
                       cases.name(want_set[tag]), want_index[tag], wrong, first_wrong));
      if (user !== want)
        fail($sformatf("result of tag %02h (set %s case %0d) has status %04h (%s), expected %04h (%s)", tag,
                       cases.name(want_set[tag]), want_index[tag], user, status_text(user), want,
                       status_text(want)));
      pending[tag] = 1'b0;
      pending_count--;
      results++;
      if (!user[USER_CONVERGED]) results_failed++;
      else if (user[USER_STAGE]) results_fa++;
      else results_flip++;
      order.push_back(tag);
    endfunction

    function void expect_case(logic [7:0] result_tag, int set, int index);
      if (pending[result_tag]) begin
        fail($sformatf("bench reused tag %02h while its result is outstanding", result_tag));
        return;
      end
      pending[result_tag] = 1'b1;
      early_stop_from[result_tag] = 0;
      want_set[result_tag] = set;
      want_index[result_tag] = index;
      pending_count++;
    endfunction

    // a core reset cancels every outstanding result and the totals
    function void forget();
      for (int t = 0; t < 256; t++) pending[t] = 1'b0;
      pending_count = 0;
      beat_count = 0;
      stalled = 1'b0;
      results = 0;
      results_moved = 0;
      results_flip = 0;
      results_fa = 0;
      results_failed = 0;
    endfunction

    task drain(int limit, string what);
      int waited = 0;
      while (pending_count > 0 && waited < limit) begin
        @(posedge vif.clk);
        waited++;
      end
      if (pending_count > 0) begin
        for (int t = 0; t < 256; t++)
          if (pending[t])
            fail($sformatf("%s: no result for tag %02h (set %s case %0d) within %0d cycles", what, t,
                           cases.name(want_set[t]), want_index[t], limit));
        forget();
      end
      if (beat_count != 0) begin
        fail($sformatf("%s: %0d beats of a result left over", what, beat_count));
        beat_count = 0;
      end
    endtask
  endclass

  // ring master: frames out, returned frames checked in order
  class ldpc_ring_agent;
    virtual ldpc_tb_pins vif;
    int nodes;
    bit watching = 1'b0;

    bit sent_write [$];
    logic [3:0] sent_node [$];
    logic [7:0] sent_address [$];
    logic [7:0] sent_data [$];
    logic [7:0] answers [$];
    int position = 0;
    logic [7:0] received [0:3];

    function new(virtual ldpc_tb_pins vif, int nodes);
      this.vif = vif;
      this.nodes = nodes;
    endfunction

    task run();
      vif.ring_in <= 8'h00;
      forever begin
        @(posedge vif.ring_clk);
        sample();
      end
    endtask

    function void sample();
      if (!watching) begin
        position = 0;
      end else if (position == 0) begin
        if (vif.ring_out[7] === 1'b1) begin
          received[0] = vif.ring_out;
          position = 1;
        end else if (vif.ring_out !== 8'h00) begin
          fail($sformatf("ring_out idle byte is %02h, not 00", vif.ring_out));
        end
      end else begin
        received[position] = vif.ring_out;
        position++;
        if (position == 4) begin
          position = 0;
          check_frame();
        end
      end
    endfunction

    function void check_frame();
      bit write;
      logic [3:0] node;
      logic [7:0] address;
      logic [7:0] data;
      logic [7:0] header;
      bit addressed;
      if (sent_write.size() == 0) begin
        fail($sformatf("ring frame %02h %02h %02h %02h came back with none outstanding",
                       received[0], received[1], received[2], received[3]));
        return;
      end
      write = sent_write.pop_front();
      node = sent_node.pop_front();
      address = sent_address.pop_front();
      data = sent_data.pop_front();
      header = {1'b1, write, 2'b00, 4'(int'(node) - nodes)};
      addressed = int'(node) < nodes;
      if (received[0] !== header)
        fail($sformatf("ring header came back as %02h, expected %02h", received[0], header));
      if (received[1] !== address)
        fail($sformatf("ring address came back as %02h, expected %02h", received[1], address));
      if ((write || !addressed) && received[2] !== data)
        fail($sformatf("ring data came back as %02h, expected %02h (node %0d, %s)", received[2], data, node,
                       write ? "write" : "read"));
      if (received[3] !== {7'd0, addressed})
        fail($sformatf("ring status came back as %02h, expected %02h (node %0d, address %02h)",
                       received[3], {7'd0, addressed}, node, address));
      answers.push_back(received[2]);
    endfunction

    task send(bit write, logic [3:0] node, logic [7:0] address, logic [7:0] data, bit idle_after = 1'b1);
      if (!vif.at_ring_edge()) @(posedge vif.ring_clk);
      sent_write.push_back(write);
      sent_node.push_back(node);
      sent_address.push_back(address);
      sent_data.push_back(data);
      vif.ring_in <= {1'b1, write, 2'b00, node};
      @(posedge vif.ring_clk);
      vif.ring_in <= address;
      @(posedge vif.ring_clk);
      vif.ring_in <= data;
      @(posedge vif.ring_clk);
      vif.ring_in <= 8'h00;
      @(posedge vif.ring_clk);
      if (idle_after) begin
        vif.ring_in <= 8'h00;
        @(posedge vif.ring_clk);
      end
    endtask

    task settle(output logic [7:0] value);
      int waited = 0;
      value = 8'h00;
      while (answers.size() == 0 && waited < 2 * nodes + 16) begin
        @(posedge vif.ring_clk);
        waited++;
      end
      if (answers.size() == 0) begin
        fail("a ring frame did not come back");
        forget();
        return;
      end
      value = answers.pop_front();
    endtask

    task write(int node, logic [7:0] address, logic [7:0] data);
      logic [7:0] echo;
      send(1'b1, 4'(node), address, data);
      settle(echo);
    endtask

    task read(int node, logic [7:0] address, output logic [7:0] value);
      send(1'b0, 4'(node), address, 8'h5A);
      settle(value);
    endtask

    task expect_read(int node, logic [7:0] address, logic [7:0] want, string what);
      logic [7:0] value;
      read(node, address, value);
      if (value !== want)
        fail($sformatf("%s: node %0d register %02h reads %02h, expected %02h", what, node, address, value, want));
    endtask

    // frames in the ring are lost in a ring reset
    function void forget();
      sent_write.delete();
      sent_node.delete();
      sent_address.delete();
      sent_data.delete();
      answers.delete();
      position = 0;
    endfunction

    task wait_cycles(int count);
      repeat (count) @(posedge vif.ring_clk);
    endtask
  endclass

  // what both benches share: stimulus helpers, registers and figures
  class ldpc_env;
    virtual ldpc_tb_pins vif;
    ldpc_cases cases;
    ldpc_scoreboard board;
    ldpc_ring_agent ring;
    real period_ns = 1.0;

    bit abort = 1'b0;
    int senders = 0;
    int accepted = 0;
    longint unsigned first_beats [$];
    logic [7:0] next_tag = 8'h00;

    bit sampling = 1'b0;
    logic [7:0] status_seen = 8'h00;

    function new(virtual ldpc_tb_pins vif, int nodes, real period_ns);
      this.vif = vif;
      this.period_ns = period_ns;
      cases = new();
      board = new(vif, cases);
      ring = new(vif, nodes);
    endfunction

    task start_agents();
      fork
        board.run();
        ring.run();
      join_none
    endtask

    function logic [7:0] new_tag();
      while (board.pending[next_tag]) next_tag++;
      new_tag = next_tag;
      next_tag++;
    endfunction

    function logic [191:0] noise();
      return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    // inputs change only just after a rising edge of their clock
    task align_clk();
      if (!vif.at_clk_edge()) @(posedge vif.clk);
    endtask

    task idle_inputs();
      vif.cw_tvalid <= 1'b0;
      vif.cw_tlast <= 1'b0;
      vif.cw_tdata <= noise();
      vif.cw_tid <= 8'($urandom);
    endtask

    // carries a write made between clock edges to the design's pins
    task kick();
      fork
        begin
          #(0.001);
          ->vif.kick;
        end
      join_none
    endtask

    task wait_clk(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    function real mean_interval(int from);
      int last;
      last = first_beats.size() - 1;
      if (last <= from) begin
        fail("too few codewords for a throughput figure");
        return 0.0;
      end
      return real'(first_beats[last] - first_beats[from]) / real'(last - from);
    endfunction

    task configure(int node, logic [7:0] passes, logic [7:0] threshold, logic [7:0] iterations);
      ring.write(node, REG_FLIP_PASSES, passes);
      ring.write(node, REG_FLIP_THRESHOLD, threshold);
      ring.write(node, REG_FA_ITERATIONS, iterations);
    endtask

    // a written value is in use in the core 16 ring cycles after its frame has passed
    task settle_config();
      ring.wait_cycles(17);
    endtask

    task sample_status(int node);
      logic [7:0] value;
      status_seen = 8'h00;
      sampling = 1'b1;
      while (sampling) begin
        ring.read(node, REG_STATUS, value);
        if (value[7:4] != 0) fail($sformatf("STATUS reads %02h, with unused bits set", value));
        status_seen |= value;
        ring.wait_cycles(30);
      end
    endtask

    task register_checks(int node);
      logic [7:0] values [8] = '{8'h00, 8'h01, 8'h04, 8'h05, 8'h07, 8'h0F, 8'h25, 8'hF3};
      logic [7:0] unknown [9] = '{8'h05, 8'h06, 8'h07, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h81, 8'hFF};

      ring.expect_read(node, REG_ID, ENGINE_ID, "ID");
      ring.expect_read(node, REG_FLIP_PASSES, 8'd5, "FLIP_PASSES after reset");
      ring.expect_read(node, REG_FLIP_THRESHOLD, 8'd3, "FLIP_THRESHOLD after reset");
      ring.expect_read(node, REG_FA_ITERATIONS, 8'd10, "FA_ITERATIONS after reset");
      ring.expect_read(node, REG_ARB_WEIGHTS, 8'h11, "ARB_WEIGHTS after reset");

      // stored value of each write
      foreach (values[i]) begin
        for (int address = REG_FLIP_PASSES; address <= REG_ARB_WEIGHTS; address++) begin
          ring.write(node, 8'(address), values[i]);
          ring.expect_read(node, 8'(address), stored_value(8'(address), values[i]),
                           $sformatf("after a write of %02h", values[i]));
        end
      end

      // unknown and read-only addresses
      foreach (unknown[i]) begin
        ring.write(node, unknown[i], 8'hA5);
        ring.expect_read(node, unknown[i], 8'h00, "unknown address after a write");
      end
      ring.write(node, REG_ID, 8'h00);
      ring.expect_read(node, REG_ID, ENGINE_ID, "ID after a write");

      configure(node, 8'd5, 8'd3, 8'd10);
      ring.write(node, REG_ARB_WEIGHTS, 8'h11);
    endtask
  endclass

endpackage
