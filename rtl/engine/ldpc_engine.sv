module ldpc_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [191:0] cw_tdata,
  input  logic         cw_tvalid,
  output logic         cw_tready,
  input  logic         cw_tlast,
  input  logic [7:0]   cw_tid,
  output logic [127:0] res_tdata,
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic         res_tlast,
  output logic [7:0]   res_tid,
  output logic [15:0]  res_tuser,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // reset
  logic         core_rst_n;
  logic         ingress_ready;
  logic         egress_valid;
  logic         egress_last;

  // configuration, counters, status
  logic [3:0]   flip_passes;
  logic [2:0]   flip_threshold;
  logic [5:0]   fa_iterations;
  logic [3:0]   arb_flip;
  logic [3:0]   arb_fa;
  logic         config_valid;
  logic         event_accepted;
  logic         event_flip_ok;
  logic         event_fa_ok;
  logic         event_failed;
  logic [3:0]   status;

  // ingress
  logic         accept_ok;
  logic         accept_slot;
  logic         ing_busy;
  logic         ing_start;
  logic         ing_done;
  logic         ing_slot;
  logic [7:0]   ing_tag;
  logic         ing_format_error;
  logic         ing_wr_en;
  logic [7:0]   ing_wr_addr;
  logic [191:0] ing_wr_data;
  logic         col_first;
  logic         col_last;
  logic [63:0]  col_hard;

  // syndrome
  logic         loader_valid;
  logic         loader_clear;
  logic [15:0]  loader_layers;
  logic [255:0] loader_rows;
  logic         loader_done;
  logic         loader_zero;
  logic         bank_load;
  logic         bank_freeze;
  logic [3:0]   syn_layer;
  logic [63:0]  syn_row;
  logic         next_valid;
  logic [3:0]   next_layer;
  logic [63:0]  next_row;
  logic         next_zero;

  // flip engine
  logic         flip_start;
  logic         flip_slot;
  logic [3:0]   flip_limit;
  logic [2:0]   flip_level;
  logic         flip_done;
  logic         flip_converged;
  logic [3:0]   flip_count;
  logic         flip_hard_reads_done;
  logic         flip_rd_req;
  logic         flip_rd_chan;
  logic [7:0]   flip_rd_addr;
  logic         flip_rd_gnt;
  logic         flip_wr_req;
  logic [6:0]   flip_wr_addr;
  logic [63:0]  flip_wr_data;
  logic         flip_wr_gnt;
  logic         flip_a_req;
  logic [63:0]  flip_a_bits;
  logic [191:0] flip_a_data;
  logic [5:0]   flip_a_amount;
  logic         flip_a_half;
  logic         flip_a_gnt;
  logic         flip_b_req;
  logic [31:0]  flip_b_bits;
  logic [191:0] flip_b_data;
  logic [5:0]   flip_b_amount;
  logic         flip_b_gnt;
  logic [31:0]  flip_a_ret_bits;
  logic [31:0]  flip_b_ret_bits;
  logic         flip_a_ret_valid;
  logic         flip_b_ret_valid;

  // finite-alphabet stage
  logic         fa_start;
  logic         fa_slot;
  logic [5:0]   fa_limit;
  logic         fa_busy;
  logic         fa_done;
  logic         fa_converged;
  logic [5:0]   fa_count;
  logic         fa_chan_req;
  logic [7:0]   fa_chan_addr;
  logic         fa_chan_gnt;
  logic         fa_dec_ce;
  logic         fa_dec_we;
  logic [6:0]   fa_dec_addr;
  logic [63:0]  fa_dec_wdata;
  logic         fa_fwd_req;
  logic [191:0] fa_fwd_data;
  logic [5:0]   fa_fwd_amount;
  logic         fa_fwd_half;
  logic         fa_fwd_gnt;
  logic         fa_rev_req;
  logic [191:0] fa_rev_data;
  logic [5:0]   fa_rev_amount;
  logic         fa_rev_half;
  logic         fa_rev_gnt;
  logic         fa_fwd_ret_valid;
  logic         fa_rev_ret_valid;

  // shifters
  logic         shift_a_in_valid;
  logic [191:0] shift_a_in_data;
  logic [5:0]   shift_a_in_amount;
  logic         shift_a_in_half;
  logic         shift_a_in_owner;
  logic         shift_a_valid;
  logic [95:0]  shift_a_data;
  logic         shift_a_owner;
  logic         shift_b_in_valid;
  logic [191:0] shift_b_in_data;
  logic [5:0]   shift_b_in_amount;
  logic         shift_b_in_half;
  logic         shift_b_in_owner;
  logic         shift_b_valid;
  logic [95:0]  shift_b_data;
  logic         shift_b_owner;

  // egress
  logic         out_load;
  logic [7:0]   out_tag;
  logic [15:0]  out_user;
  logic         out_reads_done;
  logic         egress_rd_ce;
  logic [6:0]   egress_rd_addr;

  // memories
  logic         chan_ce;
  logic         chan_we;
  logic [7:0]   chan_addr;
  logic [127:0] chan_hi_wdata;
  logic [63:0]  chan_lo_wdata;
  logic [127:0] chan_hi_rdata;
  logic [63:0]  chan_lo_rdata;
  logic [191:0] chan_rdata;
  logic [63:0]  chan_signs;
  logic         edge0_ce;
  logic         edge0_we;
  logic [7:0]   edge0_addr;
  logic [191:0] edge0_wdata;
  logic [191:0] edge0_rdata;
  logic [127:0] edge0_hi_wdata;
  logic [63:0]  edge0_lo_wdata;
  logic [127:0] edge0_hi_rdata;
  logic [63:0]  edge0_lo_rdata;
  logic         edge1_ce;
  logic         edge1_we;
  logic [7:0]   edge1_addr;
  logic [191:0] edge1_wdata;
  logic [191:0] edge1_rdata;
  logic [127:0] edge1_hi_wdata;
  logic [63:0]  edge1_lo_wdata;
  logic [127:0] edge1_hi_rdata;
  logic [63:0]  edge1_lo_rdata;
  logic         dec_flip_ce;
  logic         dec_flip_we;
  logic [6:0]   dec_flip_addr;
  logic [63:0]  dec_flip_wdata;
  logic [63:0]  dec_flip_rdata;
  logic         dec_fa_ce;
  logic         dec_fa_we;
  logic [6:0]   dec_fa_addr;
  logic [63:0]  dec_fa_wdata;
  logic [63:0]  dec_fa_rdata;
  logic         dec_out_ce;
  logic         dec_out_we;
  logic [6:0]   dec_out_addr;
  logic [63:0]  dec_out_wdata;
  logic [63:0]  dec_out_rdata;

  // the chains are stitched by the flow
  assign scan_out = 8'd0;

  // the reset port is registered like the data ports, so that its fan-out gets a whole cycle
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // both handshake outputs close in the cycle after the reset is taken, not one edge later
  // when the flip-flops behind them clear
  assign cw_tready = ingress_ready && core_rst_n;
  assign res_tvalid = egress_valid && core_rst_n;
  assign res_tlast = egress_last && res_tvalid;

  ldpc_engine_ring u_ring (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .flip_passes   (flip_passes),
    .flip_threshold(flip_threshold),
    .fa_iterations (fa_iterations),
    .arb_flip      (arb_flip),
    .arb_fa        (arb_fa),
    .config_valid  (config_valid),
    .event_accepted(event_accepted),
    .event_flip_ok (event_flip_ok),
    .event_fa_ok   (event_fa_ok),
    .event_failed  (event_failed),
    .status        (status)
  );

  ldpc_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cw_tdata    (cw_tdata),
    .cw_tvalid   (cw_tvalid),
    .cw_tready   (ingress_ready),
    .cw_tlast    (cw_tlast),
    .cw_tid      (cw_tid),
    .accept_ok   (accept_ok),
    .accept_slot (accept_slot),
    .busy        (ing_busy),
    .start       (ing_start),
    .done        (ing_done),
    .slot        (ing_slot),
    .tag         (ing_tag),
    .format_error(ing_format_error),
    .wr_en       (ing_wr_en),
    .wr_addr     (ing_wr_addr),
    .wr_data     (ing_wr_data),
    .col_first   (col_first),
    .col_last    (col_last),
    .col_hard    (col_hard)
  );

  ldpc_syndrome_loader u_loader (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .col_valid (ing_wr_en),
    .col_first (col_first),
    .col_last  (col_last),
    .col_index (ing_wr_addr[6:0]),
    .col_hard  (col_hard),
    .upd_valid (loader_valid),
    .upd_clear (loader_clear),
    .upd_layers(loader_layers),
    .upd_rows  (loader_rows),
    .done      (loader_done)
  );

  ldpc_syndrome_banks u_syndrome (
    .clk          (clk),
    .scan_en      (scan_en),
    .loader_valid (loader_valid),
    .loader_clear (loader_clear),
    .loader_layers(loader_layers),
    .loader_rows  (loader_rows),
    .load         (bank_load),
    .freeze       (bank_freeze),
    .next_valid   (next_valid),
    .next_layer   (next_layer),
    .next_row     (next_row),
    .read_layer   (syn_layer),
    .read_row     (syn_row),
    .loader_zero  (loader_zero),
    .next_zero    (next_zero)
  );

  ldpc_flip_engine u_flip (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (flip_start),
    .start_slot     (flip_slot),
    .pass_limit     (flip_limit),
    .threshold      (flip_level),
    .done           (flip_done),
    .converged      (flip_converged),
    .pass_count     (flip_count),
    .hard_reads_done(flip_hard_reads_done),
    .rd_req         (flip_rd_req),
    .rd_chan        (flip_rd_chan),
    .rd_addr        (flip_rd_addr),
    .rd_gnt         (flip_rd_gnt),
    .chan_signs     (chan_signs),
    .dec_rdata      (dec_flip_rdata),
    .wr_req         (flip_wr_req),
    .wr_addr        (flip_wr_addr),
    .wr_data        (flip_wr_data),
    .wr_gnt         (flip_wr_gnt),
    .a_req          (flip_a_req),
    .a_data         (flip_a_bits),
    .a_amount       (flip_a_amount),
    .a_half         (flip_a_half),
    .a_gnt          (flip_a_gnt),
    .a_ret_valid    (flip_a_ret_valid),
    .a_ret_data     (flip_a_ret_bits),
    .b_req          (flip_b_req),
    .b_data         (flip_b_bits),
    .b_amount       (flip_b_amount),
    .b_gnt          (flip_b_gnt),
    .b_ret_valid    (flip_b_ret_valid),
    .b_ret_data     (flip_b_ret_bits),
    .syn_layer      (syn_layer),
    .syn_row        (syn_row),
    .next_valid     (next_valid),
    .next_layer     (next_layer),
    .next_row       (next_row),
    .freeze         (bank_freeze),
    .next_zero      (next_zero)
  );

  // the flip stage uses bit 0 of each lane; its 32 flips go in on both halves of shifter b
  for (genvar i = 0; i < 64; i++) begin : g_flip_lane
    assign flip_a_data[3*i+2:3*i] = {2'b00, flip_a_bits[i]};
    assign flip_b_data[3*i+2:3*i] = {2'b00, flip_b_bits[i%32]};
  end

  for (genvar i = 0; i < 32; i++) begin : g_flip_return
    assign flip_a_ret_bits[i] = shift_a_data[3*i];
    assign flip_b_ret_bits[i] = shift_b_data[3*i];
  end

  assign flip_a_ret_valid = shift_a_valid && !shift_a_owner;
  assign flip_b_ret_valid = shift_b_valid && !shift_b_owner;
  assign fa_fwd_ret_valid = shift_a_valid && shift_a_owner;
  assign fa_rev_ret_valid = shift_b_valid && shift_b_owner;

  ldpc_shift_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .arb_flip     (arb_flip),
    .arb_fa       (arb_fa),
    .flip_a_req   (flip_a_req),
    .flip_a_data  (flip_a_data),
    .flip_a_amount(flip_a_amount),
    .flip_a_half  (flip_a_half),
    .flip_a_gnt   (flip_a_gnt),
    .fa_fwd_req   (fa_fwd_req),
    .fa_fwd_data  (fa_fwd_data),
    .fa_fwd_amount(fa_fwd_amount),
    .fa_fwd_half  (fa_fwd_half),
    .fa_fwd_gnt   (fa_fwd_gnt),
    .a_valid      (shift_a_in_valid),
    .a_data       (shift_a_in_data),
    .a_amount     (shift_a_in_amount),
    .a_half       (shift_a_in_half),
    .a_owner      (shift_a_in_owner),
    .flip_b_req   (flip_b_req),
    .flip_b_data  (flip_b_data),
    .flip_b_amount(flip_b_amount),
    .flip_b_half  (1'b0),
    .flip_b_gnt   (flip_b_gnt),
    .fa_rev_req   (fa_rev_req),
    .fa_rev_data  (fa_rev_data),
    .fa_rev_amount(fa_rev_amount),
    .fa_rev_half  (fa_rev_half),
    .fa_rev_gnt   (fa_rev_gnt),
    .b_valid      (shift_b_in_valid),
    .b_data       (shift_b_in_data),
    .b_amount     (shift_b_in_amount),
    .b_half       (shift_b_in_half),
    .b_owner      (shift_b_in_owner)
  );

  ldpc_shifter u_shift_a (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (shift_a_in_valid),
    .in_data  (shift_a_in_data),
    .in_amount(shift_a_in_amount),
    .in_half  (shift_a_in_half),
    .in_owner (shift_a_in_owner),
    .out_valid(shift_a_valid),
    .out_data (shift_a_data),
    .out_owner(shift_a_owner)
  );

  ldpc_shifter u_shift_b (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (shift_b_in_valid),
    .in_data  (shift_b_in_data),
    .in_amount(shift_b_in_amount),
    .in_half  (shift_b_in_half),
    .in_owner (shift_b_in_owner),
    .out_valid(shift_b_valid),
    .out_data (shift_b_data),
    .out_owner(shift_b_owner)
  );

  ldpc_fa_stage u_fa (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fa_iterations(fa_limit),
    .start        (fa_start),
    .slot         (fa_slot),
    .busy         (fa_busy),
    .done         (fa_done),
    .converged    (fa_converged),
    .iterations   (fa_count),
    .chan_req     (fa_chan_req),
    .chan_addr    (fa_chan_addr),
    .chan_gnt     (fa_chan_gnt),
    .chan_rdata   (chan_rdata),
    .edge0_ce     (edge0_ce),
    .edge0_we     (edge0_we),
    .edge0_addr   (edge0_addr),
    .edge0_wdata  (edge0_wdata),
    .edge0_rdata  (edge0_rdata),
    .edge1_ce     (edge1_ce),
    .edge1_we     (edge1_we),
    .edge1_addr   (edge1_addr),
    .edge1_wdata  (edge1_wdata),
    .edge1_rdata  (edge1_rdata),
    .dec_ce       (fa_dec_ce),
    .dec_we       (fa_dec_we),
    .dec_addr     (fa_dec_addr),
    .dec_wdata    (fa_dec_wdata),
    .dec_rdata    (dec_fa_rdata),
    .fwd_req      (fa_fwd_req),
    .fwd_data     (fa_fwd_data),
    .fwd_amount   (fa_fwd_amount),
    .fwd_half     (fa_fwd_half),
    .fwd_gnt      (fa_fwd_gnt),
    .fwd_ret_valid(fa_fwd_ret_valid),
    .fwd_ret_data (shift_a_data),
    .rev_req      (fa_rev_req),
    .rev_data     (fa_rev_data),
    .rev_amount   (fa_rev_amount),
    .rev_half     (fa_rev_half),
    .rev_gnt      (fa_rev_gnt),
    .rev_ret_valid(fa_rev_ret_valid),
    .rev_ret_data (shift_b_data)
  );

  ldpc_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .config_valid        (config_valid),
    .flip_passes         (flip_passes),
    .flip_threshold      (flip_threshold),
    .fa_iterations       (fa_iterations),
    .accept_ok           (accept_ok),
    .accept_slot         (accept_slot),
    .ing_busy            (ing_busy),
    .ing_start           (ing_start),
    .ing_done            (ing_done),
    .ing_slot            (ing_slot),
    .ing_tag             (ing_tag),
    .ing_format_error    (ing_format_error),
    .ing_wr_en           (ing_wr_en),
    .ing_wr_addr         (ing_wr_addr),
    .ing_wr_data         (ing_wr_data),
    .loader_done         (loader_done),
    .loader_zero         (loader_zero),
    .bank_load           (bank_load),
    .flip_start          (flip_start),
    .flip_slot           (flip_slot),
    .flip_limit          (flip_limit),
    .flip_level          (flip_level),
    .flip_done           (flip_done),
    .flip_converged      (flip_converged),
    .flip_count          (flip_count),
    .flip_hard_reads_done(flip_hard_reads_done),
    .flip_rd_req         (flip_rd_req),
    .flip_rd_chan        (flip_rd_chan),
    .flip_rd_addr        (flip_rd_addr),
    .flip_rd_gnt         (flip_rd_gnt),
    .flip_wr_req         (flip_wr_req),
    .flip_wr_addr        (flip_wr_addr),
    .flip_wr_data        (flip_wr_data),
    .flip_wr_gnt         (flip_wr_gnt),
    .fa_start            (fa_start),
    .fa_slot             (fa_slot),
    .fa_limit            (fa_limit),
    .fa_busy             (fa_busy),
    .fa_done             (fa_done),
    .fa_converged        (fa_converged),
    .fa_count            (fa_count),
    .fa_chan_req         (fa_chan_req),
    .fa_chan_addr        (fa_chan_addr),
    .fa_chan_gnt         (fa_chan_gnt),
    .fa_dec_ce           (fa_dec_ce),
    .fa_dec_we           (fa_dec_we),
    .fa_dec_addr         (fa_dec_addr),
    .fa_dec_wdata        (fa_dec_wdata),
    .out_load            (out_load),
    .out_tag             (out_tag),
    .out_user            (out_user),
    .out_reads_done      (out_reads_done),
    .egress_rd_ce        (egress_rd_ce),
    .egress_rd_addr      (egress_rd_addr),
    .chan_ce             (chan_ce),
    .chan_we             (chan_we),
    .chan_addr           (chan_addr),
    .chan_hi_wdata       (chan_hi_wdata),
    .chan_lo_wdata       (chan_lo_wdata),
    .chan_signs          (chan_signs),
    .dec_flip_ce         (dec_flip_ce),
    .dec_flip_we         (dec_flip_we),
    .dec_flip_addr       (dec_flip_addr),
    .dec_flip_wdata      (dec_flip_wdata),
    .dec_flip_rdata      (dec_flip_rdata),
    .dec_fa_ce           (dec_fa_ce),
    .dec_fa_we           (dec_fa_we),
    .dec_fa_addr         (dec_fa_addr),
    .dec_fa_wdata        (dec_fa_wdata),
    .dec_fa_rdata        (dec_fa_rdata),
    .dec_out_ce          (dec_out_ce),
    .dec_out_we          (dec_out_we),
    .dec_out_addr        (dec_out_addr),
    .dec_out_wdata       (dec_out_wdata),
    .event_accepted      (event_accepted),
    .event_flip_ok       (event_flip_ok),
    .event_fa_ok         (event_fa_ok),
    .event_failed        (event_failed),
    .status              (status)
  );

  ldpc_egress u_egress (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .load      (out_load),
    .load_tag  (out_tag),
    .load_user (out_user),
    .reads_done(out_reads_done),
    .rd_ce     (egress_rd_ce),
    .rd_addr   (egress_rd_addr),
    .rd_data   (dec_out_rdata),
    .res_tdata (res_tdata),
    .res_tvalid(egress_valid),
    .res_tready(res_tready),
    .res_tlast (egress_last),
    .res_tid   (res_tid),
    .res_tuser (res_tuser)
  );

  // lane layout split into the hi (sign, mag[1]) and lo (mag[0]) macros
  for (genvar i = 0; i < 64; i++) begin : g_split
    assign chan_rdata[3*i+2:3*i] = {chan_hi_rdata[2*i+1:2*i], chan_lo_rdata[i]};
    assign chan_signs[i] = chan_hi_rdata[2*i+1];
    assign edge0_hi_wdata[2*i+1:2*i] = edge0_wdata[3*i+2:3*i+1];
    assign edge0_lo_wdata[i] = edge0_wdata[3*i];
    assign edge0_rdata[3*i+2:3*i] = {edge0_hi_rdata[2*i+1:2*i], edge0_lo_rdata[i]};
    assign edge1_hi_wdata[2*i+1:2*i] = edge1_wdata[3*i+2:3*i+1];
    assign edge1_lo_wdata[i] = edge1_wdata[3*i];
    assign edge1_rdata[3*i+2:3*i] = {edge1_hi_rdata[2*i+1:2*i], edge1_lo_rdata[i]};
  end

  ldpc_sram_256x128 u_chan_hi (
    .clk  (clk),
    .ce   (chan_ce),
    .we   (chan_we),
    .addr (chan_addr),
    .wdata(chan_hi_wdata),
    .rdata(chan_hi_rdata)
  );

  ldpc_sram_256x64 u_chan_lo (
    .clk  (clk),
    .ce   (chan_ce),
    .we   (chan_we),
    .addr (chan_addr),
    .wdata(chan_lo_wdata),
    .rdata(chan_lo_rdata)
  );

  ldpc_sram_256x128 u_edge0_hi (
    .clk  (clk),
    .ce   (edge0_ce),
    .we   (edge0_we),
    .addr (edge0_addr),
    .wdata(edge0_hi_wdata),
    .rdata(edge0_hi_rdata)
  );

  ldpc_sram_256x64 u_edge0_lo (
    .clk  (clk),
    .ce   (edge0_ce),
    .we   (edge0_we),
    .addr (edge0_addr),
    .wdata(edge0_lo_wdata),
    .rdata(edge0_lo_rdata)
  );

  ldpc_sram_256x128 u_edge1_hi (
    .clk  (clk),
    .ce   (edge1_ce),
    .we   (edge1_we),
    .addr (edge1_addr),
    .wdata(edge1_hi_wdata),
    .rdata(edge1_hi_rdata)
  );

  ldpc_sram_256x64 u_edge1_lo (
    .clk  (clk),
    .ce   (edge1_ce),
    .we   (edge1_we),
    .addr (edge1_addr),
    .wdata(edge1_lo_wdata),
    .rdata(edge1_lo_rdata)
  );

  ldpc_sram_128x64 u_dec_flip (
    .clk  (clk),
    .ce   (dec_flip_ce),
    .we   (dec_flip_we),
    .addr (dec_flip_addr),
    .wdata(dec_flip_wdata),
    .rdata(dec_flip_rdata)
  );

  ldpc_sram_128x64 u_dec_fa (
    .clk  (clk),
    .ce   (dec_fa_ce),
    .we   (dec_fa_we),
    .addr (dec_fa_addr),
    .wdata(dec_fa_wdata),
    .rdata(dec_fa_rdata)
  );

  ldpc_sram_128x64 u_dec_out (
    .clk  (clk),
    .ce   (dec_out_ce),
    .we   (dec_out_we),
    .addr (dec_out_addr),
    .wdata(dec_out_wdata),
    .rdata(dec_out_rdata)
  );

endmodule
