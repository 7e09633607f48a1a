Release 1.4: STATUS bit 21 NO_LANE

The register file sets STATUS bit 21 in every core cycle in which no bit of
lane_active is 1, so the bit reads 1 from the first cycles after a core
reset until lanes are active and a 1 is written to it. It is cleared by a
write of 1 with the other status bits, and the event wins over a clearing
write in the same cycle. The set and clear terms join STATUS's existing
gate enable, and the read path widens to bit 21. No other logic changes,
since the layout change is mapped onto release 1.3's spare cells.

Applied by make to a copy under build/mo/src (patch -p1), never to the
checkout, before the model, vector and testbench patches that follow it.

diff -ruN a/rtl/dbr_regs.v b/rtl/dbr_regs.v
--- a/rtl/dbr_regs.v
+++ b/rtl/dbr_regs.v
@@ -61,7 +61,7 @@
   localparam [3:0]  LANE_BASE      = 4'h2;
   localparam [3:0]  LAST_OFFSET    = 4'hA;
 
-  reg  [20:0]      status;
+  reg  [21:0]      status;
   reg  [31:0]      time_low;
   reg  [15:0]      time_high;
   reg  [15:0]      count_latch;
@@ -73,8 +73,8 @@
   wire             global_read;
   wire [LANES-1:0] lane_hit;
   wire             lane_read;
-  wire [20:0]      status_set;
-  wire [20:0]      status_clear;
+  wire [21:0]      status_set;
+  wire [21:0]      status_clear;
   wire [3:0]       active_bits;
   wire [3:0]       missing_bits;
   wire [3:0]       phase_err_bits;
@@ -172,15 +172,15 @@
     end
   endgenerate
 
-  assign status_set = {beam_saturated, epoch_seen, epoch_cancel, late_arm, swapped,
+  assign status_set = {~|lane_active, beam_saturated, epoch_seen, epoch_cancel, late_arm, swapped,
                        reload_bits, clamp_bits, phase_err_bits, missing_bits};
 
-  assign status_clear = (global_write && access_addr[2:0] == ADDR_STATUS) ? access_wdata[20:0] : 21'd0;
+  assign status_clear = (global_write && access_addr[2:0] == ADDR_STATUS) ? access_wdata[21:0] : 22'd0;
 
   // an event in the cycle of a clearing write wins
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status <= 21'd0;
+      status <= 22'd0;
     end else if (|status_set || |status_clear) begin
       status <= (status & ~status_clear) | status_set;
     end
@@ -193,7 +193,7 @@
   always @(*) begin
     case (access_addr[2:0])
       ADDR_ID:        global_rdata = ID_VALUE;
-      ADDR_STATUS:    global_rdata = {11'd0, status};
+      ADDR_STATUS:    global_rdata = {10'd0, status};
       ADDR_TIME_LO:   global_rdata = time_low;
       ADDR_TIME_HI:   global_rdata = {16'd0, time_high};
       ADDR_SWAP_CTRL: global_rdata = {30'd0, swap_epoch_armed, swap_armed};
