module check_reply_proof (
  input logic        running_clk,
  input logic        select_clk,
  input logic [31:0] sign_clk,
  input logic        first,
  input logic [4:0]  position,
  input logic [2:0]  v2c,
  input logic        substitute,
  input logic [4:0]  select_position
);

  logic [2:0] other_v2c;
  logic [2:0] design_c2v;
  logic [2:0] other_c2v;

  // any message at level 2 may arrive at level 1 instead
  assign other_v2c = (substitute && v2c[1:0] == `FROM_LEVEL) ? {v2c[2], 2'(`TO_LEVEL)} : v2c;

  ldpc_check u_design (
    .v2c(v2c),
    .c2v(design_c2v),
    .*
  );

  ldpc_check u_other (
    .v2c(other_v2c),
    .c2v(other_c2v),
    .*
  );

  always_comb begin
    assert (other_c2v == design_c2v);
  end

endmodule
