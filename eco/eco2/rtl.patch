--- a/rtl/common/ldpc_ring_crossing.sv
+++ b/rtl/common/ldpc_ring_crossing.sv
@@ -1,7 +1,8 @@
 module ldpc_ring_crossing #(
   parameter int                     CONFIG_WIDTH = 1,
   parameter int                     STATUS_WIDTH = 1,
-  parameter logic [CONFIG_WIDTH-1:0] CONFIG_RESET = '0
+  parameter logic [CONFIG_WIDTH-1:0] CONFIG_RESET = '0,
+  parameter int                     CAPTURE_HOLDOFF = 0
 ) (
   input  logic                    ring_clk,
   input  logic                    ring_rst_n,
@@ -65,12 +66,39 @@
   end
 
   // core side
-  assign capture = rst_n && core_request && !acknowledge;
+  // A ring reset that was asserted before a core reset's release can reach
+  // the ring side some cycles after it, and a word launched before it holds
+  // the settings from before the reset. The core side therefore takes no word
+  // for CAPTURE_HOLDOFF cycles after its own release. The handshakes go on
+  // meanwhile, so the next transfer brings the settings in use.
+  logic capture_open;
+
+  generate
+    if (CAPTURE_HOLDOFF > 0) begin : g_holdoff
+      localparam int HoldoffWidth = $clog2(CAPTURE_HOLDOFF + 1);
+
+      logic [HoldoffWidth-1:0] holdoff;
+
+      always_ff @(posedge clk) begin
+        if (!rst_n) begin
+          holdoff <= HoldoffWidth'(CAPTURE_HOLDOFF);
+        end else if (holdoff != '0) begin
+          holdoff <= holdoff - 1'b1;
+        end
+      end
+
+      assign capture_open = holdoff == '0;
+    end else begin : g_open
+      assign capture_open = 1'b1;
+    end
+  endgenerate
+
+  assign capture = rst_n && capture_open && core_request && !acknowledge;
 
   // The acknowledge has no reset and always follows the synchronized request,
   // so a core reset never sends the ring side an acknowledge it did not ask
-  // for. A capture that falls into a core reset is skipped, and the ring side
-  // then reads the holding register as it was.
+  // for. A capture that falls into a core reset or its holdoff is skipped, and
+  // the ring side then reads the holding register as it was.
   always_ff @(posedge clk) begin
     acknowledge <= core_request;
   end
--- a/rtl/engine/ldpc_engine_ring.sv
+++ b/rtl/engine/ldpc_engine_ring.sv
@@ -103,7 +103,8 @@
   ldpc_ring_crossing #(
     .CONFIG_WIDTH(21),
     .STATUS_WIDTH(36),
-    .CONFIG_RESET(CONFIG_RESET)
+    .CONFIG_RESET(CONFIG_RESET),
+    .CAPTURE_HOLDOFF(48)
   ) u_crossing (
     .ring_clk         (ring_clk),
     .ring_rst_n       (ring_rst_n),
