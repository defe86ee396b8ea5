module ldpc_engine_unit_tb;

  localparam int MaxWords = 96;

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
  longint       cycle = 0;
  longint       first_beat [MaxWords];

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
    for (int n = 0; n < MaxWords; n++) begin
      seen[n] = 0;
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
      send_word(n);
      for (int f = n * follow_each; f < (n + 1) * follow_each && f < follow_words; f++) begin
        send_word(main_words + f);
      end
    end
  end

  // results: compare by tag
  logic [127:0] got [64];
  int           beat_index = 0;
  logic [7:0]   result_tid;
  logic [15:0]  result_user;

  always @(posedge clk) begin
    if (rst_n) begin
      res_tready <= $urandom_range(99) < ready_percent;
    end
    if (rst_n && res_tvalid && res_tready) begin
      if (beat_index == 0) begin
        result_tid = res_tid;
        result_user = res_tuser;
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
  longint fa_wait_bound = 820;
  longint fa_done_cycle = -1;
  longint fa_wait_worst = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_sequencer.fa_done) begin
        fa_done_cycle <= cycle;
      end
      if (dut.u_sequencer.copy_go && dut.u_sequencer.head_source == 2'd2 && fa_done_cycle >= 0) begin
        if (cycle - fa_done_cycle > fa_wait_worst) begin
          fa_wait_worst <= cycle - fa_done_cycle;
        end
        if (ready_percent == 100 && cycle - fa_done_cycle > fa_wait_bound) begin
          $display("cycle %0d: finite-alphabet result waited %0d cycles for its copy", cycle, cycle - fa_done_cycle);
          errors++;
        end
        fa_done_cycle <= -1;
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
    while (results < words && cycle < limit) begin
      @(posedge clk);
    end
    for (int n = 0; n < words; n++) begin
      if (seen[n] != 1) begin
        $display("tag %02x returned %0d times", meta[n][7:0], seen[n]);
        errors++;
      end
    end
    // the first two codewords find both slots free, so steady state starts at the third
    if (words > 3 && follow_words == 0) begin
      total = first_beat[words-1] - first_beat[2];
      $display("FIGURE cycles_per_codeword %0d", total / longint'(words - 3));
    end
    if (fa_wait_worst >= 0) begin
      $display("FIGURE fa_result_wait_worst %0d", fa_wait_worst);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
