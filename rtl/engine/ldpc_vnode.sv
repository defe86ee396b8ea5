module ldpc_vnode (
  input  logic       clk,
  input  logic       decision_clk,
  input  logic       early_upper,
  input  logic [2:0] channel_lower,
  input  logic [2:0] channel_upper,
  input  logic [2:0] message0_lower,
  input  logic [2:0] message0_upper,
  input  logic [2:0] message1_lower,
  input  logic [2:0] message1_upper,
  input  logic [1:0] early_written,
  input  logic [1:0] early_excluded,
  input  logic       late_upper,
  input  logic [2:0] message2_lower,
  input  logic [2:0] message2_upper,
  input  logic [2:0] message3_lower,
  input  logic [2:0] message3_upper,
  input  logic [1:0] late_written,
  input  logic [1:0] late_excluded,
  output logic [2:0] v2c,
  output logic       decision_lower,
  output logic       decision_upper
);

  logic signed [3:0] channel_value_lower;
  logic signed [3:0] channel_value_upper;
  logic signed [2:0] value0_lower;
  logic signed [2:0] value0_upper;
  logic signed [2:0] value1_lower;
  logic signed [2:0] value1_upper;
  logic signed [3:0] channel_value;
  logic signed [2:0] value0;
  logic signed [2:0] value1;
  logic signed [4:0] early_sum;
  logic signed [4:0] extrinsic_early;
  logic signed [4:0] all_lower;
  logic signed [4:0] all_upper;
  logic              tie_lower;
  logic              tie_upper;
  logic        [2:0] message2;
  logic        [2:0] message3;
  logic signed [2:0] other2;
  logic signed [2:0] other3;
  logic              other_carry2;
  logic              other_carry3;
  logic signed [5:0] extrinsic;
  logic        [1:0] level;

  // signed values, unwritten messages count as zero
  function automatic logic signed [3:0] channel_of(logic [2:0] value);
    return value[2] ? -($signed({2'b00, value[1:0]}) + 4'sd1) : $signed({2'b00, value[1:0]}) + 4'sd1;
  endfunction

  function automatic logic signed [2:0] message_of(logic written, logic [2:0] value);
    return !written ? 3'sd0 : value[2] ? -$signed({1'b0, value[1:0]}) : $signed({1'b0, value[1:0]});
  endfunction

  // ones' complement term and carry keep the late path short
  function automatic logic signed [2:0] term_of(logic used, logic [2:0] value);
    return used ? $signed({value[2], value[1:0] ^ {2{value[2]}}}) : 3'sd0;
  endfunction

  function automatic logic decide(logic signed [4:0] early_all, logic tie_sign, logic written2, logic [2:0] value2,
                                  logic written3, logic [2:0] value3);
    logic signed [5:0] total;
    total = 6'(early_all) + 6'(term_of(written2, value2)) + 6'(term_of(written3, value3))
          + 6'({1'b0, written2 & value2[2]}) + 6'({1'b0, written3 & value3[2]});
    return total[5] | ((total == 6'sd0) & tie_sign);
  endfunction

  assign channel_value_lower = channel_of(channel_lower);
  assign channel_value_upper = channel_of(channel_upper);
  assign value0_lower = message_of(early_written[0], message0_lower);
  assign value0_upper = message_of(early_written[0], message0_upper);
  assign value1_lower = message_of(early_written[1], message1_lower);
  assign value1_upper = message_of(early_written[1], message1_upper);

  // the variable of the window, channel and first read summed a cycle ahead
  assign channel_value = early_upper ? channel_value_upper : channel_value_lower;
  assign value0 = early_upper ? value0_upper : value0_lower;
  assign value1 = early_upper ? value1_upper : value1_lower;
  assign early_sum = 5'(channel_value) + (early_excluded[0] ? 5'sd0 : 5'(value0)) + (early_excluded[1] ? 5'sd0 : 5'(value1));

  // the clock is gated by the first read
  always_ff @(posedge clk) begin
    extrinsic_early <= early_sum;
  end

  // decision sums of both variables, clocked in half 0 only
  always_ff @(posedge decision_clk) begin
    all_lower <= 5'(channel_value_lower) + 5'(value0_lower) + 5'(value1_lower);
    all_upper <= 5'(channel_value_upper) + 5'(value0_upper) + 5'(value1_upper);
    tie_lower <= channel_lower[2];
    tie_upper <= channel_upper[2];
  end

  // second read through the fold
  assign message2 = late_upper ? message2_upper : message2_lower;
  assign message3 = late_upper ? message3_upper : message3_lower;
  assign other2 = term_of(late_written[0] & ~late_excluded[0], message2);
  assign other3 = term_of(late_written[1] & ~late_excluded[1], message3);
  assign other_carry2 = late_written[0] & ~late_excluded[0] & message2[2];
  assign other_carry3 = late_written[1] & ~late_excluded[1] & message3[2];
  assign extrinsic = 6'(extrinsic_early) + 6'(other2) + 6'(other3) + 6'({1'b0, other_carry2}) + 6'({1'b0, other_carry3});

  // variable table
  assign level = (extrinsic >= 6'sd5 || extrinsic <= -6'sd5) ? 2'd3 : (extrinsic >= 6'sd3 || extrinsic <= -6'sd3) ? 2'd2 : (extrinsic != 6'sd0) ? 2'd1 : 2'd0;
  assign v2c = {extrinsic[5], level};

  // a tie takes the channel sign
  assign decision_lower = decide(all_lower, tie_lower, late_written[0], message2_lower, late_written[1], message3_lower);
  assign decision_upper = decide(all_upper, tie_upper, late_written[0], message2_upper, late_written[1], message3_upper);

endmodule
