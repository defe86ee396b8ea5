module fa_merge_proof (
  input logic         clk,
  input logic         rst_n,
  input logic [5:0]   fa_iterations,
  input logic         start,
  input logic         slot,
  input logic         chan_grant,
  input logic [191:0] chan_rdata,
  input logic [191:0] edge0_rdata,
  input logic [191:0] edge1_rdata,
  input logic [63:0]  dec_rdata,
  input logic         fwd_grant,
  input logic [95:0]  fwd_ret_data,
  input logic         rev_grant,
  input logic [95:0]  rev_ret_data,
  input logic [8:0]   first_index,
  input logic [8:0]   second_index
);

  logic         chan_req;
  logic         fwd_req;
  logic         rev_req;
  logic         fwd_ret_valid;
  logic         rev_ret_valid;
  logic [1:0]   reset_cycles = 2'd0;

  // the shift arbiter grants only a request, and the shifter returns the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_ret_valid <= 1'b0;
      rev_ret_valid <= 1'b0;
    end else begin
      fwd_ret_valid <= fwd_req & fwd_grant;
      rev_ret_valid <= rev_req & rev_grant;
    end
  end

  // reset for the first two cycles, then free, so mid-run resets are included
  always_ff @(posedge clk) begin
    if (reset_cycles != 2'd2) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  always_comb begin
    if (reset_cycles != 2'd2) begin
      assume (!rst_n);
    end
  end

  // the columns of one layer are distinct
  logic [6:0] first_column;
  logic [6:0] second_column;

  ldpc_layer_rom u_first (
    .index      (first_index),
    .column     (first_column),
    .edge_index (),
    .shift      (),
    .shared_prev(),
    .shared_next()
  );

  ldpc_layer_rom u_second (
    .index      (second_index),
    .column     (second_column),
    .edge_index (),
    .shift      (),
    .shared_prev(),
    .shared_next()
  );

  always_comb begin
    if (first_index[8:5] == second_index[8:5] && first_index[4:0] != second_index[4:0]) begin
      assert (first_column != second_column);
    end
  end

  ldpc_fa_stage u_fa (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .fa_iterations(fa_iterations),
    .start        (start),
    .slot         (slot),
    .busy         (),
    .done         (),
    .converged    (),
    .iterations   (),
    .chan_req     (chan_req),
    .chan_addr    (),
    .chan_gnt     (chan_req & chan_grant),
    .chan_rdata   (chan_rdata),
    .edge0_ce     (),
    .edge0_we     (),
    .edge0_addr   (),
    .edge0_wdata  (),
    .edge0_rdata  (edge0_rdata),
    .edge1_ce     (),
    .edge1_we     (),
    .edge1_addr   (),
    .edge1_wdata  (),
    .edge1_rdata  (edge1_rdata),
    .dec_ce       (),
    .dec_we       (),
    .dec_addr     (),
    .dec_wdata    (),
    .dec_rdata    (dec_rdata),
    .fwd_req      (fwd_req),
    .fwd_data     (),
    .fwd_amount   (),
    .fwd_half     (),
    .fwd_gnt      (fwd_req & fwd_grant),
    .fwd_ret_valid(fwd_ret_valid),
    .fwd_ret_data (fwd_ret_data),
    .rev_req      (rev_req),
    .rev_data     (),
    .rev_amount   (),
    .rev_half     (),
    .rev_gnt      (rev_req & rev_grant),
    .rev_ret_valid(rev_ret_valid),
    .rev_ret_data (rev_ret_data)
  );

endmodule

module fa_merge_order (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic         busy,
  input logic         write_now,
  input logic         write_half,
  input logic [6:0]   write_column,
  input logic [1:0]   write_edge,
  input logic [191:0] write_word,
  input logic [9:0]   write_count,
  input logic         merge_request,
  input logic         merge_arrive,
  input logic [6:0]   entry_column,
  input logic [1:0]   entry_edge,
  input logic [191:0] merge_rdata,
  input logic [95:0]  merge_folded,
  input logic         entry_valid,
  input logic         select_active,
  input logic         select_half,
  input logic [4:0]   select_position,
  input logic         reverse_request,
  input logic [6:0]   reverse_column,
  input logic [1:0]   reverse_edge,
  input logic         reverse_half,
  input logic         reverse_busy,
  input logic         merge_issued,
  input logic         transfer,
  input logic         forward_request,
  input logic         forward_busy,
  input logic         fwd_ret_valid,
  input logic         head_valid,
  input logic [4:0]   head_position,
  input logic         stopping,
  input logic         pipeline_idle
);

  logic       settled = 1'b0;
  logic [9:0] written;
  logic [8:0] next_index;
  logic [6:0] next_column;
  logic [1:0] next_edge;
  logic [9:0] entry_count;
  logic [8:0] entry_index;
  logic [6:0] table_column;
  logic [1:0] table_edge;

  // checked from the first reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b1;
    end
  end

  // message writes of the run so far
  always_ff @(posedge clk) begin
    if (!rst_n || (start && !busy)) begin
      written <= 10'd0;
    end else if (write_now) begin
      written <= written + 10'd1;
    end
  end

  assign next_index = {written[9:6], written[4:0]};

  ldpc_layer_rom u_next (
    .index      (next_index),
    .column     (next_column),
    .edge_index (next_edge),
    .shift      (),
    .shared_prev(),
    .shared_next()
  );

  assign entry_count = write_count - 10'd1;
  assign entry_index = {entry_count[9:6], entry_count[4:0]};

  ldpc_layer_rom u_entry (
    .index      (entry_index),
    .column     (table_column),
    .edge_index (table_edge),
    .shift      (),
    .shared_prev(),
    .shared_next()
  );

  always_comb begin
    if (settled) begin
`ifndef FREE_NODES
      // every loaded entry is selected, shifted back and written once
      assert (write_count == written + 10'(entry_valid) + 10'(reverse_request) + 10'(write_now));
      assert (write_now == reverse_busy && fwd_ret_valid == forward_busy);
      assert (!(write_now && reverse_request));
      if (!busy) begin
        assert (pipeline_idle && !forward_request && !fwd_ret_valid && !write_now && !stopping);
      end

      // the entry is the select's next position, or position 0 of the next half
      if (!entry_valid) begin
        assert (write_count == 10'd0 && select_half && !select_active);
      end
      if (select_active) begin
        assert (entry_valid && entry_count[5:0] == {select_half, select_position});
      end else if (entry_valid) begin
        assert (entry_count[4:0] == 5'd0 && entry_count[5] == !select_half);
      end
      if (entry_valid) begin
        assert (entry_column == table_column && entry_edge == table_edge);
      end

      // a selected entry waits for its reverse shift, and the select works on one half at a time
      if (reverse_request) begin
        assert (reverse_column == next_column && reverse_edge == next_edge && reverse_half == written[5]);
      end
      if (select_active && reverse_request) begin
        assert (reverse_half == select_half);
      end
      if (select_active && write_now) begin
        assert (write_half == select_half);
      end

      // position 31 of a half is forwarded only with the select idle
      if (forward_request) begin
        assert (head_valid && !transfer);
        if (head_position == 5'd31) begin
          assert (!select_active && !reverse_request);
        end
      end
      if (transfer) begin
        assert (!select_active && !reverse_request && !write_now);
      end
      if (select_active && select_half && (reverse_request || write_now)) begin
        assert (!merge_issued && !merge_request);
      end

`endif

      // writes follow the layer table in order, half 0 of a layer before half 1
      if (write_now) begin
        assert (write_column == next_column && write_edge == next_edge && write_half == written[5]);
      end

      // a half-0 word holds the same 32 lanes twice
      if (write_now && !write_half) begin
        assert (write_word[191:96] == write_word[95:0]);
      end

      // The merge read addresses the next write, in half 1, after every write
      // before it and apart from any write, so it reads the word of the same
      // position written in half 0.
      if (merge_request) begin
        assert (!write_now && written[5] && written == write_count - 10'd1);
        assert (entry_column == next_column && entry_edge == next_edge);
      end

      // from a word that holds its lanes twice, every fold gives the same lanes
      if (merge_arrive && merge_rdata[191:96] == merge_rdata[95:0]) begin
        assert (merge_folded == merge_rdata[95:0]);
      end
    end
  end

endmodule

bind ldpc_fa_stage fa_merge_order u_order (
  .clk          (clk),
  .rst_n        (rst_n),
  .start        (start),
  .busy         (busy),
  .write_now    (write_now),
  .write_half   (write_half),
  .write_column (write_column),
  .write_edge   (write_edge),
  .write_word   (write_word),
  .write_count  (write_count),
  .merge_request(merge_request),
  .merge_arrive (merge_arrive),
  .entry_column (entry_column),
  .entry_edge   (entry_edge),
  .merge_rdata  (merge_rdata),
  .merge_folded (merge_folded),
  .entry_valid  (entry_valid),
  .select_active(select_active),
  .select_half  (select_half),
  .select_position(select_position),
  .reverse_request(reverse_request),
  .reverse_column(reverse_column),
  .reverse_edge (reverse_edge),
  .reverse_half (reverse_half),
  .reverse_busy (reverse_busy),
  .merge_issued (merge_issued),
  .transfer     (transfer),
  .forward_request(forward_request),
  .forward_busy (forward_busy),
  .fwd_ret_valid(fwd_ret_valid),
  .head_valid   (head_valid),
  .head_position(head_position),
  .stopping     (stopping),
  .pipeline_idle(pipeline_idle)
);
