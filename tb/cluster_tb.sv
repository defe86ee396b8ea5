`timescale 1ns/1ps

module ldpc_cluster_tb;
  import ldpc_tb_pkg::*;
  import ldpc_cluster_env_pkg::*;

  real period_ns = 1.0;
  real ring_period_ns = 10.03;
  string test = "workload";
  longint unsigned watchdog = 2000000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [31:0] scan_out;

  ldpc_tb_pins pins (.clk, .ring_clk);

  ldpc_cluster dut (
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
    .scan_in(32'h0),
    .scan_out
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    pins.period_ns = period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    pins.ring_period_ns = ring_period_ns;
    #(pins.ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  realtime clk_edge = 0;
  always @(posedge clk) begin
    clk_edge = $realtime;
    cycle++;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test, watchdog));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // the port outputs leave flip-flops: they move only at a clock edge, never with a reset between edges
  always @(pins.cw_tready or pins.res_tvalid) begin
    if (monitors && $realtime != clk_edge)
      fail("cw_tready or res_tvalid changed between clock edges");
  end

  // a transfer may complete at the first edge after rst_n falls, at none after it until the release
  int reset_edges = 0;
  always @(posedge clk) begin
    if (pins.pin_rst_n === 1'b0) begin
      reset_edges++;
      if (monitors && reset_edges >= 2 && pins.cw_tready !== 1'b0)
        fail($sformatf("cw_tready is high at the edge %0d after rst_n fell", reset_edges));
      if (monitors && reset_edges >= 2 && pins.res_tvalid !== 1'b0)
        fail($sformatf("res_tvalid is high at the edge %0d after rst_n fell", reset_edges));
    end else begin
      reset_edges = 0;
      if (monitors && $isunknown({pins.cw_tready, pins.res_tvalid}))
        fail("cw_tready or res_tvalid is unknown");
    end
  end

  // idle bytes only, once the reset has passed the synchronizer, the node and the last engine
  int ring_reset_edges = 0;
  always @(posedge ring_clk) begin
    if (pins.pin_ring_rst_n === 1'b0) begin
      ring_reset_edges++;
      if (monitors && ring_reset_edges >= 4 && pins.ring_out !== 8'h00)
        fail($sformatf("ring_out is %02h at the ring edge %0d after ring_rst_n fell", pins.ring_out,
                       ring_reset_edges));
    end else begin
      ring_reset_edges = 0;
    end
  end

  ldpc_cluster_env env;

  initial begin
    void'($value$plusargs("test=%s", test));
    env = new(pins, period_ns, ring_period_ns);
    note($sformatf("cluster bench, run %s, clk %0.3f ns, ring_clk %0.3f ns", test, period_ns, ring_period_ns));
    case (test)
      "workload": begin watchdog = 40000; env.run_workload(); end
      "retry": begin watchdog = 300000; env.run_retry(); end
      "backpressure": begin watchdog = 200000; env.run_backpressure(); end
      "framing": begin watchdog = 200000; env.run_framing(); end
      "ring": begin watchdog = 200000; env.run_ring(); end
      "resets": begin watchdog = 1000000; env.run_resets(); end
      "one_engine": begin watchdog = 200000; env.run_one_engine(); end
      "egress_stall": begin watchdog = 200000; env.run_egress_stall(); end
      "counter_wrap": begin watchdog = 200000; env.run_counter_wrap(); end
      default: fail($sformatf("unknown run %s", test));
    endcase
    env.wait_clk(10);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      error_summary();
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
