`timescale 1ns/1ps

module ldpc_fa_stage_tb;

  localparam int MaxCases = 64;
  localparam int BoundLimit = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [5:0]   fa_iterations;
  logic         start;
  logic         slot;
  logic         busy;
  logic         done;
  logic         converged;
  logic [5:0]   iterations;
  logic         chan_req;
  logic [7:0]   chan_addr;
  logic         chan_gnt;
  logic [191:0] chan_rdata;
  logic         edge0_ce;
  logic         edge0_we;
  logic [7:0]   edge0_addr;
  logic [191:0] edge0_wdata;
  logic [191:0] edge0_rdata;
  logic         edge1_ce;
  logic         edge1_we;
  logic [7:0]   edge1_addr;
  logic [191:0] edge1_wdata;
  logic [191:0] edge1_rdata;
  logic         dec_ce;
  logic         dec_we;
  logic [6:0]   dec_addr;
  logic [63:0]  dec_wdata;
  logic [63:0]  dec_rdata;
  logic         fwd_req;
  logic [191:0] fwd_data;
  logic [5:0]   fwd_amount;
  logic         fwd_half;
  logic         fwd_gnt;
  logic         fwd_ret_valid;
  logic [95:0]  fwd_ret_data;
  logic         rev_req;
  logic [191:0] rev_data;
  logic [5:0]   rev_amount;
  logic         rev_half;
  logic         rev_gnt;
  logic         rev_ret_valid;
  logic [95:0]  rev_ret_data;

  always #0.5 clk = ~clk;

  ldpc_fa_stage u_dut (.*);

  // reference copy of the layer table
  logic [8:0] table_index;
  logic [6:0] table_column_out;
  logic [1:0] table_edge_out;
  logic [5:0] table_shift_out;

  ldpc_layer_rom u_table (
    .index      (table_index),
    .column     (table_column_out),
    .edge_index (table_edge_out),
    .shift      (table_shift_out),
    .shared_prev(),
    .shared_next()
  );

  int table_column [512];
  int table_edge [512];
  int layer_of [128][4];

  // options
  int deny_percent;
  int burst_max;
  int rev_deny_percent;
  int rev_burst_max;
  int case_count;
  int case_limit;
  int fill_unknown;
  int reset_case;
  string case_prefix;
  logic [191:0] case_channel [MaxCases * 128];
  logic [63:0]  case_decisions [MaxCases * 128];
  logic [23:0]  case_meta [MaxCases + 1];

  function automatic logic [191:0] garbage();
    logic [191:0] value;
    if (fill_unknown != 0) begin
      value = 'x;
    end else begin
      for (int word = 0; word < 6; word++) begin
        value[32*word +: 32] = $urandom;
      end
    end
    return value;
  endfunction

  // output lane j takes input lane (j + 32 x half + amount) mod 64
  function automatic logic [95:0] rotate(input logic [191:0] data, input logic [5:0] amount, input logic half);
    logic [95:0] result;
    for (int lane = 0; lane < 32; lane++) begin
      result[3*lane +: 3] = data[3*((lane + 32 * int'(half) + int'(amount)) % 64) +: 3];
    end
    return result;
  endfunction

  // a denial starts with the given chance and lasts up to burst_max cycles
  int chan_hold;
  int fwd_hold;
  int rev_hold;
  logic chan_allow;
  logic fwd_allow;
  logic rev_allow;

  function automatic int next_hold(input int hold, input int percent, input int longest);
    if (hold > 0) begin
      return hold - 1;
    end
    if (percent > 0 && $urandom_range(99) < percent) begin
      return $urandom_range(longest, 1);
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    chan_hold <= next_hold(chan_hold, deny_percent, burst_max);
    fwd_hold <= next_hold(fwd_hold, deny_percent, burst_max);
    rev_hold <= next_hold(rev_hold, rev_deny_percent, rev_burst_max);
  end

  // with alternate set, a flip stage that always requests takes every other shifter cycle
  int alternate;
  logic flip_turn;

  always @(posedge clk) begin
    flip_turn <= (alternate != 0) & ~flip_turn;
  end

  assign chan_allow = (chan_hold == 0);
  assign fwd_allow = (fwd_hold == 0) & ~flip_turn;
  assign rev_allow = (rev_hold == 0) & ~flip_turn;
  assign chan_gnt = chan_req & chan_allow;
  assign fwd_gnt = fwd_req & fwd_allow;
  assign rev_gnt = rev_req & rev_allow;

  // memories with one cycle of read latency, scrambled in every cycle without a read
  logic [191:0] chan_memory [256];
  logic [191:0] edge0_memory [256];
  logic [191:0] edge1_memory [256];
  logic [63:0]  dec_memory [128];

  always @(posedge clk) begin
    chan_rdata <= chan_gnt ? chan_memory[chan_addr] : garbage();
    if (edge0_ce && edge0_we) begin
      edge0_memory[edge0_addr] <= edge0_wdata;
    end
    edge0_rdata <= (edge0_ce && !edge0_we) ? edge0_memory[edge0_addr] : garbage();
    if (edge1_ce && edge1_we) begin
      edge1_memory[edge1_addr] <= edge1_wdata;
    end
    edge1_rdata <= (edge1_ce && !edge1_we) ? edge1_memory[edge1_addr] : garbage();
    if (dec_ce && dec_we) begin
      dec_memory[dec_addr] <= dec_wdata;
    end
    dec_rdata <= (dec_ce && !dec_we) ? dec_memory[dec_addr] : 64'(garbage());
  end

  // shifter pair, each returning one cycle after its grant
  always @(posedge clk) begin
    if (!rst_n) begin
      fwd_ret_valid <= 1'b0;
      rev_ret_valid <= 1'b0;
    end else begin
      fwd_ret_valid <= fwd_gnt;
      rev_ret_valid <= rev_gnt;
    end
    fwd_ret_data <= fwd_gnt ? rotate(fwd_data, fwd_amount, fwd_half) : 96'(garbage());
    rev_ret_data <= rev_gnt ? rotate(rev_data, rev_amount, rev_half) : 96'(garbage());
  end

  // checks on the ports
  int errors;
  int cycle;
  int read_count;
  int write_count;
  int dec_write_count;
  int merge_count;
  int stall_cycles;
  int no_stall;
  int merged_write_count;
  int written [128][4];
  int last_read_cycle [2048];
  int bound_worst;
  int bound_layers;
  int layer_start_cycle [2048];
  logic [6:0] first_read_column;
  logic       held_fwd;
  logic       held_rev;
  logic       held_chan;
  logic [191:0] held_fwd_data;
  logic [5:0]   held_fwd_amount;
  logic         held_fwd_half;
  logic [191:0] held_rev_data;
  logic [5:0]   held_rev_amount;
  logic         held_rev_half;
  logic [7:0]   held_chan_addr;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // reads and writes run by half layer, each half over the layer's 32 positions
  function automatic int table_index_of(input int count);
    return ((count / 64) % 16) * 32 + count % 32;
  endfunction

  task automatic check_messages(input int index, input int column, input int first_edge);
    int iteration;
    int layer;
    int expected;
    iteration = read_count / 1024;
    layer = index / 32;
    for (int edge_index = first_edge; edge_index < first_edge + 2; edge_index++) begin
      expected = iteration + ((layer_of[column][edge_index] < layer) ? 1 : 0);
      if (written[column][edge_index] != expected) begin
        fail($sformatf("layer %0d reads column %0d edge %0d after %0d writes, expected %0d", layer, column, edge_index, written[column][edge_index], expected));
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // a read of one bank is the merge read of the next half-1 write
      if ((edge0_ce && !edge0_we) != (edge1_ce && !edge1_we)) begin
        automatic int index = table_index_of(write_count);
        automatic logic [7:0] address = edge0_ce ? edge0_addr : edge1_addr;
        if ((write_count / 32) % 2 != 1) begin
          fail("merge read outside a half 1");
        end
        if (edge1_ce != table_edge[index][0] || address != {7'(table_column[index]), table_edge[index][1]}) begin
          fail($sformatf("merge read of bank %0d address %0d, the next write is column %0d edge %0d", edge1_ce, address, table_column[index], table_edge[index]));
        end
        merge_count <= merge_count + 1;
      end
      if (edge0_ce && !edge0_we && edge1_ce && !edge1_we) begin
        if (edge1_addr != edge0_addr) begin
          fail("edge banks read at different addresses");
        end
        if (!edge0_addr[0]) begin
          automatic int index = table_index_of(read_count);
          if (edge0_addr[7:1] != 7'(table_column[index])) begin
            fail($sformatf("read %0d of column %0d, table gives %0d", read_count, edge0_addr[7:1], table_column[index]));
          end
          check_messages(index, int'(edge0_addr[7:1]), 0);
          first_read_column <= edge0_addr[7:1];
          if (index % 32 == 31) begin
            last_read_cycle[read_count / 32] <= cycle;
          end
          if (index % 32 == 0) begin
            layer_start_cycle[read_count / 32] <= cycle;
          end
        end else begin
          if (edge0_addr[7:1] != first_read_column) begin
            fail("second read of another column");
          end
          check_messages(table_index_of(read_count), int'(edge0_addr[7:1]), 2);
          read_count <= read_count + 1;
        end
      end
      if (edge0_we && edge1_we) begin
        fail("both banks written in one cycle");
      end
      if (edge0_we || edge1_we) begin
        automatic int index = table_index_of(write_count);
        automatic int column = table_column[index];
        automatic int edge_index = table_edge[index];
        automatic logic [7:0] address = edge0_we ? edge0_addr : edge1_addr;
        if (edge1_we != edge_index[0] || address != {7'(column), edge_index[1]}) begin
          fail($sformatf("write %0d to bank %0d address %0d, table gives column %0d edge %0d", write_count, edge1_we, address, column, edge_index));
        end
        if ((write_count / 32) % 2 == 1) begin
          written[column][edge_index] <= written[column][edge_index] + 1;
          merged_write_count <= merged_write_count + 1;
        end
        if (index % 32 == 0) begin
          automatic int bound = cycle - last_read_cycle[write_count / 32] + 1;
          if (deny_percent == 0 && rev_deny_percent == 0 && alternate == 0) begin
            if (bound > BoundLimit) begin
              fail($sformatf("layer %0d half %0d: first write %0d cycles after the read of its last circulant", index / 32, (write_count / 32) % 2, bound));
            end
            if (bound > bound_worst) begin
              bound_worst <= bound;
            end
            bound_layers <= bound_layers + 1;
          end
        end
        write_count <= write_count + 1;
      end
      if (dec_ce && dec_we) begin
        if (dec_addr != 7'(table_column[dec_write_count % 512])) begin
          fail("decision written to the wrong column");
        end
        dec_write_count <= dec_write_count + 1;
      end

      if (u_dut.fetch_valid && u_dut.column_busy) begin
        stall_cycles <= stall_cycles + 1;
      end

      if (u_dut.node_valid && u_dut.head_valid && u_dut.spare_valid) begin
        fail("forward queue overflow");
      end

      // a request stays up with the same payload until it is granted
      if (held_fwd && (!fwd_req || fwd_data != held_fwd_data || fwd_amount != held_fwd_amount || fwd_half != held_fwd_half)) begin
        fail("forward request changed before its grant");
      end
      if (held_rev && (!rev_req || rev_data != held_rev_data || rev_amount != held_rev_amount || rev_half != held_rev_half)) begin
        fail("reverse request changed before its grant");
      end
      if (held_chan && (!chan_req || chan_addr != held_chan_addr)) begin
        fail("channel request changed before its grant");
      end
      if ($isunknown({busy, done, chan_req, edge0_ce, edge1_ce, dec_ce, fwd_req, rev_req})) begin
        fail("control output unknown");
      end
      if ((edge0_ce && $isunknown({edge0_we, edge0_addr})) || (edge1_ce && $isunknown({edge1_we, edge1_addr})) || (dec_ce && $isunknown({dec_we, dec_addr}))) begin
        fail("memory control unknown");
      end
    end
    held_fwd <= rst_n & fwd_req & !fwd_gnt;
    held_rev <= rst_n & rev_req & !rev_gnt;
    held_chan <= rst_n & chan_req & !chan_gnt;
    held_fwd_data <= fwd_data;
    held_fwd_amount <= fwd_amount;
    held_fwd_half <= fwd_half;
    held_rev_data <= rev_data;
    held_rev_amount <= rev_amount;
    held_rev_half <= rev_half;
    held_chan_addr <= chan_addr;
  end

  task automatic clear_tracking();
    read_count = 0;
    write_count = 0;
    dec_write_count = 0;
    merge_count = 0;
    merged_write_count = 0;
    for (int column = 0; column < 128; column++) begin
      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        written[column][edge_index] = 0;
      end
    end
  endtask

  task automatic load_case(input int number, output int limit, output int expected_iterations, output logic expected_converged, output logic case_slot);
    limit = int'(case_meta[number][23:16]);
    expected_converged = case_meta[number][8];
    expected_iterations = int'(case_meta[number][7:0]);
    case_slot = number[0];
    for (int address = 0; address < 256; address++) begin
      chan_memory[address] = garbage();
      edge0_memory[address] = garbage();
      edge1_memory[address] = garbage();
    end
    for (int column = 0; column < 128; column++) begin
      chan_memory[{case_slot, 7'(column)}] = case_channel[number * 128 + column];
      dec_memory[column] = 64'(garbage());
    end
  endtask

  task automatic run_case(input int number, input bit interrupt, output int cycles);
    int limit;
    int expected_iterations;
    logic expected_converged;
    logic case_slot;
    int begin_cycle;
    int timeout;
    load_case(number, limit, expected_iterations, expected_converged, case_slot);
    clear_tracking();
    repeat ($urandom_range(3)) @(negedge clk);
    fa_iterations = 6'(limit);
    slot = case_slot;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    slot = 1'bx;
    begin_cycle = cycle;

    if (interrupt) begin
      // reset in mid-decode, then the case runs again from the start
      repeat ($urandom_range(4000, 200)) @(negedge clk);
      rst_n = 1'b0;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);
      if (busy) begin
        fail("busy after reset");
      end
      load_case(number, limit, expected_iterations, expected_converged, case_slot);
      clear_tracking();
      slot = case_slot;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      slot = 1'bx;
      begin_cycle = cycle;
    end

    if (!busy) begin
      fail("busy low after start");
    end
    timeout = 0;
    while (!done && timeout < (limit + 1) * 40000) begin
      @(negedge clk);
      timeout++;
      if (!done && !busy) begin
        fail("busy dropped before done");
        break;
      end
    end
    cycles = cycle - begin_cycle;
    if (!done) begin
      fail($sformatf("case %0d: no done", number));
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "time-out");
    end
    @(negedge clk);
    if (busy || done) begin
      fail("busy or done high after the done pulse");
    end
    if (converged !== expected_converged || int'(iterations) != expected_iterations) begin
      fail($sformatf("case %0d: converged %0d iterations %0d, model gives %0d and %0d", number, converged, iterations, expected_converged, expected_iterations));
    end
    for (int column = 0; column < 128; column++) begin
      if (dec_memory[column] !== case_decisions[number * 128 + column]) begin
        fail($sformatf("case %0d: decisions of column %0d differ", number, column));
      end
    end
    // the stop is known after half 0 of the last layer, so its half 1 may be cut short
    if (dec_write_count != 512 * int'(iterations)) begin
      fail($sformatf("%0d decision writes in %0d iterations", dec_write_count, iterations));
    end
    if (read_count < 1024 * int'(iterations) - 32 || read_count > 1024 * int'(iterations)) begin
      fail($sformatf("%0d circulant reads in %0d iterations", read_count, iterations));
    end
    if (write_count < 1024 * int'(iterations) - 32 || write_count > 1024 * int'(iterations)) begin
      fail($sformatf("%0d message writes in %0d iterations", write_count, iterations));
    end
    if (merge_count != merged_write_count) begin
      fail($sformatf("%0d merge reads for %0d half-1 writes", merge_count, merged_write_count));
    end
    $display("case %0d: limit %0d, iterations %0d, converged %0d, %0d cycles, %0d per iteration", number, limit, iterations, converged, cycles, cycles / expected_iterations);
  endtask

  initial begin
    int cycles;
    int total_cycles;
    int total_iterations;
    if (!$value$plusargs("cases=%s", case_prefix)) begin
      case_prefix = "unit_fa";
    end
    if (!$value$plusargs("deny=%d", deny_percent)) begin
      deny_percent = 0;
    end
    if (!$value$plusargs("burst=%d", burst_max)) begin
      burst_max = 12;
    end
    if (!$value$plusargs("rev_deny=%d", rev_deny_percent)) begin
      rev_deny_percent = deny_percent;
    end
    if (!$value$plusargs("rev_burst=%d", rev_burst_max)) begin
      rev_burst_max = burst_max;
    end
    if (!$value$plusargs("alternate=%d", alternate)) begin
      alternate = 0;
    end
    if (!$value$plusargs("unknown=%d", fill_unknown)) begin
      fill_unknown = 0;
    end
    if (!$value$plusargs("no_stall=%d", no_stall)) begin
      no_stall = 0;
    end
    if (!$value$plusargs("reset_case=%d", reset_case)) begin
      reset_case = -1;
    end
    for (int number = 0; number <= MaxCases; number++) begin
      case_meta[number] = 24'hffffff;
    end
    $readmemh({case_prefix, "_chan.hex"}, case_channel);
    $readmemh({case_prefix, "_dec.hex"}, case_decisions);
    $readmemh({case_prefix, "_meta.hex"}, case_meta);
    case_count = 0;
    while (case_count < MaxCases && case_meta[case_count] != 24'hffffff) begin
      case_count++;
    end
    if ($value$plusargs("limit=%d", case_limit) && case_limit < case_count) begin
      case_count = case_limit;
    end
    if (case_count == 0) begin
      $fatal(1, "no cases in %s_meta.hex", case_prefix);
    end

    errors = 0;
    cycle = 0;
    bound_worst = 0;
    bound_layers = 0;
    stall_cycles = 0;
    chan_hold = 0;
    fwd_hold = 0;
    rev_hold = 0;
    flip_turn = 1'b0;
    start = 1'b0;
    slot = 1'b0;
    fa_iterations = 6'd1;
    for (int index = 0; index < 512; index++) begin
      table_index = 9'(index);
      #0.001;
      table_column[index] = int'(table_column_out);
      table_edge[index] = int'(table_edge_out);
      layer_of[table_column_out][table_edge_out] = index / 32;
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    total_cycles = 0;
    total_iterations = 0;
    for (int number = 0; number < case_count; number++) begin
      run_case(number, number == reset_case, cycles);
      total_cycles += cycles;
      total_iterations += int'(iterations);
    end

    $display("FIGURE cycles_per_iteration %0d", total_cycles / total_iterations);
    if (deny_percent == 0 && rev_deny_percent == 0 && alternate == 0) begin
      $display("FIGURE bound_cycles %0d over %0d layers", bound_worst, bound_layers);
    end
    $display("FIGURE scoreboard_stall_cycles %0d", stall_cycles);
    // without contention and in table order the scoreboard must never hold a read
    if (no_stall != 0 && stall_cycles != 0) begin
      fail($sformatf("scoreboard held reads for %0d cycles", stall_cycles));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule
