module ldpc_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  // flip-stage results: from u_dec_flip, or from a channel slot after zero passes
  input  logic        flip_push,
  input  logic        flip_from_channel,
  input  logic        flip_slot,
  input  logic [7:0]  flip_tag,
  input  logic [10:0] flip_status,
  // finite-alphabet result, held in u_dec_fa
  input  logic        fa_push,
  input  logic [7:0]  fa_tag,
  input  logic [10:0] fa_status,
  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_source,
  output logic        head_slot,
  output logic [7:0]  head_tag,
  output logic [10:0] head_status,
  output logic        flip_queued,
  output logic        fa_queued
);

  localparam logic [1:0] FromFlip = 2'd0;
  localparam logic [1:0] FromChannel = 2'd1;
  localparam logic [1:0] FromFa = 2'd2;

  // entry {channel, slot, tag, status}
  logic [20:0] entry [4];
  logic [2:0]  count;
  logic        take_fa;
  logic        flip_pop;
  logic [2:0]  fa_ahead;
  logic [7:0]  fa_held_tag;
  logic [10:0] fa_held_status;

  // oldest first, a flip-stage result pushed in the same cycle counts as older
  assign take_fa = fa_queued && fa_ahead == 3'd0;
  assign flip_pop = pop && !take_fa;

  assign head_valid = count != 3'd0 || fa_queued;
  assign head_source = take_fa ? FromFa : (entry[0][20] ? FromChannel : FromFlip);
  assign head_slot = entry[0][19];
  assign head_tag = take_fa ? fa_held_tag : entry[0][18:11];
  assign head_status = take_fa ? fa_held_status : entry[0][10:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      flip_queued <= 1'b0;
      fa_queued <= 1'b0;
      fa_ahead <= 3'd0;
    end else begin
      count <= count + {2'd0, flip_push} - {2'd0, flip_pop};
      if (flip_push && !flip_from_channel) begin
        flip_queued <= 1'b1;
      end else if (flip_pop && !entry[0][20]) begin
        flip_queued <= 1'b0;
      end
      if (fa_push) begin
        fa_queued <= 1'b1;
        fa_ahead <= count + {2'd0, flip_push} - {2'd0, flip_pop};
      end else if (pop && take_fa) begin
        fa_queued <= 1'b0;
      end else if (flip_pop && fa_queued) begin
        fa_ahead <= fa_ahead - 3'd1;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (flip_push && (count - {2'd0, flip_pop}) == e) begin
        entry[e] <= {flip_from_channel, flip_slot, flip_tag, flip_status};
      end else if (flip_pop && e < 3) begin
        entry[e] <= entry[(e+1) % 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fa_push) begin
      fa_held_tag <= fa_tag;
      fa_held_status <= fa_status;
    end
  end

endmodule
