module vnode_level_proof (
  input logic       clk,
  input logic       decision_clk,
  input logic       early_upper,
  input logic [2:0] channel_lower,
  input logic [2:0] channel_upper,
  input logic [2:0] message0_lower,
  input logic [2:0] message0_upper,
  input logic [2:0] message1_lower,
  input logic [2:0] message1_upper,
  input logic [1:0] early_written,
  input logic [1:0] early_excluded,
  input logic       late_upper,
  input logic [2:0] message2_lower,
  input logic [2:0] message2_upper,
  input logic [2:0] message3_lower,
  input logic [2:0] message3_upper,
  input logic [1:0] late_written,
  input logic [1:0] late_excluded
);

  logic [2:0] design_v2c;
  logic       design_lower;
  logic       design_upper;
  logic [2:0] mutant_v2c;
  logic       mutant_lower;
  logic       mutant_upper;

  ldpc_vnode u_design (
    .v2c           (design_v2c),
    .decision_lower(design_lower),
    .decision_upper(design_upper),
    .*
  );

  ldpc_vnode_mutant u_mutant (
    .v2c           (mutant_v2c),
    .decision_lower(mutant_lower),
    .decision_upper(mutant_upper),
    .*
  );

  // the mutant may only give level 1 where the design gives level 2
  always_comb begin
    assert (mutant_lower == design_lower);
    assert (mutant_upper == design_upper);
    assert (mutant_v2c == design_v2c || (design_v2c[1:0] == 2'd2 && mutant_v2c == {design_v2c[2], 2'd1}));
  end

endmodule
