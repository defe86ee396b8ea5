module ldpc_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // configuration
  input  logic         config_valid,
  input  logic [3:0]   flip_passes,
  input  logic [2:0]   flip_threshold,
  input  logic [5:0]   fa_iterations,
  // ingress
  output logic         accept_ok,
  output logic         accept_slot,
  input  logic         ing_busy,
  input  logic         ing_start,
  input  logic         ing_done,
  input  logic         ing_slot,
  input  logic [7:0]   ing_tag,
  input  logic         ing_format_error,
  input  logic         ing_wr_en,
  input  logic [7:0]   ing_wr_addr,
  input  logic [191:0] ing_wr_data,
  // syndrome loader and banks
  input  logic         loader_done,
  input  logic         loader_zero,
  output logic         bank_load,
  // flip engine
  output logic         flip_start,
  output logic         flip_slot,
  output logic [3:0]   flip_limit,
  output logic [2:0]   flip_level,
  input  logic         flip_done,
  input  logic         flip_converged,
  input  logic [3:0]   flip_count,
  input  logic         flip_hard_reads_done,
  input  logic         flip_rd_req,
  input  logic         flip_rd_chan,
  input  logic [7:0]   flip_rd_addr,
  output logic         flip_rd_gnt,
  input  logic         flip_wr_req,
  input  logic [6:0]   flip_wr_addr,
  input  logic [63:0]  flip_wr_data,
  output logic         flip_wr_gnt,
  // finite-alphabet stage
  output logic         fa_start,
  output logic         fa_slot,
  output logic [5:0]   fa_limit,
  input  logic         fa_busy,
  input  logic         fa_done,
  input  logic         fa_converged,
  input  logic [5:0]   fa_count,
  input  logic         fa_chan_req,
  input  logic [7:0]   fa_chan_addr,
  output logic         fa_chan_gnt,
  input  logic         fa_dec_ce,
  input  logic         fa_dec_we,
  input  logic [6:0]   fa_dec_addr,
  input  logic [63:0]  fa_dec_wdata,
  // egress
  output logic         out_load,
  output logic [7:0]   out_tag,
  output logic [15:0]  out_user,
  input  logic         out_reads_done,
  input  logic         egress_rd_ce,
  input  logic [6:0]   egress_rd_addr,
  // channel slots
  output logic         chan_ce,
  output logic         chan_we,
  output logic [7:0]   chan_addr,
  output logic [127:0] chan_hi_wdata,
  output logic [63:0]  chan_lo_wdata,
  input  logic [63:0]  chan_signs,
  // decision memories
  output logic         dec_flip_ce,
  output logic         dec_flip_we,
  output logic [6:0]   dec_flip_addr,
  output logic [63:0]  dec_flip_wdata,
  input  logic [63:0]  dec_flip_rdata,
  output logic         dec_fa_ce,
  output logic         dec_fa_we,
  output logic [6:0]   dec_fa_addr,
  output logic [63:0]  dec_fa_wdata,
  input  logic [63:0]  dec_fa_rdata,
  output logic         dec_out_ce,
  output logic         dec_out_we,
  output logic [6:0]   dec_out_addr,
  output logic [63:0]  dec_out_wdata,
  // counters and status
  output logic         event_accepted,
  output logic         event_flip_ok,
  output logic         event_fa_ok,
  output logic         event_failed,
  output logic [3:0]   status
);

  localparam logic [1:0] FromChannel = 2'd1;
  localparam logic [1:0] FromFa = 2'd2;

  logic [1:0]  held;
  logic [1:0]  held_set;
  logic [1:0]  held_clear;

  logic        arrive_wait;
  logic        arrived;
  logic        arrived_slot;
  logic [7:0]  arrived_tag;
  logic        arrived_format;

  logic        flip_valid;
  logic        flip_failed;
  logic        flip_ctx_slot;
  logic [7:0]  flip_ctx_tag;
  logic        flip_ctx_format;

  logic        fa_active;
  logic        fa_ctx_slot;
  logic [7:0]  fa_ctx_tag;
  logic        fa_ctx_format;

  logic        flip_ok;
  logic        zero_pass;
  logic        start_flip;
  logic        fa_result_pending;
  logic        queue_flip_push;
  logic        queue_flip_channel;
  logic        queue_flip_slot;
  logic [7:0]  queue_flip_tag;
  logic [10:0] queue_flip_status;
  logic [10:0] queue_fa_status;
  logic        head_valid;
  logic [1:0]  head_source;
  logic        head_slot;
  logic [7:0]  head_tag;
  logic [10:0] head_status;
  logic        flip_queued;
  logic        fa_queued;

  logic        out_busy;
  logic        copy_go;
  logic        copy_busy;
  logic        copy_done;
  logic [1:0]  copy_source;
  logic        copy_slot;
  logic [7:0]  copy_read_pointer;
  logic        copy_rd_req;
  logic [7:0]  copy_rd_addr;
  logic        copy_rd_gnt;
  logic        copy_out_we;
  logic [6:0]  copy_out_addr;
  logic [63:0] copy_out_wdata;

  logic        ho_start;

  // a new codeword needs a free slot, an idle loader bank and pass 1 of the
  // running codeword past its reads of the channel slot
  assign accept_ok = config_valid
                  && !ing_busy
                  && !arrive_wait
                  && !arrived
                  && held != 2'b11
                  && flip_hard_reads_done;
  assign accept_slot = held[0];

  // arrival and first syndrome
  assign flip_ok = flip_done && flip_converged;
  assign zero_pass = arrived && loader_zero && !flip_ok;
  assign start_flip = arrived && !loader_zero && !flip_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_wait <= 1'b0;
      arrived <= 1'b0;
    end else begin
      if (ing_done) begin
        arrive_wait <= 1'b1;
      end else if (loader_done) begin
        arrive_wait <= 1'b0;
      end
      if (loader_done) begin
        arrived <= 1'b1;
      end else if (zero_pass || start_flip) begin
        arrived <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ing_done) begin
      arrived_slot <= ing_slot;
      arrived_tag <= ing_tag;
      arrived_format <= ing_format_error;
    end
  end

  // flip stage
  assign flip_start = start_flip;
  assign bank_load = start_flip;
  assign flip_slot = arrived_slot;
  assign flip_limit = flip_passes;
  assign flip_level = flip_threshold;
  // a failed codeword moves to the finite-alphabet stage with its slot as received
  assign ho_start = flip_done && !flip_converged;
  assign fa_result_pending = fa_queued || (copy_busy && copy_source == FromFa);
  assign fa_start = flip_failed && !fa_active && !fa_result_pending;
  assign fa_slot = flip_ctx_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_valid <= 1'b0;
      flip_failed <= 1'b0;
      fa_active <= 1'b0;
    end else begin
      if (start_flip) begin
        flip_valid <= 1'b1;
      end else if (flip_ok || fa_start) begin
        flip_valid <= 1'b0;
      end
      if (ho_start) begin
        flip_failed <= 1'b1;
      end else if (fa_start) begin
        flip_failed <= 1'b0;
      end
      if (fa_start) begin
        fa_active <= 1'b1;
      end else if (fa_done) begin
        fa_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_flip) begin
      flip_ctx_slot <= arrived_slot;
      flip_ctx_tag <= arrived_tag;
      flip_ctx_format <= arrived_format;
    end
  end

  always_ff @(posedge clk) begin
    if (fa_start) begin
      fa_ctx_slot <= flip_ctx_slot;
      fa_ctx_tag <= flip_ctx_tag;
      fa_ctx_format <= flip_ctx_format;
    end
  end

  // the iteration limit follows the register while the stage is idle and holds from its start
  always_ff @(posedge clk) begin
    if (!fa_active && !fa_start) begin
      fa_limit <= fa_iterations;
    end
  end

  // slot ownership
  always_comb begin
    held_set = 2'b00;
    held_clear = 2'b00;
    if (ing_start) begin
      held_set[ing_slot] = 1'b1;
    end
    if (flip_ok) begin
      held_clear[flip_ctx_slot] = 1'b1;
    end
    if (fa_done) begin
      held_clear[fa_ctx_slot] = 1'b1;
    end
    if (copy_done && copy_source == FromChannel) begin
      held_clear[copy_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'b00;
    end else begin
      held <= (held | held_set) & ~held_clear;
    end
  end

  // results
  assign queue_flip_push = flip_ok || zero_pass;
  assign queue_flip_channel = !flip_ok;
  assign queue_flip_slot = arrived_slot;
  assign queue_flip_tag = flip_ok ? flip_ctx_tag : arrived_tag;
  assign queue_flip_status = flip_ok ? {flip_ctx_format, 1'b1, 1'b0, 4'd0, flip_count}
                                     : {arrived_format, 1'b1, 1'b0, 8'd0};
  assign queue_fa_status = {fa_ctx_format, fa_converged, 1'b1, 2'd0, fa_count};

  ldpc_result_queue u_results (
    .clk              (clk),
    .rst_n            (rst_n),
    .flip_push        (queue_flip_push),
    .flip_from_channel(queue_flip_channel),
    .flip_slot        (queue_flip_slot),
    .flip_tag         (queue_flip_tag),
    .flip_status      (queue_flip_status),
    .fa_push          (fa_done),
    .fa_tag           (fa_ctx_tag),
    .fa_status        (queue_fa_status),
    .pop              (copy_go),
    .head_valid       (head_valid),
    .head_source      (head_source),
    .head_slot        (head_slot),
    .head_tag         (head_tag),
    .head_status      (head_status),
    .flip_queued      (flip_queued),
    .fa_queued        (fa_queued)
  );

  // result copy into u_dec_out once the egress has read the previous one
  assign copy_go = head_valid && !out_busy && !copy_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_busy <= 1'b0;
      out_load <= 1'b0;
    end else begin
      out_load <= copy_done;
      if (copy_go) begin
        out_busy <= 1'b1;
      end else if (out_reads_done) begin
        out_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_go) begin
      out_tag <= head_tag;
      out_user <= {5'd0, head_status};
    end
  end

  ldpc_result_copy u_copy (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (copy_go),
    .source        (head_source),
    .slot          (head_slot),
    .busy          (copy_busy),
    .done          (copy_done),
    .active_source (copy_source),
    .active_slot   (copy_slot),
    .read_pointer  (copy_read_pointer),
    .rd_req        (copy_rd_req),
    .rd_addr       (copy_rd_addr),
    .rd_gnt        (copy_rd_gnt),
    .chan_signs    (chan_signs),
    .dec_flip_rdata(dec_flip_rdata),
    .dec_fa_rdata  (dec_fa_rdata),
    .out_we        (copy_out_we),
    .out_addr      (copy_out_addr),
    .out_wdata     (copy_out_wdata)
  );

  ldpc_port_scheduler u_ports (
    .ing_wr_en         (ing_wr_en),
    .ing_wr_addr       (ing_wr_addr),
    .ing_wr_data       (ing_wr_data),
    .flip_rd_req       (flip_rd_req),
    .flip_rd_chan      (flip_rd_chan),
    .flip_rd_addr      (flip_rd_addr),
    .flip_rd_gnt       (flip_rd_gnt),
    .flip_wr_req       (flip_wr_req),
    .flip_wr_addr      (flip_wr_addr),
    .flip_wr_data      (flip_wr_data),
    .flip_wr_gnt       (flip_wr_gnt),
    .copy_rd_req       (copy_rd_req),
    .copy_source       (copy_source),
    .copy_rd_addr      (copy_rd_addr),
    .copy_rd_gnt       (copy_rd_gnt),
    .copy_busy         (copy_busy),
    .copy_read_pointer (copy_read_pointer),
    .flip_result_queued(flip_queued),
    .copy_out_we       (copy_out_we),
    .copy_out_addr     (copy_out_addr),
    .copy_out_wdata    (copy_out_wdata),
    .fa_busy           (fa_busy),
    .fa_chan_req       (fa_chan_req),
    .fa_chan_addr      (fa_chan_addr),
    .fa_chan_gnt       (fa_chan_gnt),
    .fa_dec_ce         (fa_dec_ce),
    .fa_dec_we         (fa_dec_we),
    .fa_dec_addr       (fa_dec_addr),
    .fa_dec_wdata      (fa_dec_wdata),
    .egress_rd_ce      (egress_rd_ce),
    .egress_rd_addr    (egress_rd_addr),
    .chan_ce           (chan_ce),
    .chan_we           (chan_we),
    .chan_addr         (chan_addr),
    .chan_hi_wdata     (chan_hi_wdata),
    .chan_lo_wdata     (chan_lo_wdata),
    .dec_flip_ce       (dec_flip_ce),
    .dec_flip_we       (dec_flip_we),
    .dec_flip_addr     (dec_flip_addr),
    .dec_flip_wdata    (dec_flip_wdata),
    .dec_fa_ce         (dec_fa_ce),
    .dec_fa_we         (dec_fa_we),
    .dec_fa_addr       (dec_fa_addr),
    .dec_fa_wdata      (dec_fa_wdata),
    .dec_out_ce        (dec_out_ce),
    .dec_out_we        (dec_out_we),
    .dec_out_addr      (dec_out_addr),
    .dec_out_wdata     (dec_out_wdata)
  );

  // counter events and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_accepted <= 1'b0;
      event_flip_ok <= 1'b0;
      event_fa_ok <= 1'b0;
      event_failed <= 1'b0;
    end else begin
      event_accepted <= ing_start;
      event_flip_ok <= queue_flip_push;
      event_fa_ok <= fa_done && fa_converged;
      event_failed <= fa_done && !fa_converged;
    end
  end

  assign status = {held, fa_active, flip_valid};

endmodule
