module ldpc_flip_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         start_slot,
  input  logic [3:0]   pass_limit,
  input  logic [2:0]   threshold,
  output logic         done,
  output logic         converged,
  output logic [3:0]   pass_count,
  output logic         hard_reads_done,
  // decision reads
  output logic         rd_req,
  output logic         rd_chan,
  output logic [7:0]   rd_addr,
  input  logic         rd_gnt,
  input  logic [63:0]  chan_signs,
  input  logic [63:0]  dec_rdata,
  // decision writes
  output logic         wr_req,
  output logic [6:0]   wr_addr,
  output logic [63:0]  wr_data,
  input  logic         wr_gnt,
  // shifter a, syndrome rows into one variable half
  output logic         a_req,
  output logic [63:0]  a_data,
  output logic [5:0]   a_amount,
  output logic         a_half,
  input  logic         a_gnt,
  input  logic         a_ret_valid,
  input  logic [31:0]  a_ret_data,
  // shifter b, flips of one variable half into the check domain
  output logic         b_req,
  output logic [31:0]  b_data,
  output logic [5:0]   b_amount,
  input  logic         b_gnt,
  input  logic         b_ret_valid,
  input  logic [31:0]  b_ret_data,
  // syndrome banks
  output logic [3:0]   syn_layer,
  input  logic [63:0]  syn_row,
  output logic         next_valid,
  output logic [3:0]   next_layer,
  output logic [63:0]  next_row,
  output logic         freeze,
  input  logic         next_zero
);

  localparam logic [1:0] Idle = 2'd0;
  localparam logic [1:0] Run = 2'd1;
  localparam logic [1:0] Check = 2'd2;

  // column entry {decisions, shifts, layers, column}
  localparam int ColumnBits = 111;
  // result entry {half, decision word, flips, shifts, layers, column}
  localparam int ResultBits = 144;

  logic [1:0]            state;
  logic                  busy;
  logic [3:0]            pass;
  logic [3:0]            limit;
  logic [2:0]            flip_level;
  logic                  slot;
  logic                  pass_begin;
  logic                  advance;
  logic                  first_cycle;
  logic                  last_pass;
  logic                  pipe_empty;

  logic [3:0]            rom_layer [4];
  logic [5:0]            rom_shift [4];
  logic [7:0]            fetch_column;
  logic                  fetch_more;
  logic                  fetch_req;
  logic                  fetch_fire;
  logic                  fetch_arrive;
  logic [46:0]           fetch_stage;
  logic                  fetch_clock;
  logic [63:0]           fetch_decisions;

  logic [ColumnBits-1:0] column_entry [2];
  logic                  column_write;
  logic                  column_read;
  logic [1:0]            column_count;
  logic [1:0]            column_count_next;
  logic                  column_push;
  logic                  column_pop;
  logic [ColumnBits-1:0] column_head;

  logic [2:0]            issue_step;
  logic                  issue_load;
  logic                  issue_clock;
  logic                  context_clock;
  logic                  count_clock;
  logic                  a_pending;
  logic [1:0]            a_edge;
  logic                  a_variable_half;
  logic [1:0]            return_edge;
  logic                  return_half;
  logic                  result_reserved;
  logic                  result_room;
  logic [ColumnBits-1:0] count_context;
  logic [63:0]           unsatisfied;
  logic [31:0]           flips;
  logic [2:0]            total [32];
  logic [31:0]           half_decisions;
  logic [31:0]           lower_decisions;
  logic                  lower_clock;

  logic [ResultBits-1:0] result_entry [2];
  logic                  result_write;
  logic                  result_read;
  logic [ResultBits-1:0] result_new;
  logic [ResultBits-1:0] result_head;
  logic                  head_half;
  logic [1:0]            result_count;
  logic                  result_push;
  logic                  result_pop;
  logic                  head_written;
  logic                  head_shifted;
  logic                  write_fire;

  logic [1:0]            flip_edge;
  logic                  flip_load;
  logic                  flip_clock;
  logic                  flip_last_load;
  logic                  b_pending;
  logic [3:0]            b_layer;
  logic                  b_variable_half;
  logic [3:0]            return_layer;
  logic [5:0]            return_shift;
  logic                  return_variable_half;

  // pass control
  assign busy = state != Idle;
  assign last_pass = pass >= limit;
  assign advance = state == Check && !next_zero && !last_pass;
  assign pass_begin = (state == Idle && start) || advance;
  assign freeze = advance || first_cycle;
  assign hard_reads_done = !(busy && rd_chan && !fetch_column[7]);

  assign pipe_empty = fetch_column[7]
                   && !fetch_arrive
                   && column_count == 2'd0
                   && !a_pending
                   && !a_ret_valid
                   && !result_reserved
                   && result_count == 2'd0
                   && !b_pending
                   && !b_ret_valid;

  // the next bank takes the first syndrome with the start, the frozen bank a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Idle;
      done <= 1'b0;
      first_cycle <= 1'b0;
    end else begin
      done <= 1'b0;
      first_cycle <= state == Idle && start;
      case (state)
        Idle: begin
          if (start) begin
            state <= Run;
          end
        end
        Run: begin
          if (pipe_empty) begin
            state <= Check;
          end
        end
        default: begin
          if (next_zero || last_pass) begin
            state <= Idle;
            done <= 1'b1;
          end else begin
            state <= Run;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == Idle && start) begin
      slot <= start_slot;
      limit <= pass_limit;
      flip_level <= threshold;
      pass <= 4'd1;
      rd_chan <= 1'b1;
    end else if (advance) begin
      pass <= pass + 4'd1;
      rd_chan <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == Check) begin
      converged <= next_zero;
    end
  end

  assign pass_count = pass;

  // column fetch: code table with the read request, decisions a cycle later
  ldpc_col_rom u_col_rom (
    .col   (fetch_column[6:0]),
    .layer0(rom_layer[0]),
    .layer1(rom_layer[1]),
    .layer2(rom_layer[2]),
    .layer3(rom_layer[3]),
    .shift0(rom_shift[0]),
    .shift1(rom_shift[1]),
    .shift2(rom_shift[2]),
    .shift3(rom_shift[3])
  );

  assign rd_req = fetch_req;
  assign rd_addr = {slot, fetch_column[6:0]};
  assign fetch_fire = fetch_req && rd_gnt;
  assign fetch_more = !fetch_column[7] && !(fetch_fire && fetch_column[6:0] == 7'd127);
  assign column_push = fetch_arrive;
  assign column_pop = issue_load && issue_step == 3'd7;
  assign column_count_next = column_count + {1'b0, column_push} - {1'b0, column_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_req <= 1'b0;
      fetch_arrive <= 1'b0;
      fetch_column <= 8'd128;
    end else begin
      fetch_arrive <= fetch_fire;
      if (pass_begin) begin
        fetch_req <= 1'b1;
        fetch_column <= 8'd0;
      end else begin
        if (fetch_fire) begin
          fetch_column <= fetch_column + 8'd1;
        end
        if (!(fetch_req && !rd_gnt)) begin
          fetch_req <= state == Run
                    && fetch_more
                    && (column_count_next + {1'b0, fetch_fire}) < 2'd2;
        end
      end
    end
  end

  ldpc_clock_gate u_fetch_gate (
    .clk      (clk),
    .enable   (fetch_fire),
    .scan_en  (scan_en),
    .gated_clk(fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_stage <= {rom_shift[3], rom_shift[2], rom_shift[1], rom_shift[0],
                    rom_layer[3], rom_layer[2], rom_layer[1], rom_layer[0],
                    fetch_column[6:0]};
  end

  assign fetch_decisions = rd_chan ? chan_signs : dec_rdata;

  // column queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_count <= 2'd0;
      column_write <= 1'b0;
      column_read <= 1'b0;
    end else begin
      column_count <= column_count_next;
      column_write <= column_write ^ column_push;
      column_read <= column_read ^ column_pop;
    end
  end

  // wide registers load through clock gates rather than hold multiplexers
  for (genvar e = 0; e < 2; e++) begin : g_column_entry
    logic entry_clock;
    logic [ColumnBits-1:0] entry;

    ldpc_clock_gate u_gate (
      .clk      (clk),
      .enable   (column_push && column_write == e),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {fetch_decisions, fetch_stage};
    end

    assign column_entry[e] = entry;
  end

  assign column_head = column_entry[column_read];

  // shifter a: one syndrome row per cycle, the four edges of half 0 and then of half 1
  assign syn_layer = column_head[7 + 4*issue_step[1:0] +: 4];
  assign result_room = ({1'b0, result_count} + {2'b0, result_reserved}) < 3'd2;
  assign issue_load = state == Run
                   && column_count != 2'd0
                   && (!a_pending || a_gnt)
                   && (issue_step[1:0] != 2'd3 || result_room);
  assign a_req = a_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_pending <= 1'b0;
      issue_step <= 3'd0;
      result_reserved <= 1'b0;
    end else begin
      if (issue_load) begin
        a_pending <= 1'b1;
        issue_step <= issue_step + 3'd1;
      end else if (a_gnt) begin
        a_pending <= 1'b0;
      end
      if (issue_load && issue_step[1:0] == 2'd3) begin
        result_reserved <= 1'b1;
      end else if (result_push) begin
        result_reserved <= 1'b0;
      end
    end
  end

  ldpc_clock_gate u_issue_gate (
    .clk      (clk),
    .enable   (issue_load),
    .scan_en  (scan_en),
    .gated_clk(issue_clock)
  );

  // rows of layer l_k into lanes 32v to 32v + 31: forward by (64 - s_k) mod 64, half v
  always_ff @(posedge issue_clock) begin
    a_data <= syn_row;
    a_amount <= 6'd0 - column_head[23 + 6*issue_step[1:0] +: 6];
    a_half <= issue_step[2];
    a_edge <= issue_step[1:0];
    a_variable_half <= issue_step[2];
  end

  always_ff @(posedge clk) begin
    if (a_pending && a_gnt) begin
      return_edge <= a_edge;
      return_half <= a_variable_half;
    end
  end

  // the column's context loads with the last edge of each half
  ldpc_clock_gate u_context_gate (
    .clk      (clk),
    .enable   (issue_load && issue_step[1:0] == 2'd3),
    .scan_en  (scan_en),
    .gated_clk(context_clock)
  );

  always_ff @(posedge context_clock) begin
    count_context <= column_head;
  end

  // unsatisfied checks per bit of the half, flip at the threshold
  ldpc_clock_gate u_count_gate (
    .clk      (clk),
    .enable   (a_ret_valid),
    .scan_en  (scan_en),
    .gated_clk(count_clock)
  );

  for (genvar i = 0; i < 32; i++) begin : g_count
    assign total[i] = (return_edge == 2'd0 ? 3'd0 : {1'b0, unsatisfied[2*i +: 2]}) + {2'd0, a_ret_data[i]};
    assign flips[i] = total[i] >= flip_level;

    always_ff @(posedge count_clock) begin
      unsatisfied[2*i +: 2] <= total[i][1:0];
    end
  end

  // half 0 keeps its new decisions until half 1 completes the word
  assign result_push = a_ret_valid && return_edge == 2'd3;
  assign half_decisions = (return_half ? count_context[110:79] : count_context[78:47]) ^ flips;
  assign result_new = {return_half, half_decisions, lower_decisions, flips, count_context[46:0]};

  ldpc_clock_gate u_lower_gate (
    .clk      (clk),
    .enable   (result_push && !return_half),
    .scan_en  (scan_en),
    .gated_clk(lower_clock)
  );

  always_ff @(posedge lower_clock) begin
    lower_decisions <= half_decisions;
  end

  // result queue, drained by the decision write (half 1) and shifter b
  assign result_head = result_entry[result_read];
  assign head_half = result_head[143];
  assign wr_req = result_count != 2'd0 && head_half && !head_written;
  assign wr_addr = result_head[6:0];
  assign wr_data = result_head[142:79];
  assign write_fire = wr_req && wr_gnt;

  assign flip_load = result_count != 2'd0 && !head_shifted && (!b_pending || b_gnt);
  assign flip_last_load = flip_load && flip_edge == 2'd3;
  assign result_pop = result_count != 2'd0
                   && (head_written || write_fire || !head_half)
                   && (head_shifted || flip_last_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= 2'd0;
      result_write <= 1'b0;
      result_read <= 1'b0;
      head_written <= 1'b0;
      head_shifted <= 1'b0;
    end else begin
      result_count <= result_count + {1'b0, result_push} - {1'b0, result_pop};
      result_write <= result_write ^ result_push;
      result_read <= result_read ^ result_pop;
      if (result_pop) begin
        head_written <= 1'b0;
        head_shifted <= 1'b0;
      end else begin
        if (write_fire) begin
          head_written <= 1'b1;
        end
        if (flip_last_load) begin
          head_shifted <= 1'b1;
        end
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_result_entry
    logic entry_clock;
    logic [ResultBits-1:0] entry;

    ldpc_clock_gate u_gate (
      .clk      (clk),
      .enable   (result_push && result_write == e),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= result_new;
    end

    assign result_entry[e] = entry;
  end

  // shifter b: the half's flips once per edge, in reverse by s_k
  assign b_req = b_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_pending <= 1'b0;
      flip_edge <= 2'd0;
    end else begin
      if (flip_load) begin
        b_pending <= 1'b1;
        flip_edge <= flip_edge + 2'd1;
      end else if (b_gnt) begin
        b_pending <= 1'b0;
      end
    end
  end

  ldpc_clock_gate u_flip_gate (
    .clk      (clk),
    .enable   (flip_load),
    .scan_en  (scan_en),
    .gated_clk(flip_clock)
  );

  always_ff @(posedge flip_clock) begin
    b_data <= result_head[78:47];
    b_amount <= result_head[23 + 6*flip_edge +: 6];
    b_layer <= result_head[7 + 4*flip_edge +: 4];
    b_variable_half <= head_half;
  end

  always_ff @(posedge clk) begin
    if (b_pending && b_gnt) begin
      return_layer <= b_layer;
      return_shift <= b_amount;
      return_variable_half <= b_variable_half;
    end
  end

  // check lane j takes returned lane j mod 32 where its variable lies in the half
  for (genvar j = 0; j < 64; j++) begin : g_place
    logic [5:0] variable;

    assign variable = 6'(j) + return_shift;
    assign next_row[j] = b_ret_data[j%32] & (variable[5] == return_variable_half);
  end

  assign next_valid = b_ret_valid;
  assign next_layer = return_layer;

endmodule
