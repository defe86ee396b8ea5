module ldpc_port_scheduler (
  // ingress writes
  input  logic         ing_wr_en,
  input  logic [7:0]   ing_wr_addr,
  input  logic [191:0] ing_wr_data,
  // flip engine
  input  logic         flip_rd_req,
  input  logic         flip_rd_chan,
  input  logic [7:0]   flip_rd_addr,
  output logic         flip_rd_gnt,
  input  logic         flip_wr_req,
  input  logic [6:0]   flip_wr_addr,
  input  logic [63:0]  flip_wr_data,
  output logic         flip_wr_gnt,
  // result copy
  input  logic         copy_rd_req,
  input  logic [1:0]   copy_source,
  input  logic [7:0]   copy_rd_addr,
  output logic         copy_rd_gnt,
  input  logic         copy_busy,
  input  logic [7:0]   copy_read_pointer,
  input  logic         flip_result_queued,
  input  logic         copy_out_we,
  input  logic [6:0]   copy_out_addr,
  input  logic [63:0]  copy_out_wdata,
  // finite-alphabet stage
  input  logic         fa_busy,
  input  logic         fa_chan_req,
  input  logic [7:0]   fa_chan_addr,
  output logic         fa_chan_gnt,
  input  logic         fa_dec_ce,
  input  logic         fa_dec_we,
  input  logic [6:0]   fa_dec_addr,
  input  logic [63:0]  fa_dec_wdata,
  // egress
  input  logic         egress_rd_ce,
  input  logic [6:0]   egress_rd_addr,
  // channel slots, u_chan_hi and u_chan_lo together
  output logic         chan_ce,
  output logic         chan_we,
  output logic [7:0]   chan_addr,
  output logic [127:0] chan_hi_wdata,
  output logic [63:0]  chan_lo_wdata,
  // decision memories
  output logic         dec_flip_ce,
  output logic         dec_flip_we,
  output logic [6:0]   dec_flip_addr,
  output logic [63:0]  dec_flip_wdata,
  output logic         dec_fa_ce,
  output logic         dec_fa_we,
  output logic [6:0]   dec_fa_addr,
  output logic [63:0]  dec_fa_wdata,
  output logic         dec_out_ce,
  output logic         dec_out_we,
  output logic [6:0]   dec_out_addr,
  output logic [63:0]  dec_out_wdata
);

  localparam logic [1:0] FromFlip = 2'd0;
  localparam logic [1:0] FromChannel = 2'd1;
  localparam logic [1:0] FromFa = 2'd2;

  logic flip_chan_req;
  logic flip_dec_req;
  logic copy_chan_req;
  logic copy_flip_req;
  logic copy_fa_req;
  logic flip_chan_gnt;
  logic flip_dec_gnt;
  logic copy_chan_gnt;
  logic copy_flip_gnt;
  logic copy_fa_gnt;
  logic copy_from_flip;
  logic write_clear;
  logic fa_owns_dec;

  assign flip_chan_req = flip_rd_req && flip_rd_chan;
  assign flip_dec_req = flip_rd_req && !flip_rd_chan;
  assign copy_chan_req = copy_rd_req && copy_source == FromChannel;
  assign copy_flip_req = copy_rd_req && copy_source == FromFlip;
  assign copy_fa_req = copy_rd_req && copy_source == FromFa;

  // channel: ingress writes, flip pass 1, zero-pass copy, finite-alphabet stage
  assign flip_chan_gnt = flip_chan_req && !ing_wr_en;
  assign copy_chan_gnt = copy_chan_req && !ing_wr_en && !flip_chan_req;
  assign fa_chan_gnt = fa_chan_req && !ing_wr_en && !flip_chan_req && !copy_chan_req;

  assign chan_ce = ing_wr_en || flip_chan_req || copy_chan_req || fa_chan_req;
  assign chan_we = ing_wr_en;

  always_comb begin
    if (ing_wr_en) begin
      chan_addr = ing_wr_addr;
    end else if (flip_chan_req) begin
      chan_addr = flip_rd_addr;
    end else if (copy_chan_req) begin
      chan_addr = copy_rd_addr;
    end else begin
      chan_addr = fa_chan_addr;
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_chan_lane
    assign chan_hi_wdata[2*i+1:2*i] = ing_wr_data[3*i+2:3*i+1];
    assign chan_lo_wdata[i] = ing_wr_data[3*i];
  end

  // u_dec_flip: flip reads, flip writes, result copy. A flip write waits until
  // the copy of the previous result has read that column.
  assign copy_from_flip = copy_busy && copy_source == FromFlip;
  assign write_clear = copy_from_flip ? ({1'b0, flip_wr_addr} < copy_read_pointer) : !flip_result_queued;
  assign flip_dec_gnt = flip_dec_req;
  assign flip_wr_gnt = flip_wr_req && write_clear && !flip_dec_req;
  assign copy_flip_gnt = copy_flip_req && !flip_dec_req && !flip_wr_gnt;

  assign dec_flip_ce = flip_dec_req || flip_wr_gnt || copy_flip_req;
  assign dec_flip_we = flip_wr_gnt;
  assign dec_flip_wdata = flip_wr_data;

  always_comb begin
    if (flip_dec_req) begin
      dec_flip_addr = flip_rd_addr[6:0];
    end else if (flip_wr_gnt) begin
      dec_flip_addr = flip_wr_addr;
    end else begin
      dec_flip_addr = copy_rd_addr[6:0];
    end
  end

  assign flip_rd_gnt = flip_rd_chan ? flip_chan_gnt : flip_dec_gnt;

  // u_dec_fa: the stage from start to done, the result copy while it is idle
  assign fa_owns_dec = fa_busy || fa_dec_ce;
  assign copy_fa_gnt = copy_fa_req && !fa_owns_dec;
  assign dec_fa_ce = fa_owns_dec ? fa_dec_ce : copy_fa_req;
  assign dec_fa_we = fa_owns_dec && fa_dec_we;
  assign dec_fa_addr = fa_owns_dec ? fa_dec_addr : copy_rd_addr[6:0];
  assign dec_fa_wdata = fa_dec_wdata;

  // u_dec_out: result copy writes, egress reads, never at the same time
  assign dec_out_ce = copy_out_we || egress_rd_ce;
  assign dec_out_we = copy_out_we;
  assign dec_out_addr = copy_out_we ? copy_out_addr : egress_rd_addr;
  assign dec_out_wdata = copy_out_wdata;

  always_comb begin
    case (copy_source)
      FromFlip: copy_rd_gnt = copy_flip_gnt;
      FromChannel: copy_rd_gnt = copy_chan_gnt;
      default: copy_rd_gnt = copy_fa_gnt;
    endcase
  end

endmodule
