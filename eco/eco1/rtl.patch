--- a/rtl/engine/ldpc_port_scheduler.sv
+++ b/rtl/engine/ldpc_port_scheduler.sv
@@ -1,4 +1,6 @@
 module ldpc_port_scheduler (
+  input  logic         clk,
+  input  logic         rst_n,
   // ingress writes
   input  logic         ing_wr_en,
   input  logic [7:0]   ing_wr_addr,
@@ -28,6 +30,7 @@
   input  logic         fa_chan_req,
   input  logic [7:0]   fa_chan_addr,
   output logic         fa_chan_gnt,
+  output logic         fa_share_met,
   input  logic         fa_dec_ce,
   input  logic         fa_dec_we,
   input  logic [6:0]   fa_dec_addr,
@@ -73,6 +76,9 @@
   logic copy_from_flip;
   logic write_clear;
   logic fa_owns_dec;
+  logic fa_waited;
+  logic fa_first;
+  logic [6:0] fa_grants;
 
   assign flip_chan_req = flip_rd_req && flip_rd_chan;
   assign flip_dec_req = flip_rd_req && !flip_rd_chan;
@@ -80,10 +86,13 @@
   assign copy_flip_req = copy_rd_req && copy_source == FromFlip;
   assign copy_fa_req = copy_rd_req && copy_source == FromFa;
 
-  // channel: ingress writes, flip pass 1, zero-pass copy, finite-alphabet stage
-  assign flip_chan_gnt = flip_chan_req && !ing_wr_en;
-  assign copy_chan_gnt = copy_chan_req && !ing_wr_en && !flip_chan_req;
-  assign fa_chan_gnt = fa_chan_req && !ing_wr_en && !flip_chan_req && !copy_chan_req;
+  // channel: ingress writes, flip pass 1, zero-pass copy, finite-alphabet stage.
+  // A finite-alphabet read that lost the port in the cycle before goes ahead of
+  // pass 1 and the copy, so that it never waits more than one cycle behind them.
+  assign fa_first = fa_waited && fa_chan_req;
+  assign flip_chan_gnt = flip_chan_req && !ing_wr_en && !fa_first;
+  assign copy_chan_gnt = copy_chan_req && !ing_wr_en && !flip_chan_req && !fa_first;
+  assign fa_chan_gnt = fa_chan_req && !ing_wr_en && (fa_first || (!flip_chan_req && !copy_chan_req));
 
   assign chan_ce = ing_wr_en || flip_chan_req || copy_chan_req || fa_chan_req;
   assign chan_we = ing_wr_en;
@@ -91,6 +100,8 @@
   always_comb begin
     if (ing_wr_en) begin
       chan_addr = ing_wr_addr;
+    end else if (fa_first) begin
+      chan_addr = fa_chan_addr;
     end else if (flip_chan_req) begin
       chan_addr = flip_rd_addr;
     end else if (copy_chan_req) begin
@@ -100,6 +111,24 @@
     end
   end
 
+  // Ingress writes always win, so the next codeword's credit waits while the
+  // stage is busy until it has had 64 channel reads since the last ingress write.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fa_waited <= 1'b0;
+      fa_grants <= 7'd0;
+    end else begin
+      fa_waited <= fa_chan_req && !fa_chan_gnt;
+      if (ing_wr_en) begin
+        fa_grants <= 7'd0;
+      end else if (fa_chan_gnt && !fa_grants[6]) begin
+        fa_grants <= fa_grants + 7'd1;
+      end
+    end
+  end
+
+  assign fa_share_met = !fa_busy || fa_grants[6];
+
   for (genvar i = 0; i < 64; i++) begin : g_chan_lane
     assign chan_hi_wdata[2*i+1:2*i] = ing_wr_data[3*i+2:3*i+1];
     assign chan_lo_wdata[i] = ing_wr_data[3*i];
--- a/rtl/engine/ldpc_sequencer.sv
+++ b/rtl/engine/ldpc_sequencer.sv
@@ -149,15 +149,18 @@
   logic [63:0] copy_out_wdata;
 
   logic        ho_start;
+  logic        fa_share_met;
 
-  // a new codeword needs a free slot, an idle loader bank and pass 1 of the
-  // running codeword past its reads of the channel slot
+  // a new codeword needs a free slot, an idle loader bank, pass 1 of the
+  // running codeword past its reads of the channel slot and the
+  // finite-alphabet stage's share of the channel port
   assign accept_ok = config_valid
                   && !ing_busy
                   && !arrive_wait
                   && !arrived
                   && held != 2'b11
-                  && flip_hard_reads_done;
+                  && flip_hard_reads_done
+                  && fa_share_met;
   assign accept_slot = held[0];
 
   // arrival and first syndrome
@@ -354,6 +357,8 @@
   );
 
   ldpc_port_scheduler u_ports (
+    .clk               (clk),
+    .rst_n             (rst_n),
     .ing_wr_en         (ing_wr_en),
     .ing_wr_addr       (ing_wr_addr),
     .ing_wr_data       (ing_wr_data),
@@ -379,6 +384,7 @@
     .fa_chan_req       (fa_chan_req),
     .fa_chan_addr      (fa_chan_addr),
     .fa_chan_gnt       (fa_chan_gnt),
+    .fa_share_met      (fa_share_met),
     .fa_dec_ce         (fa_dec_ce),
     .fa_dec_we         (fa_dec_we),
     .fa_dec_addr       (fa_dec_addr),
