Release 1.5: the read word keeps its value through a core reset

access_rdata loses its asynchronous reset. It is loaded only when the core
performs a read, so from the core's acknowledge to the configuration side's
capture on the synchronized acknowledge nothing can change it, including a
core reset that overtakes the read. Before, the reset cleared the word under
an acknowledge that the synchronizer still carried, and cfg_ack rose with
cfg_rdata = 0 (or, in silicon, a word captured during the clear).

The request words that cross the other way (hold_write, hold_addr and
hold_wdata on cfg_clk) already have no reset. No other word crosses on the
handshake.

Applied by make to a copy under build/mo2/src (patch -p1) after the release
1.4 series, never to the checkout.

diff -ruN a/rtl/dbr_regs.v b/rtl/dbr_regs.v
--- a/rtl/dbr_regs.v
+++ b/rtl/dbr_regs.v
@@ -232,10 +232,10 @@
     end
   end
 
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      access_rdata <= 32'd0;
-    end else if (lane_read_stage[2]) begin
+  // The read word has no reset. A core reset that overtakes a performed read
+  // must leave the word that the configuration side takes on the acknowledge.
+  always @(posedge clk) begin
+    if (lane_read_stage[2]) begin
       access_rdata <= lane_rdata;
     end else if (access && !access_write && !lane_read) begin
       access_rdata <= global_hit ? global_rdata : 32'd0;
