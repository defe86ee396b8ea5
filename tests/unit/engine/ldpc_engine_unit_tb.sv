module ldpc_engine_unit_tb;

  localparam int MaxWords = 128;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [191:0] cw_tdata = '0;
  logic         cw_tvalid = 1'b0;
  logic         cw_tready;
  logic         cw_tlast = 1'b0;
  logic [7:0]   cw_tid = '0;
  logic [127:0] res_tdata;
  logic         res_tvalid;
  logic         res_tready = 1'b0;
  logic [7:0]   ring_in = 8'h00;
  logic         res_tlast;
  logic [7:0]   res_tid;
  logic [15:0]  res_tuser;
  logic [7:0]   ring_out;
  logic [7:0]   scan_out;

  logic [191:0] beats [MaxWords*128];
  logic [39:0]  meta [MaxWords+1];
  logic [127:0] expected [MaxWords*64];

  string        set_name;
  string        case_dir;
  int           words;
  int           main_words;
  int           follow_words;
  int           follow_each;
  string        follow_name;
  int           gap_percent;
  int           ready_percent;
  int           errors = 0;
  int           results = 0;
  int           seen [MaxWords];
  int           sent [MaxWords];
  int           sent_total = 0;
  bit           sending = 1'b1;
  string        stream_name;
  int           stream_start;
  int           stream_words = 0;
  string        stream_flip_name;
  int           stream_flip_start;
  int           stream_flip_words = 0;
  bit           stall_to_done = 1'b0;
  bit           stall = 1'b0;
  longint       cycle = 0;
  longint       first_beat [MaxWords];
  int           stream_count = 0;

  longint fa_wait_bound = 820;
  longint fa_done_cycle = -1;
  logic [7:0] fa_tag;
  int     fa_ahead_at_done;
  longint fa_wait_worst = -1;
  logic [7:0] fa_worst_tag;
  int     fa_worst_ahead;
  int     fa_copies = 0;
  int     fa_passed_over = 0;
  bit     fa_late = 1'b0;
  longint fa_leave_cycle [256];
  longint fa_leave_worst = -1;
  longint fa_leave_bound = 0;
  bit     leave_late [256];

  longint fa_iteration_bound = 0;
  longint fa_start_cycle = -1;
  bit     fa_slow = 1'b0;
  longint fa_stage_worst = -1;
  int     fa_stage_worst_count;
  longint fa_busy_cycles = 0;
  longint fa_port_free = 0;
  longint fa_port_grants = 0;
  longint fa_busy_accepted = 0;
  int     fa_stages = 0;

  always #0.5 clk = !clk;
  always #5 ring_clk = !ring_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  ldpc_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .cw_tdata  (cw_tdata),
    .cw_tvalid (cw_tvalid),
    .cw_tready (cw_tready),
    .cw_tlast  (cw_tlast),
    .cw_tid    (cw_tid),
    .res_tdata (res_tdata),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tlast (res_tlast),
    .res_tid   (res_tid),
    .res_tuser (res_tuser),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // codewords in file order, one credit each
  task automatic send_word(input int n);
    int last;
    bit missing;
    last = int'(meta[n][15:8]);
    missing = meta[n][32];
    while (!cw_tready) begin
      @(posedge clk);
    end
    sent[n]++;
    sent_total++;
    for (int b = 0; b <= last; b++) begin
      while ($urandom_range(99) < gap_percent) begin
        cw_tvalid <= 1'b0;
        @(posedge clk);
      end
      cw_tvalid <= 1'b1;
      cw_tdata <= beats[n*128 + b];
      cw_tid <= meta[n][7:0];
      cw_tlast <= (b == last) && !missing;
      if (b == 0) begin
        first_beat[n] = cycle;
        $display("cycle %0d: first beat of tag %02x", cycle, meta[n][7:0]);
      end
      @(posedge clk);
    end
    cw_tvalid <= 1'b0;
    cw_tlast <= 1'b0;
    while (cw_tready) begin
      @(posedge clk);
    end
  endtask

  // one register write on the ring, addressed to this node
  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] frame [4];
    frame[0] = 8'hC0;
    frame[1] = address;
    frame[2] = data;
    frame[3] = 8'h00;
    for (int i = 0; i < 4; i++) begin
      @(posedge ring_clk);
      ring_in <= frame[i];
    end
    @(posedge ring_clk);
    ring_in <= 8'h00;
  endtask

  initial begin
    int value;
    if (!$value$plusargs("set=%s", set_name)) begin
      set_name = "mixed";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = ".";
    end
    if (!$value$plusargs("fa_wait_bound=%d", fa_wait_bound)) begin
      fa_wait_bound = 820;
    end
    void'($value$plusargs("fa_leave_bound=%d", fa_leave_bound));
    void'($value$plusargs("fa_iteration_bound=%d", fa_iteration_bound));
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    $readmemh({case_dir, "/", set_name, ".beats.hex"}, beats);
    $readmemh({case_dir, "/", set_name, ".meta.hex"}, meta);
    $readmemh({case_dir, "/", set_name, ".result.hex"}, expected);
    words = 0;
    while (words < MaxWords && meta[words] != 40'hffffffffff) begin
      words++;
    end

    // a second set sent in groups after the first set's leading codewords
    main_words = words;
    follow_words = 0;
    if ($value$plusargs("follow=%s", follow_name)) begin
      if (!$value$plusargs("follow_each=%d", follow_each)) begin
        follow_each = 4;
      end
      $readmemh({case_dir, "/", follow_name, ".beats.hex"}, beats, main_words * 128);
      $readmemh({case_dir, "/", follow_name, ".meta.hex"}, meta, main_words);
      $readmemh({case_dir, "/", follow_name, ".result.hex"}, expected, main_words * 64);
      while (main_words + follow_words < MaxWords && meta[main_words + follow_words] != 40'hffffffffff) begin
        follow_words++;
      end
      words = main_words + follow_words;
    end

    // codewords sent back to back behind each codeword of the first set, until its result has left
    if ($value$plusargs("stream=%s", stream_name)) begin
      stream_start = words;
      $readmemh({case_dir, "/", stream_name, ".beats.hex"}, beats, stream_start * 128);
      $readmemh({case_dir, "/", stream_name, ".meta.hex"}, meta, stream_start);
      $readmemh({case_dir, "/", stream_name, ".result.hex"}, expected, stream_start * 64);
      while (stream_start + stream_words < MaxWords && meta[stream_start + stream_words] != 40'hffffffffff) begin
        stream_words++;
      end
      words = stream_start + stream_words;
    end
    if (stream_words > 0 && $value$plusargs("stream_flip=%s", stream_flip_name)) begin
      stream_flip_start = words;
      $readmemh({case_dir, "/", stream_flip_name, ".beats.hex"}, beats, stream_flip_start * 128);
      $readmemh({case_dir, "/", stream_flip_name, ".meta.hex"}, meta, stream_flip_start);
      $readmemh({case_dir, "/", stream_flip_name, ".result.hex"}, expected, stream_flip_start * 64);
      while (stream_flip_start + stream_flip_words < MaxWords
             && meta[stream_flip_start + stream_flip_words] != 40'hffffffffff) begin
        stream_flip_words++;
      end
      words = stream_flip_start + stream_flip_words;
    end
    stall_to_done = $test$plusargs("stall_to_done");
    for (int n = 0; n < MaxWords; n++) begin
      seen[n] = 0;
      sent[n] = 0;
    end
    for (int t = 0; t < 256; t++) begin
      fa_leave_cycle[t] = -1;
      leave_late[t] = 1'b0;
    end

    repeat (4) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (2) @(posedge ring_clk);
    if ($value$plusargs("passes=%d", value)) begin
      ring_write(8'h01, 8'(value));
    end
    if ($value$plusargs("threshold=%d", value)) begin
      ring_write(8'h02, 8'(value));
    end
    if ($value$plusargs("iterations=%d", value)) begin
      ring_write(8'h03, 8'(value));
    end
    if ($value$plusargs("weights=%h", value)) begin
      ring_write(8'h04, 8'(value));
    end
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;

    for (int n = 0; n < main_words; n++) begin
      // A stall that begins with a flip-stage result still queued would hold
      // this codeword's own flip passes, so the engine is emptied first.
      while (stall_to_done && results < sent_total) begin
        @(posedge clk);
      end
      stall = stall_to_done;
      send_word(n);
      for (int f = n * follow_each; f < (n + 1) * follow_each && f < follow_words; f++) begin
        send_word(main_words + f);
      end
      for (int k = 0; stream_words > 0 && seen[n] == 0; k++) begin
        // the second one from the flip set, so that a flip-stage result can form behind the first
        if (stream_flip_words > 0 && k == 1) begin
          send_word(stream_flip_start + stream_count % stream_flip_words);
        end else begin
          send_word(stream_start + stream_count % stream_words);
        end
        stream_count++;
      end
    end
    sending = 1'b0;
  end

  // results: compare by tag
  logic [127:0] got [64];
  int           beat_index = 0;
  logic [7:0]   result_tid;
  logic [15:0]  result_user;

  always @(posedge clk) begin
    // held low from the first beat of a codeword of the first set to the stage's done
    if (rst_n) begin
      if (dut.u_sequencer.fa_done) begin
        stall = 1'b0;
      end
      res_tready <= !stall && $urandom_range(99) < ready_percent;
    end
    if (rst_n && res_tvalid && res_tready) begin
      if (beat_index == 0) begin
        result_tid = res_tid;
        result_user = res_tuser;
        // first beat of a finite-alphabet result, counted from its done
        if (res_tuser[8] && fa_leave_cycle[res_tid] >= 0) begin
          if (cycle - fa_leave_cycle[res_tid] > fa_leave_worst) begin
            fa_leave_worst = cycle - fa_leave_cycle[res_tid];
          end
          fa_leave_cycle[res_tid] = -1;
          leave_late[res_tid] = 1'b0;
        end
      end else if (res_tid != result_tid || res_tuser != result_user) begin
        $display("tid or tuser changed inside a result at beat %0d", beat_index);
        errors++;
      end
      got[beat_index] = res_tdata;
      if (res_tlast != (beat_index == 63)) begin
        $display("res_tlast wrong at beat %0d", beat_index);
        errors++;
      end
      beat_index++;
      if (res_tlast || beat_index == 64) begin
        check_result();
        beat_index = 0;
      end
    end
  end

  task automatic check_result();
    int n;
    int bad;
    n = -1;
    for (int i = 0; i < words; i++) begin
      if (meta[i][7:0] == result_tid) begin
        n = i;
      end
    end
    if (n < 0) begin
      $display("result with unknown tag %02x", result_tid);
      errors++;
      return;
    end
    seen[n]++;
    bad = 0;
    for (int j = 0; j < 64; j++) begin
      if (got[j] !== expected[n*64 + j]) begin
        bad++;
      end
    end
    if (result_user !== meta[n][31:16]) begin
      $display("tag %02x: tuser %04x, expected %04x", result_tid, result_user, meta[n][31:16]);
      errors++;
    end
    if (bad != 0) begin
      $display("tag %02x: %0d of 64 beats differ", result_tid, bad);
      errors++;
    end
    $display("cycle %0d: result tag %02x tuser %04x %s", cycle, result_tid, result_user, bad == 0 ? "ok" : "WRONG");
    results++;
  endtask

  // wait of a finished finite-alphabet result for its copy into u_dec_out
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_sequencer.fa_done) begin
        fa_done_cycle <= cycle;
        fa_tag <= dut.u_sequencer.fa_ctx_tag;
        fa_ahead_at_done <= int'(dut.u_sequencer.u_results.count) + int'(dut.u_sequencer.out_busy);
        fa_leave_cycle[dut.u_sequencer.fa_ctx_tag] <= cycle;
        fa_late <= 1'b0;
      end
      if (dut.u_sequencer.copy_go && dut.u_sequencer.head_source == 2'd2 && fa_done_cycle >= 0) begin
        fa_copies++;
        // a flip-stage or zero-pass result was ready too, and the older one went first
        if (dut.u_sequencer.u_results.count != 3'd0) begin
          fa_passed_over++;
        end
        if (cycle - fa_done_cycle > fa_wait_worst) begin
          fa_wait_worst <= cycle - fa_done_cycle;
          fa_worst_tag <= fa_tag;
          fa_worst_ahead <= fa_ahead_at_done;
        end
        fa_done_cycle <= -1;
      end else if (fa_done_cycle >= 0 && ready_percent == 100 && !fa_late && cycle - fa_done_cycle > fa_wait_bound) begin
        $display("cycle %0d: finite-alphabet result %02x not copied %0d cycles after its done",
                 cycle, fa_tag, cycle - fa_done_cycle);
        fa_late <= 1'b1;
        errors++;
      end
    end
  end

  // first beat of a finished finite-alphabet result at res_tvalid, where res_tready has been high since its done
  always @(posedge clk) begin
    if (rst_n && fa_leave_bound > 0 && ready_percent == 100) begin
      for (int t = 0; t < 256; t++) begin
        if (fa_leave_cycle[t] >= 0 && !leave_late[t] && cycle - fa_leave_cycle[t] > fa_leave_bound) begin
          $display("cycle %0d: finite-alphabet result %02x not at res_tvalid %0d cycles after its done",
                   cycle, t[7:0], cycle - fa_leave_cycle[t]);
          leave_late[t] = 1'b1;
          errors++;
        end
      end
    end
  end

  // Stage time from hand-over to done against fa_iteration_bound cycles an iteration, and the
  // channel SRAM cycles that the users ranked above the stage left it.
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_sequencer.fa_start) begin
        fa_start_cycle <= cycle;
        fa_slow <= 1'b0;
      end
      if (dut.u_sequencer.fa_active) begin
        fa_busy_cycles++;
        if (!dut.u_sequencer.u_ports.ing_wr_en && !dut.u_sequencer.u_ports.flip_chan_req
            && !dut.u_sequencer.u_ports.copy_chan_req) begin
          fa_port_free++;
        end
        if (dut.u_sequencer.fa_chan_gnt) begin
          fa_port_grants++;
        end
        if (dut.u_sequencer.ing_start) begin
          fa_busy_accepted++;
        end
        if (fa_iteration_bound > 0 && !fa_slow && fa_start_cycle >= 0
            && cycle - fa_start_cycle > longint'(dut.u_sequencer.fa_limit) * fa_iteration_bound) begin
          $display("cycle %0d: finite-alphabet stage still busy %0d cycles after its hand-over, limit %0d iterations",
                   cycle, cycle - fa_start_cycle, dut.u_sequencer.fa_limit);
          fa_slow <= 1'b1;
          errors++;
        end
      end
      if (dut.u_sequencer.fa_done && fa_start_cycle >= 0) begin
        fa_stages++;
        if (cycle - fa_start_cycle > fa_stage_worst) begin
          fa_stage_worst <= cycle - fa_start_cycle;
          fa_stage_worst_count <= int'(dut.u_sequencer.fa_count);
        end
        $display("cycle %0d: finite-alphabet stage done after %0d cycles and %0d iterations, %0d cycles an iteration",
                 cycle, cycle - fa_start_cycle, dut.u_sequencer.fa_count,
                 (cycle - fa_start_cycle) / longint'(dut.u_sequencer.fa_count));
        if (fa_iteration_bound > 0 && !fa_slow
            && cycle - fa_start_cycle > longint'(dut.u_sequencer.fa_count) * fa_iteration_bound) begin
          $display("cycle %0d: finite-alphabet stage took %0d cycles for %0d iterations, over %0d",
                   cycle, cycle - fa_start_cycle, dut.u_sequencer.fa_count,
                   longint'(dut.u_sequencer.fa_count) * fa_iteration_bound);
          errors++;
        end
        fa_start_cycle <= -1;
      end
    end
  end

  initial begin
    longint limit;
    longint total;
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 200000;
    end
    wait (rst_n);
    while ((sending || results < sent_total) && cycle < limit) begin
      @(posedge clk);
    end
    for (int n = 0; n < words; n++) begin
      if (seen[n] != sent[n] || (stream_words == 0 && sent[n] != 1)) begin
        $display("tag %02x sent %0d times, returned %0d times", meta[n][7:0], sent[n], seen[n]);
        errors++;
      end
    end
    // the first two codewords find both slots free, so steady state starts at the third
    if (words > 3 && follow_words == 0 && stream_words == 0) begin
      total = first_beat[words-1] - first_beat[2];
      $display("FIGURE cycles_per_codeword %0d", total / longint'(words - 3));
    end
    if (fa_wait_worst >= 0) begin
      $display("FIGURE fa_result_wait_worst %0d", fa_wait_worst);
      $display("worst wait: tag %02x, %0d results ahead at its done; %0d finite-alphabet copies, %0d taken before a ready flip-stage result",
               fa_worst_tag, fa_worst_ahead, fa_copies, fa_passed_over);
      $display("FIGURE fa_result_leave_worst %0d", fa_leave_worst);
    end
    if (fa_iteration_bound > 0) begin
      if (fa_stages == 0) begin
        $display("no finite-alphabet stage ended");
        errors++;
      end else begin
        $display("FIGURE fa_stage_worst %0d cycles for %0d iterations, %0d an iteration against %0d",
                 fa_stage_worst, fa_stage_worst_count, fa_stage_worst / longint'(fa_stage_worst_count),
                 fa_iteration_bound);
      end
      $display("stage busy %0d cycles: channel SRAM free of the users above it in %0d, stage reads %0d, codewords accepted %0d",
               fa_busy_cycles, fa_port_free, fa_port_grants, fa_busy_accepted);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
