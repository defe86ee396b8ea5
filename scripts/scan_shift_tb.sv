`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP ldpc_engine
`endif

// The kit's scan flip-flop has QN only and passes its input on inverted, so
// a chain of odd length inverts the pattern.
module ldpc_scan_shift_tb;

  `include "chains.svh"

  localparam int PatternLength = 256;
  localparam int Cycles = Longest + PatternLength;

  logic               clk = 1'b0;
  logic [191:0]       cw_tdata = '0;
  logic               cw_tready;
  logic [127:0]       res_tdata;
  logic               res_tvalid;
  logic               res_tlast;
  logic [7:0]         res_tid;
  logic [15:0]        res_tuser;
  logic [7:0]         ring_out;
  logic [Chains-1:0]  scan_in = '0;
  logic [Chains-1:0]  scan_out;

  // both clocks run at the shift frequency and in phase in shift mode
  `SCAN_TOP u_dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (clk),
    .ring_rst_n (1'b1),
    .cw_tdata   (cw_tdata),
    .cw_tvalid  (1'b0),
    .cw_tready  (cw_tready),
    .cw_tlast   (1'b0),
    .cw_tid     (8'd0),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tready (1'b1),
    .res_tlast  (res_tlast),
    .res_tid    (res_tid),
    .res_tuser  (res_tuser),
    .ring_in    (8'd0),
    .ring_out   (ring_out),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clk = ~clk;

  logic pattern [Chains][Cycles];
  logic seen [Chains][Cycles];

  initial begin
    int seed;
    int failed;
    seed = 7;
    for (int chain = 0; chain < Chains; chain++) begin
      for (int cycle = 0; cycle < Cycles; cycle++) begin
        pattern[chain][cycle] = $random(seed);
      end
    end

    // shift: drive at the falling edge, read after each rising edge
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    // compare each chain at its own length, and look nearby on a miss
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int length;
      int misses;
      bit invert;
      length = chain_length(chain);
      invert = length % 2;
      misses = count_misses(chain, length, invert);
      if (misses == 0) begin
        if (invert) begin
          $display("SCAN chain %0d: %0d bits arrive inverted after %0d clocks", chain, PatternLength, length);
        end else begin
          $display("SCAN chain %0d: %0d bits arrive after %0d clocks", chain, PatternLength, length);
        end
      end else begin
        failed++;
        $display("SCAN chain %0d: %0d of %0d bits differ after %0d clocks", chain, misses, PatternLength, length);
        for (int delay = 1; delay <= Cycles - PatternLength; delay++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (count_misses(chain, delay, polarity) == 0) begin
              $display("SCAN chain %0d: the pattern arrives after %0d clocks instead (inverted %0d)", chain, delay,
                polarity);
            end
          end
        end
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, Chains);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d clocks", Chains, Cycles);
    end
    $finish;
  end

  // a bit driven before rising edge k is read after rising edge k + delay - 1
  function automatic int count_misses(int chain, int delay, bit invert);
    int misses;
    misses = 0;
    for (int bit_index = 0; bit_index < PatternLength; bit_index++) begin
      if (seen[chain][bit_index + delay - 1] !== (pattern[chain][bit_index] ^ invert)) begin
        misses++;
      end
    end
    return misses;
  endfunction

endmodule
