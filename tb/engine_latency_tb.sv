`timescale 1ns/1ps

// reads SRAM wrapper pins inside the design, which the sign-off bench may not
module ldpc_engine_latency_tb;
  import ldpc_tb_pkg::*;
  import ldpc_engine_env_pkg::*;
  import ldpc_bound_pkg::*;

  localparam int INGRESS_BOUND = 2;
  localparam int MESSAGE_BOUND = 8;

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_out;

  ldpc_tb_pins pins (.clk, .ring_clk);

  ldpc_engine dut (
    .clk,
    .rst_n(pins.pin_rst_n),
    .ring_clk,
    .ring_rst_n(pins.pin_ring_rst_n),
    .cw_tdata(pins.pin_cw_tdata),
    .cw_tvalid(pins.pin_cw_tvalid),
    .cw_tready(pins.cw_tready),
    .cw_tlast(pins.pin_cw_tlast),
    .cw_tid(pins.pin_cw_tid),
    .res_tdata(pins.res_tdata),
    .res_tvalid(pins.res_tvalid),
    .res_tready(pins.pin_res_tready),
    .res_tlast(pins.res_tlast),
    .res_tid(pins.res_tid),
    .res_tuser(pins.res_tuser),
    .ring_in(pins.pin_ring_in),
    .ring_out(pins.ring_out),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    pins.period_ns = period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(pins.ring_phase_ns);
    forever #(10.03 / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > 1000000) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // code tables from the design's own layer table
  logic [8:0] rom_index = 9'd0;
  logic [6:0] rom_column;
  logic [1:0] rom_edge;
  logic [5:0] rom_shift;
  logic rom_prev;
  logic rom_next;
  int table_column [0:511];
  int table_edge [0:511];
  int even_edges [0:15];

  ldpc_layer_rom u_rom (
    .index(rom_index),
    .column(rom_column),
    .edge_index(rom_edge),
    .shift(rom_shift),
    .shared_prev(rom_prev),
    .shared_next(rom_next)
  );

  initial begin
    foreach (even_edges[l]) even_edges[l] = 0;
    for (int i = 0; i < 512; i++) begin
      rom_index = 9'(i);
      #0.001;
      table_column[i] = int'(rom_column);
      table_edge[i] = int'(rom_edge);
      if (rom_edge % 2 == 0) even_edges[i / 32]++;
    end
  end

  function automatic logic [127:0] hi_word(logic [191:0] beat);
    logic [127:0] word;
    for (int i = 0; i < 64; i++) word[2*i +: 2] = beat[3*i+1 +: 2];
    return word;
  endfunction

  // beats as the engine takes them at its pins, by the framing rules
  bit receiving = 1'b0;
  int column = 0;
  logic [6:0] queue_column [$];
  logic [127:0] queue_word [$];
  longint unsigned queue_edge [$];
  int ingress_worst = 0;
  int ingress_count = 0;

  always @(posedge clk) begin
    bit take;
    take = 1'b0;
    if (pins.pin_rst_n !== 1'b1) begin
      receiving = 1'b0;
      queue_column.delete();
      queue_word.delete();
      queue_edge.delete();
    end else if (pins.pin_cw_tvalid === 1'b1 && (receiving || pins.cw_tready === 1'b1)) begin
      take = 1'b1;
      if (!receiving) column = 0;
      receiving = !(pins.pin_cw_tlast === 1'b1 || column == 127);
    end
    if (take) begin
      queue_column.push_back(7'(column));
      queue_word.push_back(hi_word(pins.pin_cw_tdata));
      queue_edge.push_back(cycle);
      column++;
    end

    // channel writes, matched in order; other writes (erasures, the hand-over) are passed over
    if (dut.u_chan_hi.ce === 1'b1 && dut.u_chan_hi.we === 1'b1 && queue_column.size() > 0 &&
        dut.u_chan_hi.addr[6:0] == queue_column[0] && dut.u_chan_hi.wdata == queue_word[0]) begin
      int latency;
      latency = int'(cycle - queue_edge[0]) + 1;
      if (latency > ingress_worst) ingress_worst = latency;
      ingress_count++;
      void'(queue_column.pop_front());
      void'(queue_word.pop_front());
      void'(queue_edge.pop_front());
    end else if (queue_edge.size() > 0 && int'(cycle - queue_edge[0]) + 1 > INGRESS_BOUND) begin
      fail($sformatf("beat for column %0d not written to the channel SRAM within %0d cycles of the pins",
                     queue_column[0], INGRESS_BOUND));
      void'(queue_column.pop_front());
      void'(queue_word.pop_front());
      void'(queue_edge.pop_front());
    end
  end

  // Half layers in the order the stage runs them. Circulant reads (both banks, address 2c) and
  // message writes are counted from the stage's start, 32 of each per half layer, so read and
  // write n belong to half layer n / 32 and its position n mod 32.
  localparam int TURNS = 64;
  localparam int MERGE_BOUND = 5;
  int read_number = 0;
  int write_number = 0;
  longint unsigned last_read [0:TURNS-1];
  longint unsigned previous_write = 0;
  longint unsigned contested_cycle = 0;
  longint unsigned ingress_cycle = 0;
  bit merge_open [0:TURNS-1];

  int message_worst = 0;
  int message_worst_busy = 0;
  int message_count = 0;
  int merge_worst = 0;
  int merge_count = 0;
  int turns_shifter = 0;
  int turns_previous = 0;
  int turns_ingress = 0;
  int histogram [0:31];
  int histogram_busy [0:31];
  int single_bank_worst [0:15];
  int single_bank_turns [0:15];
  initial foreach (histogram[i]) begin histogram[i] = 0; histogram_busy[i] = 0; end
  initial foreach (single_bank_worst[l]) begin single_bank_worst[l] = 0; single_bank_turns[l] = 0; end

  // iteration times of the stage, alone and with the flip stage on the shifters
  longint unsigned iteration_start = 0;
  longint unsigned iteration_contested = 0;
  int iteration_alone_min = 0;
  int iteration_alone_max = 0;
  int iteration_alone_count = 0;
  longint unsigned iteration_shared_sum = 0;
  int iteration_shared_count = 0;
  logic [5:0] iteration_seen = 6'd0;

  function automatic int turn_index(int number);
    int turn;
    turn = number / 32;
    return ((turn / 2) % 16) * 32 + number % 32;
  endfunction

  function automatic void circulant_read(logic [7:0] address);
    int index;
    index = turn_index(read_number);
    if (int'(address) != 2 * table_column[index])
      fail($sformatf("circulant read %0d of the stage is at %02h, layer %0d half %0d position %0d is column %0d",
                     read_number, address, index / 32, (read_number / 32) % 2, index % 32, table_column[index]));
    if (read_number % 32 == 31) begin
      last_read[(read_number / 32) % TURNS] = cycle;
      merge_open[(read_number / 32) % TURNS] = (read_number / 32) % 2 == 1;
    end
    read_number++;
  endfunction

  // a turn is contended when the arbiter held a stage back, a write of the half layer before was
  // still under way, or ingress took the channel SRAM after the read of its last circulant
  function automatic bit contended(int turn);
    return contested_cycle >= last_read[turn % TURNS] || ingress_cycle >= last_read[turn % TURNS] ||
           (turn > 0 && previous_write >= last_read[turn % TURNS]);
  endfunction

  function automatic void merge_read(int bank, logic [7:0] address);
    int turn;
    int latency;
    turn = write_number / 32;
    if (!merge_open[turn % TURNS]) return;
    merge_open[turn % TURNS] = 1'b0;
    latency = int'(cycle - last_read[turn % TURNS]) + 1;
    if (contended(turn)) return;
    if (latency > merge_worst) merge_worst = latency;
    merge_count++;
    if (latency > MERGE_BOUND)
      fail($sformatf("layer %0d half 1 made its merge read in cycle %0d of the bound", (turn / 2) % 16, latency));
  endfunction

  function automatic void message_write(int bank, logic [7:0] address);
    int index;
    int turn;
    int layer;
    int half;
    int latency;
    bit shifter;
    bit previous;
    bit ingress;
    index = turn_index(write_number);
    turn = write_number / 32;
    layer = index / 32;
    half = turn % 2;
    if (bank != table_edge[index] % 2 || int'(address) != 2 * table_column[index] + table_edge[index] / 2 ||
        dut.u_fa.write_half !== 1'(half))
      fail($sformatf("message write %0d of the stage is at bank %0d address %02h, expected layer %0d half %0d position %0d",
                     write_number, bank, address, layer, half, index % 32));
    if (write_number % 32 == 0) begin
      latency = int'(cycle - last_read[turn % TURNS]) + 1;
      shifter = contested_cycle >= last_read[turn % TURNS];
      previous = write_number > 0 && previous_write >= last_read[turn % TURNS];
      ingress = ingress_cycle >= last_read[turn % TURNS];
      if (shifter) turns_shifter++;
      else if (previous) turns_previous++;
      else if (ingress) turns_ingress++;
      if (shifter || previous || ingress) begin
        histogram_busy[latency < 31 ? latency : 31]++;
        if (latency > message_worst_busy) message_worst_busy = latency;
      end else begin
        histogram[latency < 31 ? latency : 31]++;
        message_count++;
        if (latency > message_worst) message_worst = latency;
        if (even_edges[layer] == 0 || even_edges[layer] == 32) begin
          single_bank_turns[layer]++;
          if (latency > single_bank_worst[layer]) single_bank_worst[layer] = latency;
        end
        if (latency > MESSAGE_BOUND)
          fail($sformatf("layer %0d half %0d wrote its first message %0d cycles after the read of its last circulant",
                         layer, half, latency));
      end
    end
    previous_write = cycle;
    write_number++;
  endfunction

  // accesses are sampled half a cycle before the edge that makes them
  always @(negedge clk) begin
    bit read0;
    bit read1;
    if (pins.pin_rst_n !== 1'b1) begin
      read_number = 0;
      write_number = 0;
    end else begin
      if (dut.u_arbiter.u_grant_a.contested === 1'b1 || dut.u_arbiter.u_grant_b.contested === 1'b1) begin
        contested_cycle = cycle;
        iteration_contested = cycle;
      end
      if (dut.u_chan_hi.ce === 1'b1 && dut.u_chan_hi.we === 1'b1) ingress_cycle = cycle;

      read0 = dut.u_edge0_hi.ce === 1'b1 && dut.u_edge0_hi.we === 1'b0;
      read1 = dut.u_edge1_hi.ce === 1'b1 && dut.u_edge1_hi.we === 1'b0;
      if (read0 && read1 && dut.u_edge0_hi.addr[0] === 1'b0) circulant_read(dut.u_edge0_hi.addr);
      if (read0 && !read1) merge_read(0, dut.u_edge0_hi.addr);
      if (read1 && !read0) merge_read(1, dut.u_edge1_hi.addr);
      if (dut.u_edge0_hi.ce === 1'b1 && dut.u_edge0_hi.we === 1'b1) message_write(0, dut.u_edge0_hi.addr);
      if (dut.u_edge1_hi.ce === 1'b1 && dut.u_edge1_hi.we === 1'b1) message_write(1, dut.u_edge1_hi.addr);

      // iterations end where the stage's count moves or the stage stops
      if (dut.u_fa.busy === 1'b1 && dut.u_fa.iteration !== iteration_seen && iteration_seen != 6'd0)
        iteration_end();
      if (dut.u_fa.done === 1'b1) iteration_seen = 6'd0;
      if (dut.u_fa.start === 1'b1 && dut.u_fa.busy === 1'b0) begin
        read_number = 0;
        write_number = 0;
        iteration_start = cycle;
        iteration_seen = 6'd1;
      end else if (dut.u_fa.busy === 1'b1) begin
        iteration_seen = dut.u_fa.iteration;
      end
    end
  end

  function automatic void iteration_end();
    int length;
    length = int'(cycle - iteration_start);
    if (iteration_contested >= iteration_start) begin
      iteration_shared_sum += longint'(length);
      iteration_shared_count++;
    end else begin
      if (iteration_alone_count == 0 || length < iteration_alone_min) iteration_alone_min = length;
      if (length > iteration_alone_max) iteration_alone_max = length;
      iteration_alone_count++;
    end
    iteration_start = cycle;
  endfunction

  ldpc_engine_env env;

  localparam int ITERATION_DERIVED = 3584;

  // Codeword A fails the flip stage and B, a three-pass codeword, follows A's first beat by a searched
  // number of cycles, until the flip-stage result of B and the finite-alphabet result of A complete in
  // one cycle. At the reset weights the two completions move in steps of 4 cycles and pass over that
  // cycle, so the search uses weights of 2 finite-alphabet grants to 1. Each trial starts from a core
  // reset, so that every trial finds the arbiter in the same state.
  localparam int COMPLETION_START = 11000;
  localparam logic [7:0] COMPLETION_WEIGHTS = 8'h21;
  int completion_trials = 0;

  task automatic completion_trial(int offset, bit armed, output longint gap, output bit flip_first);
    longint unsigned first;
    int together;
    logic [7:0] fa_tag;
    logic [7:0] flip_tag;
    env.core_reset(CORE_RESET_MIN);
    flip_completion = 0;
    fa_completion = 0;
    together = completions_together;
    completions_armed = armed;
    env.send(SET_FA_CONVERGE, 0);
    fa_tag = env.next_tag - 8'd1;
    first = env.first_beats[env.first_beats.size() - 1];
    while (cycle < first + longint'(offset)) @(posedge clk);
    env.send(SET_WORKLOAD, 33);
    flip_tag = env.next_tag - 8'd1;
    env.board.order.delete();
    env.board.drain(40000, $sformatf("completion search, offset %0d", offset));
    completions_armed = 1'b0;
    completion_trials++;
    if (flip_completion == 0 || fa_completion == 0)
      fail($sformatf("completion search, offset %0d: a completion was not seen", offset));
    gap = longint'(flip_completion) - longint'(fa_completion);
    flip_first = env.board.order.size() == 2 && env.board.order[0] == flip_tag && env.board.order[1] == fa_tag;
    if (armed && completions_together == together)
      fail($sformatf("completion search, offset %0d: the two completions fell %0d cycles apart", offset, gap));
  endtask

  // The search ends on offset tie, where both complete in one cycle, with offset below it one less,
  // where they do not. The last trial runs at the tie, with the check bound into the sequencer armed.
  task automatic completion_search();
    longint gap;
    bit flip_first;
    int offset;
    int below;
    longint below_gap;
    int tie;
    int middle;
    int skew;
    if (!$value$plusargs("completion_skew=%d", skew)) skew = 0;
    env.ring.write(0, REG_ARB_WEIGHTS, COMPLETION_WEIGHTS);
    env.settle_config();

    offset = COMPLETION_START;
    below = -1;
    completion_trial(offset, 1'b0, gap, flip_first);
    for (int step = 0; step < 8 && gap != 0; step++) begin
      if (gap < 0) begin
        below = offset;
        below_gap = gap;
      end
      offset -= int'(gap);
      completion_trial(offset, 1'b0, gap, flip_first);
    end
    for (int near = 1; near <= 12 && gap != 0; near++) begin
      if (gap < 0) begin
        below = offset;
        below_gap = gap;
      end
      offset += (near % 2 == 1) ? near : -near;
      completion_trial(offset, 1'b0, gap, flip_first);
    end
    if (gap != 0 || below < 0 || below >= offset) begin
      fail($sformatf("completion search: no offset with both completions in one cycle after %0d trials",
                     completion_trials));
      return;
    end

    tie = offset;
    while (tie - below > 1) begin
      middle = (below + tie) / 2;
      completion_trial(middle, 1'b0, gap, flip_first);
      if (gap == 0) begin
        tie = middle;
      end else begin
        below = middle;
        below_gap = gap;
      end
    end

    completion_trial(tie + skew, 1'b1, gap, flip_first);
    if (!flip_first)
      fail($sformatf("completion search, offset %0d: the flip-stage result did not leave first", tie + skew));
    $display("FIGURE completion_offset %0d", tie);
    note($sformatf("completion search: both complete in one cycle at offset %0d, %0d cycles apart at offset %0d, %0d trials",
                   tie, below_gap, below, completion_trials));
    note($sformatf("completion search: in the last trial, at offset %0d, the completions were %0d cycles apart",
                   tie + skew, gap));
    if (flip_first) note("completion search: the flip-stage result left first");
    env.ring.write(0, REG_ARB_WEIGHTS, 8'h11);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    env = new(pins, period_ns);
    env.start();

    // the finite-alphabet stage alone
    env.send(SET_FA_CONVERGE, 4);
    env.board.drain(80000, "a lone finite-alphabet codeword");
    env.send(SET_FA_FAIL, 1);
    env.board.drain(80000, "a lone finite-alphabet codeword");

    // ingress with gaps, early and missing cw_tlast
    env.send_list(SET_WORKLOAD, 0, 3, 20);
    env.send_list(SET_TLAST_MISSING, 0, 5, 10);
    env.board.drain(60000, "ingress");

    // retry traffic: the message figure with contention is recorded, not bounded
    env.send(SET_FA_CONVERGE, 7);
    env.send_list(SET_WORKLOAD, 10, 3);
    env.send(SET_FA_FAIL, 2);
    env.send_list(SET_WORKLOAD, 13, 3);
    env.board.drain(120000, "retry traffic");

    if (ingress_count == 0 || message_count == 0 || merge_count == 0 || iteration_alone_count == 0)
      fail("no beat, no half layer, no merge read or no lone iteration was measured");
    $display("FIGURE ingress_to_channel_write_cycles %0d", ingress_worst);
    $display("FIGURE message_latency_cycles %0d", message_worst);
    $display("FIGURE merge_read_cycle %0d", merge_worst);
    $display("FIGURE message_latency_with_contention_cycles %0d", message_worst_busy);
    $display("FIGURE fa_iteration_alone_cycles %0d %0d", iteration_alone_min, iteration_alone_max);
    if (iteration_shared_count > 0)
      $display("FIGURE fa_iteration_retry_cycles %0.1f", real'(iteration_shared_sum) / real'(iteration_shared_count));
    note($sformatf("%0d beats measured; %0d half-layer turns uncontended, %0d contended (%0d shifter, %0d write of the half layer before, %0d ingress)",
                   ingress_count, message_count, turns_shifter + turns_previous + turns_ingress, turns_shifter,
                   turns_previous, turns_ingress));
    note($sformatf("%0d uncontended merge reads of half 1, the latest in cycle %0d", merge_count, merge_worst));
    foreach (histogram[i])
      if (histogram[i] + histogram_busy[i] > 0)
        note($sformatf("message latency %0d cycles: %0d half-layer turns uncontended, %0d contended", i,
                       histogram[i], histogram_busy[i]));
    foreach (single_bank_turns[l])
      if (even_edges[l] == 0 || even_edges[l] == 32)
        note($sformatf("layer %0d has all its edges in bank %0d: %0d uncontended turns, worst %0d cycles", l,
                       even_edges[l] == 32 ? 0 : 1, single_bank_turns[l], single_bank_worst[l]));
    note($sformatf("iteration of the stage alone %0d to %0d cycles over %0d iterations, derived %0d", iteration_alone_min,
                   iteration_alone_max, iteration_alone_count, ITERATION_DERIVED));
    if (iteration_shared_count > 0)
      note($sformatf("iteration under retry traffic %0.1f cycles on average over %0d iterations, %0.2f times the derived %0d",
                     real'(iteration_shared_sum) / real'(iteration_shared_count), iteration_shared_count,
                     real'(iteration_shared_sum) / real'(iteration_shared_count) / real'(ITERATION_DERIVED),
                     ITERATION_DERIVED));

    // after the figures above, which it would otherwise change
    completion_search();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      error_summary();
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
