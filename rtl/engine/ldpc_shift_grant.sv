module ldpc_shift_grant (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   weight_flip,
  input  logic [3:0]   weight_fa,
  input  logic         flip_req,
  input  logic [191:0] flip_data,
  input  logic [5:0]   flip_amount,
  input  logic         flip_half,
  output logic         flip_gnt,
  input  logic         fa_req,
  input  logic [191:0] fa_data,
  input  logic [5:0]   fa_amount,
  input  logic         fa_half,
  output logic         fa_gnt,
  output logic         shift_valid,
  output logic [191:0] shift_data,
  output logic [5:0]   shift_amount,
  output logic         shift_half,
  output logic         shift_owner
);

  logic       turn_fa;
  logic [3:0] run;
  logic [3:0] run_next;
  logic [3:0] weight;
  logic       contested;

  assign contested = flip_req && fa_req;
  assign fa_gnt = fa_req && (!flip_req || turn_fa);
  assign flip_gnt = flip_req && (!fa_req || !turn_fa);

  // 2:1 select in front of the shifter
  assign shift_valid = flip_req || fa_req;
  assign shift_owner = fa_gnt;
  assign shift_data = fa_gnt ? fa_data : flip_data;
  assign shift_amount = fa_gnt ? fa_amount : flip_amount;
  assign shift_half = fa_gnt ? fa_half : flip_half;

  // weighted round robin, advanced only in contested cycles
  assign weight = turn_fa ? weight_fa : weight_flip;
  assign run_next = run + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_fa <= 1'b0;
      run <= 4'd0;
    end else if (contested) begin
      if (run_next >= weight) begin
        turn_fa <= !turn_fa;
        run <= 4'd0;
      end else begin
        run <= run_next;
      end
    end
  end

endmodule
