`timescale 1ns/1ps

// XCHECK_CLUSTER selects the cluster, the engine otherwise
module ldpc_xcheck_tb;

`ifdef XCHECK_CLUSTER
  localparam int ScanWidth = 32;
  localparam int CoreResetMinimum = 16;
  localparam int RingResetMinimum = 8;
  localparam real RingResetDelay = 12.0;
  localparam string Level = "cluster";
`else
  localparam int ScanWidth = 8;
  localparam int CoreResetMinimum = 8;
  localparam int RingResetMinimum = 4;
  localparam real RingResetDelay = 6.5;
  localparam string Level = "engine";
`endif

  logic                 clk = 1'b0;
  logic                 ring_clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 ring_rst_n = 1'b1;
  logic [191:0]         cw_tdata = '0;
  logic                 cw_tvalid = 1'b0;
  logic                 cw_tready;
  logic                 cw_tlast = 1'b0;
  logic [7:0]           cw_tid = '0;
  logic [127:0]         res_tdata;
  logic                 res_tvalid;
  logic                 res_tready = 1'b1;
  logic                 res_tlast;
  logic [7:0]           res_tid;
  logic [15:0]          res_tuser;
  logic [7:0]           ring_in = '0;
  logic [7:0]           ring_out;
  logic                 scan_en = 1'b0;
  logic [ScanWidth-1:0] scan_in = '0;
  logic [ScanWidth-1:0] scan_out;

`ifdef XCHECK_CLUSTER
  ldpc_cluster u_dut (.*);
`else
  ldpc_engine u_dut (.*);
`endif

  // clocks: 1 ns core, 10 ns ring with an unrelated phase
  always #0.5 clk = ~clk;
  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  int core_reset_cycles = CoreResetMinimum;
  int ring_reset_cycles = RingResetMinimum;
  real ring_reset_delay_ns = RingResetDelay;
  int check_cycles = 400;
  int core_done = 0;
  int ring_done = 0;
  int core_checked = 0;
  int ring_checked = 0;
  int unknown = 0;
  int ready_cycle = -1;
  int unknown_count[string];
  realtime unknown_first[string];

  task automatic report_unknown(string name, string value);
    unknown++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = $realtime;
      $display("XCHECK unknown %s = %s at %0.1f ns", name, value, $realtime);
    end
    unknown_count[name]++;
  endtask

  // resets, each for its minimum length, counted in rising edges while low
  // The ring reset falls a few ns after the core reset, so that it reaches the
  // engines' ring side after their core side has left reset.
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    if (core_reset_cycles > 0) begin
      repeat (core_reset_cycles) @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b1;
    core_done = 1;
  end

  initial begin
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    void'($value$plusargs("ring_reset_delay_ns=%f", ring_reset_delay_ns));
    #(ring_reset_delay_ns);
    ring_rst_n = 1'b0;
    if (ring_reset_cycles > 0) begin
      repeat (ring_reset_cycles) @(posedge ring_clk);
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
    ring_done = 1;
  end

  // codewords of 128 beats offered from the core reset's release on
  // The cluster takes a beat on cw_tready. An engine's cw_tready is a credit
  // for the whole codeword, whose other beats move with cw_tvalid alone.
  int beat = 0;
  int frame = 0;
  always @(posedge clk) begin
    if (core_done) begin
`ifdef XCHECK_CLUSTER
      if (cw_tvalid && cw_tready === 1'b1) begin
`else
      if (cw_tvalid && (beat > 0 || cw_tready === 1'b1)) begin
`endif
        beat = (beat + 1) % 128;
        if (beat == 0) frame++;
      end
      cw_tvalid <= 1'b1;
      cw_tlast <= beat == 127;
      cw_tid <= 8'(frame);
      cw_tdata <= {6{32'h2c1b_0a39 ^ beat}};
    end
  end

  // core outputs after the core reset
  always @(negedge clk) begin
    if (core_done && core_checked < check_cycles * 10) begin
      core_checked++;
      if ($isunknown(cw_tready)) report_unknown("cw_tready", $sformatf("%b", cw_tready));
      if ($isunknown(res_tvalid)) report_unknown("res_tvalid", $sformatf("%b", res_tvalid));
      if ($isunknown(res_tlast)) report_unknown("res_tlast", $sformatf("%b", res_tlast));
`ifndef XCHECK_NETLIST
      // In a netlist each scan output is the last flip-flop of a chain, which
      // holds data, so only the RTL's tied-off outputs are checked.
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
`endif
      if (cw_tready === 1'b1 && ready_cycle < 0) ready_cycle = core_checked;
    end
  end

  // ring output after the ring reset
  always @(negedge ring_clk) begin
    if (ring_done && ring_checked < check_cycles) begin
      ring_checked++;
      if ($isunknown(ring_out)) report_unknown("ring_out", $sformatf("%b", ring_out));
    end
  end

  initial begin
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $display("XCHECK %s: rst_n low for %0d clk cycles, ring_rst_n low for %0d ring_clk cycles from %0.1f ns",
      Level, core_reset_cycles, ring_reset_cycles, ring_reset_delay_ns);
    wait (core_checked >= check_cycles * 10 && ring_checked >= check_cycles);
    $display("XCHECK %s: %0d clk and %0d ring_clk cycles checked, cw_tready first high in clk cycle %0d after reset, %0d beats taken",
      Level, core_checked, ring_checked, ready_cycle, frame * 128 + beat);
    foreach (unknown_count[name]) begin
      $display("XCHECK %s unknown in %0d samples from %0.1f ns", name, unknown_count[name], unknown_first[name]);
    end
    if (unknown > 0) begin
      $display("XCHECK FAIL %s: %0d unknown control output samples", Level, unknown);
    end else begin
      $display("XCHECK PASS %s", Level);
    end
    $finish;
  end

endmodule
