module ldpc_fa_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   fa_iterations,
  input  logic         start,
  input  logic         slot,
  output logic         busy,
  output logic         done,
  output logic         converged,
  output logic [5:0]   iterations,
  output logic         chan_req,
  output logic [7:0]   chan_addr,
  input  logic         chan_gnt,
  input  logic [191:0] chan_rdata,
  output logic         edge0_ce,
  output logic         edge0_we,
  output logic [7:0]   edge0_addr,
  output logic [191:0] edge0_wdata,
  input  logic [191:0] edge0_rdata,
  output logic         edge1_ce,
  output logic         edge1_we,
  output logic [7:0]   edge1_addr,
  output logic [191:0] edge1_wdata,
  input  logic [191:0] edge1_rdata,
  output logic         dec_ce,
  output logic         dec_we,
  output logic [6:0]   dec_addr,
  output logic [63:0]  dec_wdata,
  input  logic [63:0]  dec_rdata,
  output logic         fwd_req,
  output logic [191:0] fwd_data,
  output logic [5:0]   fwd_amount,
  output logic         fwd_half,
  input  logic         fwd_gnt,
  input  logic         fwd_ret_valid,
  input  logic [95:0]  fwd_ret_data,
  output logic         rev_req,
  output logic [191:0] rev_data,
  output logic [5:0]   rev_amount,
  output logic         rev_half,
  input  logic         rev_gnt,
  input  logic         rev_ret_valid,
  input  logic [95:0]  rev_ret_data
);

  // run control
  logic         decode_slot;
  logic         stopping;
  logic         gate_open;
  logic [5:0]   iteration;
  logic         satisfied;
  logic         changed;
  logic         result_converged;
  logic [5:0]   result_iterations;

  // read side table, {layer, half, position}, and the circulant waiting for its first read
  logic [9:0]   read_count;
  logic [8:0]   read_index;
  logic [6:0]   read_table_column;
  logic [1:0]   read_table_edge;
  logic [5:0]   read_table_shift;
  logic         fetch_valid;
  logic         fetch_granted;
  logic [6:0]   fetch_column;
  logic [1:0]   fetch_edge;
  logic [5:0]   fetch_shift;
  logic         fetch_half;
  logic [4:0]   fetch_position;
  logic         fetch_last_layer;

  // circulant waiting for its second read
  logic         second_valid;
  logic [6:0]   second_column;
  logic [5:0]   second_shift;
  logic         second_half;
  logic [4:0]   second_position;
  logic         second_last_layer;
  logic [1:0]   second_written;
  logic [1:0]   second_excluded;

  // channel request
  logic         chan_request;
  logic [7:0]   chan_address;
  logic         chan_landing;
  logic [191:0] landed_channel;

  // edge bank reads
  logic         read_valid;
  logic         read_second;
  logic         read_half;
  logic [6:0]   read_column;
  logic         first_data_valid;
  logic [1:0]   first_written;
  logic [1:0]   first_excluded;
  logic [5:0]   first_shift;
  logic         first_half;
  logic         first_visit;

  // variable nodes
  logic         node_valid;
  logic [6:0]   node_column;
  logic [5:0]   node_shift;
  logic         node_half;
  logic [4:0]   node_position;
  logic         node_last_layer;
  logic [1:0]   node_written;
  logic [1:0]   node_excluded;
  logic [95:0]  node_v2c;
  logic [63:0]  node_decision;
  logic [63:0]  channel_signs;

  // decisions, parity and the changed test, half 0 only
  logic         decision_valid;
  logic         decision_pending;
  logic [6:0]   decision_column;
  logic [5:0]   decision_shift;
  logic [4:0]   decision_position;
  logic         decision_last_layer;
  logic [63:0]  decision_bits;
  logic [63:0]  previous_bits;
  logic [63:0]  rotated_decision;
  logic [63:0]  parity;
  logic         check_valid;
  logic         check_last_layer;
  logic         layer_satisfied;
  logic         finish;

  // forward shift queue
  logic         head_valid;
  logic [95:0]  head_data;
  logic [5:0]   head_shift;
  logic [4:0]   head_position;
  logic         spare_valid;
  logic [95:0]  spare_data;
  logic [5:0]   spare_shift;
  logic [4:0]   spare_position;
  logic         forward_request;
  logic         forward_busy;
  logic [4:0]   forward_position;

  // select and reverse shift
  logic         select_active;
  logic         select_half;
  logic [4:0]   select_position;
  logic [9:0]   write_count;
  logic [8:0]   write_index;
  logic [6:0]   write_table_column;
  logic [1:0]   write_table_edge;
  logic [5:0]   write_table_shift;
  logic         entry_valid;
  logic [6:0]   entry_column;
  logic [1:0]   entry_edge;
  logic [5:0]   entry_shift;
  logic [95:0]  select_c2v;
  logic         reverse_request;
  logic [95:0]  reverse_data;
  logic [5:0]   reverse_shift;
  logic [6:0]   reverse_column;
  logic [1:0]   reverse_edge;
  logic         reverse_half;
  logic         reverse_busy;
  logic [6:0]   write_column;
  logic [1:0]   write_edge;
  logic [5:0]   write_shift;
  logic         write_half;

  // merge read of half 1
  logic         merge_request;
  logic         merge_issued;
  logic         merge_arrive;
  logic         merge_bank;
  logic [5:0]   merge_shift;
  logic [95:0]  merge_word;
  logic [191:0] merge_rdata;
  logic [95:0]  merge_folded;
  logic [191:0] write_word;

  // gated clocks of the wide registers
  logic         fetch_clock;
  logic         first_clock;
  logic         second_clock;
  logic         channel_clock;
  logic         capture_clock;
  logic         previous_clock;
  logic         decision_clock;
  logic         parity_clock;
  logic         head_clock;
  logic         spare_clock;
  logic         reverse_clock;
  logic         merge_clock;

  // scoreboard of columns whose half-1 message is still to be written
  logic [127:0] pending;

  // decisions of the cycle
  logic         write_next;
  logic         write_now;
  logic         write0;
  logic         write1;
  logic         clear_now;
  logic         merge_next;
  logic         merge0;
  logic         merge1;
  logic         column_busy;
  logic         fetch_blocked;
  logic         fetch_blocked_next;
  logic         forward_pop;
  logic [1:0]   queue_next_count;
  logic         credit;
  logic         issue_first;
  logic         issue_second;
  logic         fetch_take;
  logic         chan_fire;
  logic         fetch_valid_next;
  logic         fetch_granted_next;
  logic [6:0]   fetch_column_next;
  logic         fetch_half_next;
  logic [3:0]   fetch_written;
  logic         head_load;
  logic         spare_load;
  logic         head_valid_next;
  logic         spare_valid_next;
  logic [4:0]   head_position_next;
  logic         transfer;
  logic         transfer_next;
  logic         select_fire;
  logic         select_ready;
  logic         select_active_next;
  logic [4:0]   select_position_next;
  logic         reverse_request_next;
  logic         forward_allowed;
  logic         entry_load;
  logic         read_first_now;
  logic         dec_write;
  logic         pipeline_idle;

  // tables
  assign read_index = {read_count[9:6], read_count[4:0]};
  assign write_index = {write_count[9:6], write_count[4:0]};

  ldpc_layer_rom u_read_table (
    .index      (read_index),
    .column     (read_table_column),
    .edge_index (read_table_edge),
    .shift      (read_table_shift),
    .shared_prev(),
    .shared_next()
  );

  ldpc_layer_rom u_write_table (
    .index      (write_index),
    .column     (write_table_column),
    .edge_index (write_table_edge),
    .shift      (write_table_shift),
    .shared_prev(),
    .shared_next()
  );

  // read scheduling; writes and merge reads are known a cycle ahead and take both banks
  assign write_next = reverse_request & rev_gnt;
  assign write_now = rev_ret_valid;
  assign write0 = write_now & ~write_edge[0];
  assign write1 = write_now & write_edge[0];
  assign clear_now = write_now & write_half;
  assign merge0 = merge_request & ~entry_edge[0];
  assign merge1 = merge_request & entry_edge[0];
  assign column_busy = fetch_blocked & ~(clear_now & (write_column == fetch_column));
  assign forward_pop = forward_request & fwd_gnt;
  assign queue_next_count = {1'b0, head_valid_next} + {1'b0, spare_valid_next};
  assign credit = (queue_next_count + {1'b0, read_valid & read_second}) <= 2'd1;
  assign issue_second = second_valid & ~write_next & ~merge_next;
  assign issue_first = fetch_valid & fetch_granted & ~second_valid & ~write_next & ~merge_next & ~column_busy & credit;
  assign fetch_take = busy & ~stopping & (~fetch_valid | issue_first) & ((read_count != 10'd0) | gate_open);

  // in the first iteration only the edges of earlier layers have been written
  assign fetch_written = (iteration != 6'd1) ? 4'b1111 : (4'b0001 << fetch_edge) - 4'b0001;

  // a channel value lands only after the circulant before has taken its own at the first read
  assign chan_fire = chan_request & chan_gnt;
  assign fetch_valid_next = fetch_take | (fetch_valid & ~issue_first);
  assign fetch_granted_next = ~fetch_take & (fetch_granted | chan_fire);
  assign fetch_column_next = fetch_take ? read_table_column : fetch_column;
  assign fetch_half_next = fetch_take ? read_count[5] : fetch_half;

  // A half-0 read waits for the half-1 write of the layer before. Half-1 reads
  // need no check, since half 0 of their layer has waited for the same column.
  assign fetch_blocked_next = ~fetch_half_next
                            & ((pending[fetch_column_next] & ~(clear_now & (write_column == fetch_column_next)))
                               | (issue_first & fetch_half & (fetch_column == fetch_column_next)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_granted <= 1'b0;
      second_valid <= 1'b0;
      chan_request <= 1'b0;
      chan_landing <= 1'b0;
      read_valid <= 1'b0;
      first_data_valid <= 1'b0;
      node_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_valid_next;
      fetch_granted <= fetch_granted_next;
      second_valid <= issue_first | (second_valid & ~issue_second);
      chan_request <= fetch_valid_next & ~fetch_granted_next;
      chan_landing <= chan_fire;
      read_valid <= issue_first | issue_second;
      first_data_valid <= read_valid & ~read_second;
      node_valid <= read_valid & read_second;
    end
  end

  ldpc_clock_gate u_fetch_gate (
    .clk      (clk),
    .enable   (fetch_take),
    .scan_en  (scan_en),
    .gated_clk(fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_column <= read_table_column;
    fetch_edge <= read_table_edge;
    fetch_shift <= read_table_shift;
    fetch_half <= read_count[5];
    fetch_position <= read_count[4:0];
    fetch_last_layer <= (read_count[9:6] == 4'd15);
  end

  ldpc_clock_gate u_first_gate (
    .clk      (clk),
    .enable   (issue_first),
    .scan_en  (scan_en),
    .gated_clk(first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_written <= fetch_written[1:0];
    first_excluded <= {fetch_edge == 2'd1, fetch_edge == 2'd0};
    first_shift <= fetch_shift;
    first_half <= fetch_half;
    first_visit <= (iteration == 6'd1) & (fetch_edge == 2'd0);
    second_column <= fetch_column;
    second_shift <= fetch_shift;
    second_half <= fetch_half;
    second_position <= fetch_position;
    second_last_layer <= fetch_last_layer;
    second_written <= fetch_written[3:2];
    second_excluded <= {fetch_edge == 2'd3, fetch_edge == 2'd2};
  end

  ldpc_clock_gate u_second_gate (
    .clk      (clk),
    .enable   (issue_second),
    .scan_en  (scan_en),
    .gated_clk(second_clock)
  );

  always_ff @(posedge second_clock) begin
    node_column <= second_column;
    node_shift <= second_shift;
    node_half <= second_half;
    node_position <= second_position;
    node_last_layer <= second_last_layer;
    node_written <= second_written;
    node_excluded <= second_excluded;
  end

  always_ff @(posedge clk) begin
    chan_address <= {decode_slot, fetch_column_next};
    fetch_blocked <= fetch_blocked_next;
    read_second <= issue_second;
    read_half <= issue_second ? second_half : fetch_half;
    read_column <= issue_second ? second_column : fetch_column;
  end

  assign chan_req = chan_request;
  assign chan_addr = chan_address;

  // variable nodes
  for (genvar lane = 0; lane < 64; lane++) begin : g_channel_sign
    assign channel_signs[lane] = landed_channel[3*lane+2];
  end

  ldpc_clock_gate u_channel_gate (
    .clk      (clk),
    .enable   (chan_landing),
    .scan_en  (scan_en),
    .gated_clk(channel_clock)
  );

  always_ff @(posedge channel_clock) begin
    landed_channel <= chan_rdata;
  end

  // the early sums load with the first read, the decision sums and previous decisions only in half 0
  ldpc_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (first_data_valid),
    .scan_en  (scan_en),
    .gated_clk(capture_clock)
  );

  ldpc_clock_gate u_previous_gate (
    .clk      (clk),
    .enable   (first_data_valid & ~first_half),
    .scan_en  (scan_en),
    .gated_clk(previous_clock)
  );

  // the second read arrives straight from the SRAMs, so this cycle holds the access, the fold and the table
  ldpc_vnode_array u_vnodes (
    .clk           (capture_clock),
    .decision_clk  (previous_clock),
    .early_shift   (first_shift),
    .early_half    (first_half),
    .channel       (landed_channel),
    .message0      (edge0_rdata),
    .message1      (edge1_rdata),
    .early_written (first_written),
    .early_excluded(first_excluded),
    .late_shift    (node_shift),
    .late_half     (node_half),
    .message2      (edge0_rdata),
    .message3      (edge1_rdata),
    .late_written  (node_written),
    .late_excluded (node_excluded),
    .v2c           (node_v2c),
    .decision      (node_decision)
  );

  // decisions, parity and the changed test
  ldpc_bit_rotator u_parity_rotator (
    .in_bits (decision_bits),
    .amount  (decision_shift),
    .out_bits(rotated_decision)
  );

  always_ff @(posedge previous_clock) begin
    previous_bits <= first_visit ? channel_signs : dec_rdata;
  end

  ldpc_clock_gate u_decision_gate (
    .clk      (clk),
    .enable   (node_valid & ~node_half),
    .scan_en  (scan_en),
    .gated_clk(decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    decision_bits <= node_decision;
    decision_column <= node_column;
    decision_shift <= node_shift;
    decision_position <= node_position;
    decision_last_layer <= node_last_layer;
  end

  ldpc_clock_gate u_parity_gate (
    .clk      (clk),
    .enable   (decision_valid),
    .scan_en  (scan_en),
    .gated_clk(parity_clock)
  );

  always_ff @(posedge parity_clock) begin
    parity <= (decision_position == 5'd0) ? rotated_decision : parity ^ rotated_decision;
  end

  always_ff @(posedge clk) begin
    check_last_layer <= decision_last_layer;
  end

  assign read_first_now = read_valid & ~read_second & ~read_half;
  assign dec_write = decision_pending & ~read_first_now;
  assign dec_ce = read_first_now | decision_pending;
  assign dec_we = dec_write;
  assign dec_addr = read_first_now ? read_column : decision_column;
  assign dec_wdata = decision_bits;

  assign layer_satisfied = satisfied & (parity == 64'd0);
  assign finish = (layer_satisfied & ~changed) | (iteration == fa_iterations);

  // the queue head reloads only once empty, which two reads per circulant never notice
  assign head_load = ~head_valid & (spare_valid | node_valid);
  assign spare_load = node_valid & (head_valid | spare_valid);
  assign head_valid_next = (head_valid & ~forward_pop) | head_load;
  assign spare_valid_next = spare_load | (spare_valid & head_valid);
  assign head_position_next = ~head_load ? head_position : spare_valid ? spare_position : node_position;

  // A message may enter the min checks only once the select has read the old
  // sign in its row. Position 31 also waits until the half layer before has no
  // reverse shift left, so that its last write comes before the merge read
  // that this half layer may make as it moves to the select copy.
  assign transfer = fwd_ret_valid & (forward_position == 5'd31);
  assign transfer_next = forward_pop & (head_position == 5'd31);
  assign forward_allowed = ~transfer_next
                         & ((head_position_next == 5'd31) ? (~select_active_next & ~reverse_request_next)
                                                          : (~select_active_next | (select_position_next > head_position_next)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      forward_request <= 1'b0;
      forward_busy <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      forward_request <= head_valid_next & forward_allowed;
      forward_busy <= forward_pop;
    end
  end

  ldpc_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= spare_valid ? spare_data : node_v2c;
    head_shift <= spare_valid ? spare_shift : node_shift;
    head_position <= spare_valid ? spare_position : node_position;
  end

  ldpc_clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (spare_load),
    .scan_en  (scan_en),
    .gated_clk(spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= node_v2c;
    spare_shift <= node_shift;
    spare_position <= node_position;
  end

  always_ff @(posedge clk) begin
    if (forward_pop) begin
      forward_position <= head_position;
    end
  end

  // the folded half goes in on both halves of the shifter, so the half select has no effect
  assign fwd_req = forward_request;
  assign fwd_data = {head_data, head_data};
  assign fwd_amount = head_shift;
  assign fwd_half = 1'b0;

  // min checks
  ldpc_check_array u_checks (
    .clk            (clk),
    .scan_en        (scan_en),
    .update         (fwd_ret_valid),
    .position       (forward_position),
    .v2c            (fwd_ret_data),
    .select_position(select_position),
    .c2v            (select_c2v)
  );

  // Select into the reverse shift. A half-1 position is selected no earlier
  // than its merge read, which comes after the write of the position before.
  assign select_ready = ~select_half | merge_request | merge_issued;
  assign select_fire = select_active & entry_valid & ~reverse_request & select_ready;
  assign select_active_next = transfer | (select_active & ~(select_fire & (select_position == 5'd31)));
  assign select_position_next = transfer ? 5'd0 : select_fire ? select_position + 5'd1 : select_position;
  assign reverse_request_next = select_fire | (reverse_request & ~rev_gnt);
  assign entry_load = ~entry_valid | select_fire;

  // merge read of position 0 as the half layer moves to the select copy, later ones after each write
  assign merge_next = (transfer_next & ~select_half) | (clear_now & select_active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_active <= 1'b0;
      select_half <= 1'b1;
      select_position <= 5'd0;
      entry_valid <= 1'b0;
      write_count <= 10'd0;
      reverse_request <= 1'b0;
      reverse_busy <= 1'b0;
      merge_request <= 1'b0;
      merge_issued <= 1'b0;
      merge_arrive <= 1'b0;
    end else begin
      select_active <= select_active_next;
      select_position <= select_position_next;
      reverse_request <= reverse_request_next;
      reverse_busy <= write_next;
      merge_request <= merge_next;
      merge_arrive <= merge_request;
      if (select_fire) begin
        merge_issued <= 1'b0;
      end else if (merge_request) begin
        merge_issued <= 1'b1;
      end
      if (transfer) begin
        select_half <= ~select_half;
      end
      if (start && !busy) begin
        select_half <= 1'b1;
        entry_valid <= 1'b0;
        write_count <= 10'd0;
      end else if (entry_load) begin
        entry_valid <= 1'b1;
        write_count <= write_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_load) begin
      entry_column <= write_table_column;
      entry_edge <= write_table_edge;
      entry_shift <= write_table_shift;
    end
    if (write_next) begin
      write_column <= reverse_column;
      write_edge <= reverse_edge;
      write_shift <= reverse_shift;
      write_half <= reverse_half;
    end
    if (merge_request) begin
      merge_bank <= entry_edge[0];
      merge_shift <= entry_shift;
    end
  end

  ldpc_clock_gate u_reverse_gate (
    .clk      (clk),
    .enable   (select_fire),
    .scan_en  (scan_en),
    .gated_clk(reverse_clock)
  );

  always_ff @(posedge reverse_clock) begin
    reverse_data <= select_c2v;
    reverse_shift <= entry_shift;
    reverse_column <= entry_column;
    reverse_edge <= entry_edge;
    reverse_half <= select_half;
  end

  assign rev_req = reverse_request;
  assign rev_data = {reverse_data, reverse_data};
  assign rev_amount = 6'd0 - reverse_shift;
  assign rev_half = 1'b0;

  // the merge word keeps the lanes that half 0 wrote, folded
  assign merge_rdata = merge_bank ? edge1_rdata : edge0_rdata;

  for (genvar q = 0; q < 32; q++) begin : g_merge_fold
    logic [5:0] check;

    assign check = 6'(q) - merge_shift;
    assign merge_folded[3*q +: 3] = check[5] ? merge_rdata[3*(q+32) +: 3] : merge_rdata[3*q +: 3];
  end

  ldpc_clock_gate u_merge_gate (
    .clk      (clk),
    .enable   (merge_arrive),
    .scan_en  (scan_en),
    .gated_clk(merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_word <= merge_folded;
  end

  // placement into the window; half 1 fills the other lanes from the merge word
  for (genvar i = 0; i < 64; i++) begin : g_place
    logic [5:0] check;
    logic       keep;

    assign check = 6'(i) - write_shift;
    assign keep = write_half & ~check[5];
    assign write_word[3*i +: 3] = keep ? merge_word[3*(i%32) +: 3] : rev_ret_data[3*(i%32) +: 3];
  end

  // edge banks: writes and merge reads win over circulant reads and never meet each other
  assign edge0_ce = read_valid | write0 | merge0;
  assign edge0_we = write0;
  assign edge0_addr = write0 ? {write_column, write_edge[1]} : merge0 ? {entry_column, entry_edge[1]} : {read_column, read_second};
  assign edge0_wdata = write_word;
  assign edge1_ce = read_valid | write1 | merge1;
  assign edge1_we = write1;
  assign edge1_addr = write1 ? {write_column, write_edge[1]} : merge1 ? {entry_column, entry_edge[1]} : {read_column, read_second};
  assign edge1_wdata = write_word;

  // run control
  assign pipeline_idle = ~fetch_valid & ~second_valid & ~chan_request & ~chan_landing & ~read_valid & ~first_data_valid & ~node_valid & ~decision_valid & ~decision_pending & ~check_valid & ~head_valid & ~spare_valid & ~forward_busy & ~select_active & ~reverse_request & ~reverse_busy & ~merge_request & ~merge_arrive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      converged <= 1'b0;
      iterations <= 6'd0;
      decode_slot <= 1'b0;
      stopping <= 1'b0;
      gate_open <= 1'b0;
      iteration <= 6'd0;
      satisfied <= 1'b0;
      changed <= 1'b0;
      result_converged <= 1'b0;
      result_iterations <= 6'd0;
      read_count <= 10'd0;
      decision_valid <= 1'b0;
      decision_pending <= 1'b0;
      check_valid <= 1'b0;
      pending <= 128'd0;
    end else begin
      done <= 1'b0;
      decision_valid <= node_valid & ~node_half;
      decision_pending <= (node_valid & ~node_half) | (decision_pending & ~dec_write);
      check_valid <= decision_valid & (decision_position == 5'd31);

      if (fetch_take) begin
        read_count <= read_count + 10'd1;
      end
      if (fetch_take && read_count == 10'd0) begin
        gate_open <= 1'b0;
      end

      if (clear_now) begin
        pending[write_column] <= 1'b0;
      end
      if (issue_first && fetch_half) begin
        pending[fetch_column] <= 1'b1;
      end

      if (decision_valid && decision_bits != previous_bits) begin
        changed <= 1'b1;
      end

      if (check_valid) begin
        satisfied <= layer_satisfied;
        if (check_last_layer && finish) begin
          stopping <= 1'b1;
          result_converged <= layer_satisfied & ~changed;
          result_iterations <= iteration;
        end else if (check_last_layer) begin
          iteration <= iteration + 6'd1;
          satisfied <= 1'b1;
          changed <= 1'b0;
          gate_open <= 1'b1;
        end
      end

      if (stopping && pipeline_idle) begin
        stopping <= 1'b0;
        busy <= 1'b0;
        done <= 1'b1;
        converged <= result_converged;
        iterations <= result_iterations;
      end

      if (start && !busy) begin
        busy <= 1'b1;
        decode_slot <= slot;
        gate_open <= 1'b1;
        iteration <= 6'd1;
        satisfied <= 1'b1;
        changed <= 1'b0;
        read_count <= 10'd0;
        pending <= 128'd0;
      end
    end
  end

endmodule
