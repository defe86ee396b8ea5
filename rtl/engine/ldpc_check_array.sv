module ldpc_check_array (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         update,
  input  logic [4:0]   position,
  input  logic [95:0]  v2c,
  input  logic [4:0]   select_position,
  output logic [95:0]  c2v
);

  logic        first;
  logic        last;
  logic        running_clk;
  logic        select_clk;
  logic [31:0] sign_clk;

  assign first = (position == 5'd0);
  assign last = (position == 5'd31);

  // one clock gate per group across the lanes
  ldpc_clock_gate u_running_gate (
    .clk      (clk),
    .enable   (update),
    .scan_en  (scan_en),
    .gated_clk(running_clk)
  );

  ldpc_clock_gate u_select_gate (
    .clk      (clk),
    .enable   (update && last),
    .scan_en  (scan_en),
    .gated_clk(select_clk)
  );

  for (genvar row = 0; row < 32; row++) begin : g_sign_row
    ldpc_clock_gate u_gate (
      .clk      (clk),
      .enable   (update && position == 5'(row)),
      .scan_en  (scan_en),
      .gated_clk(sign_clk[row])
    );
  end

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    ldpc_check u_check (
      .running_clk    (running_clk),
      .select_clk     (select_clk),
      .sign_clk       (sign_clk),
      .first          (first),
      .position       (position),
      .v2c            (v2c[3*lane +: 3]),
      .select_position(select_position),
      .c2v            (c2v[3*lane +: 3])
    );
  end

endmodule
