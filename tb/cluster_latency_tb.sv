`timescale 1ns/1ps

// reads SRAM wrapper pins inside the design, which the sign-off bench may not
module ldpc_cluster_latency_tb;
  import ldpc_tb_pkg::*;
  import ldpc_cluster_env_pkg::*;

  localparam int INGRESS_BOUND = 6;

  real period_ns = 1.0;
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
    if (cycle > 200000) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic logic [127:0] hi_word(logic [191:0] beat);
    logic [127:0] word;
    for (int i = 0; i < 64; i++) word[2*i +: 2] = beat[3*i+1 +: 2];
    return word;
  endfunction

  // channel SRAM write ports of the eight engines
  logic [7:0] chan_write;
  logic [7:0] chan_address [0:7];
  logic [127:0] chan_word [0:7];

  assign chan_write = {dut.u_engine7.u_chan_hi.ce & dut.u_engine7.u_chan_hi.we,
                       dut.u_engine6.u_chan_hi.ce & dut.u_engine6.u_chan_hi.we,
                       dut.u_engine5.u_chan_hi.ce & dut.u_engine5.u_chan_hi.we,
                       dut.u_engine4.u_chan_hi.ce & dut.u_engine4.u_chan_hi.we,
                       dut.u_engine3.u_chan_hi.ce & dut.u_engine3.u_chan_hi.we,
                       dut.u_engine2.u_chan_hi.ce & dut.u_engine2.u_chan_hi.we,
                       dut.u_engine1.u_chan_hi.ce & dut.u_engine1.u_chan_hi.we,
                       dut.u_engine0.u_chan_hi.ce & dut.u_engine0.u_chan_hi.we};
  assign chan_address[0] = dut.u_engine0.u_chan_hi.addr;
  assign chan_address[1] = dut.u_engine1.u_chan_hi.addr;
  assign chan_address[2] = dut.u_engine2.u_chan_hi.addr;
  assign chan_address[3] = dut.u_engine3.u_chan_hi.addr;
  assign chan_address[4] = dut.u_engine4.u_chan_hi.addr;
  assign chan_address[5] = dut.u_engine5.u_chan_hi.addr;
  assign chan_address[6] = dut.u_engine6.u_chan_hi.addr;
  assign chan_address[7] = dut.u_engine7.u_chan_hi.addr;
  assign chan_word[0] = dut.u_engine0.u_chan_hi.wdata;
  assign chan_word[1] = dut.u_engine1.u_chan_hi.wdata;
  assign chan_word[2] = dut.u_engine2.u_chan_hi.wdata;
  assign chan_word[3] = dut.u_engine3.u_chan_hi.wdata;
  assign chan_word[4] = dut.u_engine4.u_chan_hi.wdata;
  assign chan_word[5] = dut.u_engine5.u_chan_hi.wdata;
  assign chan_word[6] = dut.u_engine6.u_chan_hi.wdata;
  assign chan_word[7] = dut.u_engine7.u_chan_hi.wdata;

  // beats as they move at the pins, by the framing rules
  int column = 0;
  logic [6:0] queue_column [$];
  logic [127:0] queue_word [$];
  longint unsigned queue_edge [$];
  int ingress_worst = 0;
  int ingress_count = 0;

  always @(posedge clk) begin
    bit matched;
    if (pins.pin_rst_n !== 1'b1) begin
      column = 0;
      queue_column.delete();
      queue_word.delete();
      queue_edge.delete();
    end else if (pins.pin_cw_tvalid === 1'b1 && pins.cw_tready === 1'b1) begin
      queue_column.push_back(7'(column));
      queue_word.push_back(hi_word(pins.pin_cw_tdata));
      queue_edge.push_back(cycle);
      column = (pins.pin_cw_tlast === 1'b1 || column == 127) ? 0 : column + 1;
    end

    // writes of any engine, matched in order; erasures and hand-over rewrites are passed over
    matched = 1'b0;
    for (int e = 0; e < 8; e++) begin
      if (!matched && chan_write[e] === 1'b1 && queue_column.size() > 0 &&
          chan_address[e][6:0] == queue_column[0] && chan_word[e] == queue_word[0]) begin
        int latency;
        matched = 1'b1;
        latency = int'(cycle - queue_edge[0]) + 1;
        if (latency > ingress_worst) ingress_worst = latency;
        ingress_count++;
        void'(queue_column.pop_front());
        void'(queue_word.pop_front());
        void'(queue_edge.pop_front());
      end
    end
    if (!matched && queue_edge.size() > 0 && int'(cycle - queue_edge[0]) + 1 > INGRESS_BOUND) begin
      fail($sformatf("beat for column %0d not written to a channel SRAM within %0d cycles of the pins",
                     queue_column[0], INGRESS_BOUND));
      void'(queue_column.pop_front());
      void'(queue_word.pop_front());
      void'(queue_edge.pop_front());
    end
  end

  ldpc_cluster_env env;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    env = new(pins, period_ns, 10.03);
    env.start();

    // one codeword for every engine, then more with gaps and framing faults while engines are free
    env.send_list(SET_CLEAN, 0, 8);
    env.board.drain(6000, "one codeword each");
    env.send_list(SET_TLAST_MISSING, 0, 5, 10);
    env.send_list(SET_CLEAN, 0, 3, 20);
    env.board.drain(60000, "gaps and framing");

    if (ingress_count == 0)
      fail("no beat was measured");
    $display("FIGURE ingress_to_channel_write_cycles %0d", ingress_worst);
    note($sformatf("%0d beats measured", ingress_count));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      error_summary();
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
