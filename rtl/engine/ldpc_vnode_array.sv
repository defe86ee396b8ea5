module ldpc_vnode_array (
  input  logic         clk,
  input  logic         decision_clk,
  input  logic [5:0]   early_shift,
  input  logic         early_half,
  input  logic [191:0] channel,
  input  logic [191:0] message0,
  input  logic [191:0] message1,
  input  logic [1:0]   early_written,
  input  logic [1:0]   early_excluded,
  input  logic [5:0]   late_shift,
  input  logic         late_half,
  input  logic [191:0] message2,
  input  logic [191:0] message3,
  input  logic [1:0]   late_written,
  input  logic [1:0]   late_excluded,
  output logic [95:0]  v2c,
  output logic [63:0]  decision
);

  // node q serves variable q or q + 32, whichever lies in the half's window
  for (genvar q = 0; q < 32; q++) begin : g_lane
    logic [5:0] early_check;
    logic [5:0] late_check;
    logic       early_upper;
    logic       late_upper;

    assign early_check = 6'(q) - early_shift;
    assign late_check = 6'(q) - late_shift;
    assign early_upper = early_check[5] != early_half;
    assign late_upper = late_check[5] != late_half;

    ldpc_vnode u_vnode (
      .clk           (clk),
      .decision_clk  (decision_clk),
      .early_upper   (early_upper),
      .channel_lower (channel[3*q +: 3]),
      .channel_upper (channel[3*(q+32) +: 3]),
      .message0_lower(message0[3*q +: 3]),
      .message0_upper(message0[3*(q+32) +: 3]),
      .message1_lower(message1[3*q +: 3]),
      .message1_upper(message1[3*(q+32) +: 3]),
      .early_written (early_written),
      .early_excluded(early_excluded),
      .late_upper    (late_upper),
      .message2_lower(message2[3*q +: 3]),
      .message2_upper(message2[3*(q+32) +: 3]),
      .message3_lower(message3[3*q +: 3]),
      .message3_upper(message3[3*(q+32) +: 3]),
      .late_written  (late_written),
      .late_excluded (late_excluded),
      .v2c           (v2c[3*q +: 3]),
      .decision_lower(decision[q]),
      .decision_upper(decision[q+32])
    );
  end

endmodule
