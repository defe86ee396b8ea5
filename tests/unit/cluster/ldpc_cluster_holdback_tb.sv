`timescale 1ns/1ps

module ldpc_cluster_holdback_tb;

  localparam int MaxWords = 96;
  localparam int Engines = 8;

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
  logic         res_tlast;
  logic [7:0]   res_tid;
  logic [15:0]  res_tuser;
  logic [7:0]   ring_out;
  logic [31:0]  scan_out;

  always #0.5 clk = !clk;
  always #5 ring_clk = !ring_clk;

  ldpc_cluster dut (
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
    .ring_in   (8'h00),
    .ring_out  (ring_out),
    .scan_en   (1'b0),
    .scan_in   (32'h0),
    .scan_out  (scan_out)
  );

  logic [191:0] beats [MaxWords*128];
  logic [39:0]  meta [MaxWords+1];
  logic [127:0] expected [MaxWords*64];

  int fa_first;
  int fa_words = 0;
  int clean_first;
  int clean_words = 0;
  int flip_first;
  int flip_words = 0;

  longint cycle = 0;
  int     errors = 0;
  longint bound = 3892;
  longint port_bound = 5055;
  int     flip_each;
  int     fa_total;
  bit     sending = 1'b1;
  int     sent_total = 0;
  int     results = 0;
  int     fa_sent = 0;
  int     fa_returned = 0;

  // codewords in flight, by the tag the bench gave them
  int     tag_source [256];
  bit     tag_busy [256];
  longint fa_done_at [256];
  int     send_queue [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int load_set(string name, int first);
    int count;
    $readmemh({"tests/cases/", name, ".beats.hex"}, beats, first * 128);
    $readmemh({"tests/cases/", name, ".meta.hex"}, meta, first);
    $readmemh({"tests/cases/", name, ".result.hex"}, expected, first * 64);
    count = 0;
    while (first + count < MaxWords && meta[first + count] != 40'hffffffffff) begin
      count++;
    end
    return count;
  endfunction

  // ingress: beats of the queued codewords, back to back, each under a free tag
  int   source = -1;
  bit   stall = 1'b0;
  int   beat = 0;
  logic [7:0] next_tag = 8'h00;

  function automatic logic [7:0] free_tag();
    while (tag_busy[next_tag]) begin
      next_tag++;
    end
    next_tag++;
    return next_tag - 8'd1;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (cw_tvalid && cw_tready) begin
        beat++;
        if (cw_tlast) begin
          source = -1;
        end
      end
      if (source < 0 && send_queue.size() > 0) begin
        logic [7:0] tag;
        source = send_queue.pop_front();
        beat = 0;
        tag = free_tag();
        tag_busy[tag] = 1'b1;
        tag_source[tag] = source;
        cw_tid <= tag;
        sent_total++;
      end
      cw_tvalid <= source >= 0;
      if (source >= 0) begin
        cw_tdata <= beats[source*128 + beat];
        cw_tlast <= beat == 127;
      end else begin
        cw_tlast <= 1'b0;
      end
    end
  end

  // Traffic: zero-pass codewords back to back, a three-pass codeword every
  // flip_each, and one finite-alphabet codeword at a time. res_tready is held
  // low from that codeword's hand-over to its stage's done, so that every
  // engine is full at the done, and high from then on. A stall that began
  // earlier would hold the codeword's own flip passes behind a waiting result.

  initial begin
    int count;
    if (!$value$plusargs("bound=%d", bound)) begin
      bound = 3892;
    end
    if (!$value$plusargs("port_bound=%d", port_bound)) begin
      port_bound = 5055;
    end
    if (!$value$plusargs("flip_each=%d", flip_each)) begin
      flip_each = 3;
    end
    if (!$value$plusargs("fa_total=%d", fa_total)) begin
      fa_total = 16;
    end
    fa_first = 0;
    fa_words = load_set("fa_converge", fa_first);
    clean_first = fa_first + fa_words;
    clean_words = load_set("clean", clean_first);
    flip_first = clean_first + clean_words;
    flip_words = load_set("workload", flip_first);
    if (fa_words == 0 || clean_words == 0 || flip_words == 0 || flip_first + flip_words > MaxWords) begin
      $display("case sets missing or too large: %0d %0d %0d", fa_words, clean_words, flip_words);
      $display("BENCH FAIL");
      $finish;
    end
    for (int t = 0; t < 256; t++) begin
      tag_busy[t] = 1'b0;
      fa_done_at[t] = -1;
      port_late[t] = 1'b0;
    end

    repeat (8) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (4) @(posedge ring_clk);
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    res_tready <= 1'b1;

    count = 0;
    while (fa_returned < fa_total) begin
      if (send_queue.size() < 1) begin
        count++;
        if (fa_sent == fa_returned && fa_sent < fa_total) begin
          send_queue.push_back(fa_first + fa_sent % fa_words);
          fa_sent++;
        end else if (count % flip_each == 0) begin
          send_queue.push_back(flip_first + count % flip_words);
        end else begin
          send_queue.push_back(clean_first + count % clean_words);
        end
      end
      @(posedge clk);
    end
    sending = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (fa_start != '0) begin
        stall = 1'b1;
      end
      if (fa_done != '0) begin
        stall = 1'b0;
      end
      res_tready <= !stall;
    end
  end

  // results at the port, compared by tag
  logic [127:0] got [64];
  int           beat_index = 0;
  logic [7:0]   result_tid;
  logic [15:0]  result_user;
  longint       leave_worst = -1;
  logic [7:0]   leave_worst_tag;
  bit           port_late [256];
  longint       engine_beat_at [256];
  int           engine_beat_results [256];
  longint       collector_worst = -1;
  int           collector_worst_results;

  always @(posedge clk) begin
    if (rst_n && res_tvalid && res_tready) begin
      if (beat_index == 0) begin
        result_tid = res_tid;
        result_user = res_tuser;
        if (fa_done_at[res_tid] >= 0) begin
          if (cycle - fa_done_at[res_tid] > leave_worst) begin
            leave_worst = cycle - fa_done_at[res_tid];
            leave_worst_tag = res_tid;
          end
          if (engine_beat_at[res_tid] >= 0 && cycle - engine_beat_at[res_tid] > collector_worst) begin
            collector_worst = cycle - engine_beat_at[res_tid];
            collector_worst_results = results - engine_beat_results[res_tid];
          end
          fa_done_at[res_tid] = -1;
          port_late[res_tid] = 1'b0;
        end
      end else if (res_tid != result_tid || res_tuser != result_user) begin
        $display("cycle %0d: tid or tuser changed inside a result at beat %0d", cycle, beat_index);
        errors++;
      end
      got[beat_index] = res_tdata;
      if (res_tlast != (beat_index == 63)) begin
        $display("cycle %0d: res_tlast wrong at beat %0d", cycle, beat_index);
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
    if (!tag_busy[result_tid]) begin
      $display("cycle %0d: result with tag %02x, which is not in flight", cycle, result_tid);
      errors++;
      return;
    end
    n = tag_source[result_tid];
    tag_busy[result_tid] = 1'b0;
    bad = 0;
    for (int j = 0; j < 64; j++) begin
      if (got[j] !== expected[n*64 + j]) begin
        bad++;
      end
    end
    if (result_user !== meta[n][31:16]) begin
      $display("cycle %0d: tag %02x tuser %04x, expected %04x", cycle, result_tid, result_user, meta[n][31:16]);
      errors++;
    end
    if (bad != 0) begin
      $display("cycle %0d: tag %02x, %0d of 64 beats differ", cycle, result_tid, bad);
      errors++;
    end
    if (n < clean_first) begin
      fa_returned++;
    end
    results++;
  endtask

  // each engine's finished finite-alphabet result, from the stage's done to the start of its copy
  logic [Engines-1:0] fa_start;
  logic [Engines-1:0] fa_done;
  logic [Engines-1:0] fa_copy;
  logic [7:0]         fa_tag [Engines];
  int                 fa_ahead [Engines];

  logic [Engines-1:0] engine_valid;
  logic [7:0]         engine_tid [Engines];

`define PROBE(e) \
  assign engine_valid[e] = dut.engine_res_tvalid[e]; \
  assign engine_tid[e] = dut.engine_res_tid[e]; \
  assign fa_start[e] = dut.u_engine``e.u_sequencer.fa_start; \
  assign fa_done[e] = dut.u_engine``e.u_sequencer.fa_done; \
  assign fa_copy[e] = dut.u_engine``e.u_sequencer.copy_go && dut.u_engine``e.u_sequencer.head_source == 2'd2; \
  assign fa_tag[e] = dut.u_engine``e.u_sequencer.fa_ctx_tag; \
  assign fa_ahead[e] = int'(dut.u_engine``e.u_sequencer.u_results.count) + int'(dut.u_engine``e.u_sequencer.out_busy);

  `PROBE(0)
  `PROBE(1)
  `PROBE(2)
  `PROBE(3)
  `PROBE(4)
  `PROBE(5)
  `PROBE(6)
  `PROBE(7)

  longint done_cycle [Engines];
  logic [7:0] done_tag [Engines];
  int     done_ahead [Engines];
  int     done_results [Engines];
  bit     late [Engines];
  longint wait_worst = -1;
  int     worst_engine;
  logic [7:0] worst_tag;
  int     worst_ahead;
  int     worst_results;
  int     waits = 0;

  initial begin
    for (int e = 0; e < Engines; e++) begin
      done_cycle[e] = -1;
      late[e] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < Engines; e++) begin
        if (fa_done[e]) begin
          done_cycle[e] = cycle;
          done_tag[e] = fa_tag[e];
          done_ahead[e] = fa_ahead[e];
          done_results[e] = results;
          late[e] = 1'b0;
          fa_done_at[fa_tag[e]] = cycle;
          engine_beat_at[fa_tag[e]] = -1;
        end
        // first beat at the engine's own port
        if (engine_valid[e] && fa_done_at[engine_tid[e]] >= 0 && engine_beat_at[engine_tid[e]] < 0) begin
          engine_beat_at[engine_tid[e]] = cycle;
          engine_beat_results[engine_tid[e]] = results;
        end
        if (fa_copy[e] && done_cycle[e] >= 0) begin
          waits++;
          $display("cycle %0d: engine %0d copies finite-alphabet result %02x, %0d cycles after its done, %0d results ahead then",
                   cycle, e, done_tag[e], cycle - done_cycle[e], done_ahead[e]);
          if (cycle - done_cycle[e] > wait_worst) begin
            wait_worst = cycle - done_cycle[e];
            worst_engine = e;
            worst_tag = done_tag[e];
            worst_ahead = done_ahead[e];
            worst_results = results - done_results[e];
          end
          done_cycle[e] = -1;
        end else if (done_cycle[e] >= 0 && !late[e] && cycle - done_cycle[e] > bound) begin
          $display("cycle %0d: engine %0d, finite-alphabet result %02x not copied %0d cycles after its done",
                   cycle, e, done_tag[e], cycle - done_cycle[e]);
          late[e] = 1'b1;
          errors++;
        end
      end
      for (int t = 0; t < 256; t++) begin
        if (fa_done_at[t] >= 0 && !port_late[t] && cycle - fa_done_at[t] > port_bound) begin
          $display("cycle %0d: finite-alphabet result %02x not at the result port %0d cycles after its done",
                   cycle, t[7:0], cycle - fa_done_at[t]);
          port_late[t] = 1'b1;
          errors++;
        end
      end
    end
  end

  initial begin
    longint limit;
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 400000;
    end
    wait (rst_n);
    while ((sending || send_queue.size() > 0 || source >= 0 || results < sent_total) && cycle < limit) begin
      @(posedge clk);
    end
    if (results != sent_total) begin
      $display("%0d codewords sent, %0d results returned by cycle %0d", sent_total, results, cycle);
      errors++;
    end
    if (waits != fa_total) begin
      $display("%0d finite-alphabet waits measured, %0d codewords sent", waits, fa_total);
      errors++;
    end
    $display("%0d codewords, %0d finite-alphabet results, bound %0d cycles to the copy and %0d to the port",
             sent_total, waits, bound, port_bound);
    if (waits > 0) begin
      $display("FIGURE fa_result_wait_worst %0d", wait_worst);
      $display("worst wait: engine %0d, tag %02x, %0d results ahead at its done, %0d results left the cluster meanwhile",
               worst_engine, worst_tag, worst_ahead, worst_results);
      $display("FIGURE fa_result_leave_worst %0d (tag %02x)", leave_worst, leave_worst_tag);
      $display("worst wait from the engine's first beat to the result port: %0d cycles, %0d results sent meanwhile",
               collector_worst, collector_worst_results);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
