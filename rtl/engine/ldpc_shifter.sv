module ldpc_shifter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [191:0] in_data,
  input  logic [5:0]   in_amount,
  input  logic         in_half,
  input  logic         in_owner,
  output logic         out_valid,
  output logic [95:0]  out_data,
  output logic         out_owner
);

  logic [5:0]  offset;
  logic [4:0]  rotate;
  logic [31:0] below;
  logic [95:0] level [6];

  // output lane j takes input lane (j + 32 * half + amount) mod 64
  assign offset = {in_half, 5'd0} + in_amount;
  assign rotate = offset[4:0];
  assign below = ~(32'hffff_ffff << rotate);

  // fold: lane q takes lane q + 32 where the window wraps past it
  for (genvar q = 0; q < 32; q++) begin : g_fold
    logic upper;

    assign upper = offset[5] ^ below[q];
    assign level[0][3*q +: 3] = upper ? in_data[3*(q+32) +: 3] : in_data[3*q +: 3];
  end

  // lane j of each level takes lane j + 2^b of the level before
  for (genvar b = 0; b < 5; b++) begin : g_level
    localparam int Bits = 3 * (1 << b);
    assign level[b+1] = rotate[b] ? {level[b][Bits-1:0], level[b][95:Bits]} : level[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= level[5];
    out_owner <= in_owner;
  end

endmodule
